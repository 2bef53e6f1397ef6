#!/usr/bin/env python3
# Free tracks beside overloaded frozen nets, and the changed nets that run on them
#
# coupled_nets.py ROUTED.def TECH.lef VICTIMS.txt CHANGED.txt OUT.txt
# For each long wire of a net in VICTIMS.txt, the tracks within two pitches on either side are
# blocked wherever no other wire than a changed net's lies on them. OUT.txt holds the blocks as
# 'block layer x0 y0 x1 y1' and each changed net that ran there as 'reroute net'.
import re
import sys

from clock_shapes import lef_widths, nondefault_widths, shapes

LAYERS = {"Metal3": 420, "Metal4": 480, "Metal5": 420}
TRACKS = (-2, -1, 1, 2)
SHORTEST_RUN = 5000
# Frozen wires keep this clearance along the track, and a default spacing across it.
END_CLEARANCE = 500
SPACING = 210
WIDE_SPACING = 240
WIDE = 390
VIA_HALF = 200


def boxes(name, lines, widths, rules):
    out = []
    for shape in shapes(name, lines, widths, rules):
        fields = shape.split()
        if len(fields) == 5:
            out.append((fields[0], *map(int, fields[1:])))
            continue
        via, x, y = fields[0], int(fields[1]), int(fields[2])
        match = re.match(r"Via(\d)", via)
        if match:
            for layer in (f"Metal{match.group(1)}", f"Metal{int(match.group(1)) + 1}"):
                out.append((layer, x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
    return out


def subtract(intervals, low, high):
    out = []
    for start, end in intervals:
        if high <= start or low >= end:
            out.append((start, end))
            continue
        if start < low:
            out.append((start, low))
        if high < end:
            out.append((high, end))
    return out


def main(def_path, lef, victims_path, changed_path, out_path):
    clean = lambda name: name.replace("\\", "")
    victims = {clean(name) for name in open(victims_path).read().split()}
    changed = {clean(name) for name in open(changed_path).read().split()}
    lines = open(def_path).read().split("\n")
    widths = lef_widths(lef)
    rules = nondefault_widths(lines)
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))

    # Wires by layer, with their net
    wires = {layer: [] for layer in LAYERS}
    victim_wires = []
    entry = None
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        entry = [line] if entry is None else entry + [line]
        if not line.rstrip().endswith(";"):
            continue
        name = entry[0].split()[1]
        if any("+ ROUTED" in part for part in entry):
            for box in boxes(name, entry, widths, rules):
                if box[0] in LAYERS:
                    wires[box[0]].append((name, *box[1:]))
                    if clean(name) in victims:
                        victim_wires.append(box)
        entry = None

    # Blocks on the free tracks
    blocks = []
    rerouted = set()
    for layer, x0, y0, x1, y1 in victim_wires:
        pitch = LAYERS[layer]
        horizontal = x1 - x0 > y1 - y0
        low, high = (x0, x1) if horizontal else (y0, y1)
        if high - low < SHORTEST_RUN:
            continue
        centre = (y0 + y1) // 2 if horizontal else (x0 + x1) // 2
        half = widths[layer] // 2
        for track in TRACKS:
            middle = centre + track * pitch
            free = [(low + END_CLEARANCE, high - END_CLEARANCE)]
            crossing = []
            for name, bx0, by0, bx1, by1 in wires[layer]:
                across = (by0, by1) if horizontal else (bx0, bx1)
                along = (bx0, bx1) if horizontal else (by0, by1)
                if along[1] <= low or along[0] >= high:
                    continue
                width = across[1] - across[0]
                spacing = WIDE_SPACING if width >= WIDE else SPACING
                if across[1] <= middle - half - spacing or across[0] >= middle + half + spacing:
                    continue
                if clean(name) in changed:
                    crossing.append((name, *along))
                else:
                    free = subtract(free, along[0] - END_CLEARANCE, along[1] + END_CLEARANCE)
            for start_along, end_along in free:
                if end_along - start_along < SHORTEST_RUN:
                    continue
                if horizontal:
                    blocks.append((layer, start_along, middle - half, end_along, middle + half))
                else:
                    blocks.append((layer, middle - half, start_along, middle + half, end_along))
                for name, a, b in crossing:
                    if a < end_along + END_CLEARANCE and b > start_along - END_CLEARANCE:
                        rerouted.add(name)

    with open(out_path, "w") as out:
        for block in blocks:
            out.write("block " + " ".join(map(str, block)) + "\n")
        for name in sorted(rerouted):
            out.write(f"reroute {name}\n")
    length = sum(max(b[3] - b[1], b[4] - b[2]) for b in blocks) / 1000
    print(f"coupled_nets: {len(victims)} overloaded frozen nets, {len(blocks)} free stretches blocked "
          f"({length:.1f} um), {len(rerouted)} changed nets to route again: {' '.join(sorted(rerouted))}")


if __name__ == "__main__":
    main(*sys.argv[1:6])
