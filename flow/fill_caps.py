"""Wire capacitance that fill adds, by class of net, from two extractions of one layout"""
import argparse
import sys


def net_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[names.get(key, key)] = float(total)
    if not caps:
        sys.exit(f"fill_caps: no nets in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unfilled")
    parser.add_argument("filled")
    parser.add_argument("--class", dest="classes", action="append", default=[],
                        help="NAME=FILE, a file of net names, the first word of each line")
    args = parser.parse_args()
    before = net_caps(args.unfilled)
    after = net_caps(args.filled)
    missing = set(before) ^ set(after)
    if missing:
        sys.exit(f"fill_caps: {len(missing)} nets in only one extraction, such as {sorted(missing)[:3]}")

    groups = [("all signal nets", set(before))]
    for entry in args.classes:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            nets = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        unknown = nets - set(before)
        if unknown:
            sys.exit(f"fill_caps: {len(unknown)} nets of {name} not extracted, such as {sorted(unknown)[:3]}")
        groups.append((name, nets))

    print(f"{'class':<24} {'nets':>7} {'unfilled pF':>12} {'filled pF':>10} {'added':>7} {'worst net':>10}")
    for name, nets in groups:
        total_before = sum(before[net] for net in nets)
        total_after = sum(after[net] for net in nets)
        worst = max((after[net] / before[net] - 1 for net in nets if before[net] > 0.002), default=0.0)
        print(f"{name:<24} {len(nets):>7} {total_before:>12.2f} {total_after:>10.2f} "
              f"{100 * (total_after / total_before - 1):>6.1f}% {100 * worst:>9.1f}%")


if __name__ == "__main__":
    main()
