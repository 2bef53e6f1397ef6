#!/usr/bin/env python3
# Clock nets of two DEFs compared by connections and wires
#
# clock_wires.py FROZEN.def ECO.def
# A clock net of FROZEN.def is unchanged when its pins and its wire statements (segments, vias and
# patches, in any order) are the same in ECO.def. A net that gained pins is only extended when every
# frozen segment, via and patch still lies where it was, a patch also when a new segment covers
# it, and partly laid anew otherwise. A changed
# net, a net partly laid anew and a clock net that ECO.def adds fail.
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def clock_nets(path):
    nets = {}
    inside = False
    entry = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if entry is None:
                entry = [line.strip()]
            else:
                entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = None
                if "+ USE CLOCK" in text:
                    name = text.split()[1]
                    nets[name] = parse(name, text)
    return nets


def parse(name, text):
    text = text.rstrip(";").strip()
    head = text.split(" + ")[0]
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[head.index(" ", 2):]))
    wires = Counter()
    if "+ ROUTED" in text:
        wiring = text[text.index("+ ROUTED") + len("+ ROUTED"):]
        wiring = re.split(r" \+ (?!ROUTED)", wiring)[0]
        for statement in re.split(r"\bNEW\b", wiring):
            tokens = re.findall(r"\([^)]*\)|\S+", statement)
            if not tokens:
                continue
            layer = tokens.pop(0)
            points = []
            rest = []
            for token in tokens:
                match = POINT.fullmatch(token)
                if match:
                    x, y = match.groups()
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                elif token == "TAPER" or re.fullmatch(r"RECT|\([-\d ]+\)|[A-Za-z]\w*", token):
                    rest.append(" ".join(token.split()))
                else:
                    sys.exit(f"clock_wires: unparsed wiring in {name}: {statement.strip()}")
            if len(points) == 2 and rest in ([], ["TAPER"]):
                points.sort()
            wires[(layer, tuple(points), tuple(rest))] += 1
    return pins, wires


def lines_of(wires):
    """Segments by layer, kind and line, as merged intervals."""
    lines = {}
    for (layer, points, rest), count in wires.items():
        if len(points) != 2 or rest not in ((), ("TAPER",)):
            continue
        (x1, y1), (x2, y2) = points
        key = (layer, rest, "x", y1) if y1 == y2 else (layer, rest, "y", x1)
        low, high = (x1, x2) if y1 == y2 else (y1, y2)
        lines.setdefault(key, []).append((min(low, high), max(low, high)))
    merged = {}
    for key, spans in lines.items():
        spans.sort()
        out = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[key] = out
    return merged


# Half the default wire width of the kit's routing layers, in database units, for metal patches
HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100}


def covers(eco_wires, layer, box):
    """Whether one ECO segment on the layer covers the box, as the router drops a patch that a new
    wire covers."""
    half = HALF_WIDTH.get(layer)
    if half is None:
        return False
    for (eco_layer, points, rest), count in eco_wires.items():
        if eco_layer != layer or len(points) != 2 or rest not in ((), ("TAPER",)):
            continue
        (x1, y1), (x2, y2) = points
        x_low, x_high = min(x1, x2) - half, max(x1, x2) + half
        y_low, y_high = min(y1, y2) - half, max(y1, y2) + half
        if x_low <= box[0] and box[2] <= x_high and y_low <= box[1] and box[3] <= y_high:
            return True
    return False


def kept(wires, eco_wires):
    """Frozen wire statements that the ECO's wires do not cover: vias and patches by position,
    segments by the merged segments of the same layer and line, so that a segment split where a
    new branch joins it still counts as kept."""
    lost = Counter()
    eco_lines = lines_of(eco_wires)
    for statement, count in wires.items():
        layer, points, rest = statement
        if len(points) == 2 and rest in ((), ("TAPER",)):
            (x1, y1), (x2, y2) = points
            key = (layer, rest, "x", y1) if y1 == y2 else (layer, rest, "y", x1)
            low, high = sorted((x1, x2) if y1 == y2 else (y1, y2))
            if not any(a <= low and high <= b for a, b in eco_lines.get(key, [])):
                lost[statement] += count
        elif eco_wires[statement] < count:
            if len(points) == 1 and rest[:1] == ("RECT",):
                dx1, dy1, dx2, dy2 = (int(v) for v in rest[1].strip("()").split())
                (x, y), = points
                if covers(eco_wires, layer, (x + dx1, y + dy1, x + dx2, y + dy2)):
                    continue
            lost[statement] += count - eco_wires[statement]
    return lost


def length(wires):
    total = 0
    for (layer, points, rest), count in wires.items():
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            total += count * (abs(x2 - x1) + abs(y2 - y1))
    return total


def main(frozen_path, eco_path):
    frozen = clock_nets(frozen_path)
    eco = clock_nets(eco_path)
    unchanged = []
    changed = []
    extended = []
    relaid = []
    for name, (pins, wires) in sorted(frozen.items()):
        if name not in eco:
            changed.append((name, "missing"))
            continue
        eco_pins, eco_wires = eco[name]
        lost = kept(wires, eco_wires)
        added = eco_wires - wires
        if pins == eco_pins and wires == eco_wires:
            unchanged.append(name)
        elif pins < eco_pins and not lost:
            extended.append((name, sorted(eco_pins - pins), added, lost))
        elif pins < eco_pins:
            relaid.append((name, sorted(eco_pins - pins), added, lost))
        else:
            changed.append((name, f"{len(pins - eco_pins)} pins lost, {len(eco_pins - pins)} gained, "
                                  f"{sum(lost.values())} wire statements lost, {sum(added.values())} gained"))
    added_nets = sorted(set(eco) - set(frozen))
    print(f"clock_wires: {len(frozen)} clock nets; {len(unchanged) + len(changed)} without new pins, "
          f"{len(unchanged)} unchanged and {len(changed)} changed; {len(extended) + len(relaid)} with new pins, "
          f"{len(extended)} only extended and {len(relaid)} partly laid anew; {len(added_nets)} added")
    for kind, entries in (("extended", extended), ("partly laid anew", relaid)):
        for name, pins, added, lost in entries:
            print(f"{kind} {name}: pins {' '.join('/'.join(pin) for pin in pins)}, "
                  f"{sum(added.values())} wire statements ({length(added) / 1000:.2f} um) added, "
                  f"{sum(lost.values())} ({length(lost) / 1000:.2f} um) of the frozen ones no longer covered")
            for (layer, points, rest), count in sorted(lost.items()):
                print(f"  lost {layer} {' '.join(f'( {x} {y} )' for x, y in points)} {' '.join(rest)}")
            for (layer, points, rest), count in sorted(added.items()):
                print(f"  added {layer} {' '.join(f'( {x} {y} )' for x, y in points)} {' '.join(rest)}")
    for name, reason in changed:
        print(f"changed {name}: {reason}")
    for name in added_nets:
        print(f"added {name}")
    return 1 if changed or relaid or added_nets else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
