#!/usr/bin/env python3
"""Spare cells of a routed layout: count, ties and open outputs.

usage: spares.py DEF LEF [--share=MIN,MAX]

Every cell whose name starts with spare_ belongs to the cluster that its name gives (spare_07 or
spare_seq_2).
Each signal input of a spare gate or flop must sit on a net driven by a tie cell of its own
cluster and nothing else, no spare output may be connected, and the spares must make up a share
of the layout's cells (fill, tap, decap and antenna cells left out) within the bounds.
"""
import collections
import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def read_lef_pins(path):
    pins = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                pins[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin:
                pins[macro][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                pins[macro][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    return pins


def read_def(path):
    cells = {}
    places = {}
    nets = {}
    section = None
    name = None
    wiring = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                fields = line.split()
                cells[fields[1]] = fields[2]
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[fields[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    nets[name] = []
                    wiring = False
                if name is None:
                    continue
                head = line
                if not wiring and "+" in line:
                    head = line[:line.index("+")]
                    wiring = True
                if not wiring or head is not line:
                    nets[name] += re.findall(r"\( (\S+) (\S+) \)", head)
                if line.rstrip().endswith(";"):
                    name = None
    if not cells or not nets:
        raise ValueError(f"{path}: no components or no nets read")
    return cells, places, nets


def cluster_of(name):
    match = re.match(r"^(spare_(?:[a-z]+_)?\d+)_", name)
    return match.group(1) if match else name


def main(arguments):
    share = (0.008, 0.02)
    for argument in arguments[2:]:
        if argument.startswith("--share="):
            low, high = argument[len("--share="):].split(",")
            share = (float(low), float(high))
    def_path, lef_path = arguments[:2]
    pins = read_lef_pins(lef_path)
    cells, places, nets = read_def(def_path)

    failures = []
    connected = collections.defaultdict(dict)
    drivers = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            connected[instance][pin] = net
            master = cells.get(instance)
            if master in pins and pins[master].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = instance

    spares = sorted(name for name in cells if name.startswith("spare_"))
    counted = [name for name, master in cells.items() if not LEFT_OUT.match(master)]
    clusters = collections.defaultdict(collections.Counter)
    for name in spares:
        master = cells[name]
        clusters[cluster_of(name)][master.replace("sg13g2_", "")] += 1
        if master not in pins:
            failures.append(f"{name}: master {master} is not in the cell LEF")
            continue
        for pin, kind in pins[master].items():
            if kind["use"] in ("POWER", "GROUND"):
                continue
            net = connected[name].get(pin)
            if master in TIES or kind["direction"] == "OUTPUT":
                if master in TIES and net is not None:
                    for load, load_pin in nets[net]:
                        if load != name and cluster_of(load) != cluster_of(name):
                            failures.append(f"{name}: its tie net {net} reaches {load}/{load_pin} outside its cluster")
                elif net is not None:
                    failures.append(f"{name}: output {pin} is connected to {net}")
                continue
            if net is None:
                failures.append(f"{name}: input {pin} is left unconnected")
                continue
            driver = drivers.get(net)
            if driver is None or cells.get(driver) not in TIES or cluster_of(driver) != cluster_of(name):
                failures.append(f"{name}: input {pin} is on {net}, not on a tie cell of its cluster")

    fraction = len(spares) / len(counted) if counted else 0.0
    if not share[0] <= fraction <= share[1]:
        failures.append(f"{len(spares)} spare cells are {100 * fraction:.2f}% of {len(counted)} cells, "
                        f"outside {100 * share[0]:.1f}% to {100 * share[1]:.1f}%")

    for cluster, kinds in sorted(clusters.items()):
        members = [places[name] for name in spares if cluster_of(name) == cluster and name in places]
        if members:
            x = sum(point[0] for point in members) / len(members) / 1000
            y = sum(point[1] for point in members) / len(members) / 1000
            print(f"cluster {cluster} at {x:.1f} {y:.1f} um: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures:
        print(f"FAIL spare cells: {len(failures)} faults")
        return 1
    flops = sum(1 for name in spares if cells[name].startswith("sg13g2_sdf"))
    print(f"PASS {len(spares)} spare cells in {len(clusters)} clusters ({flops} flops), {100 * fraction:.2f}% of "
          f"{len(counted)} cells, every input on a tie cell of its cluster and every output open")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print(__doc__.strip())
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
