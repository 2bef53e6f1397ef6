# Cells and nets that an ECO changed against the frozen layout
# Usage: eco_cells.py FROZEN_DEF ECO_DEF [REPORT] [--limit=N]. Fill cells are left out, since the
# ECO removes them and fills again. Exits 1 above the limit, or on a file that can't be parsed.
import hashlib
import re
import sys
from pathlib import Path

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
limit = 300
for argument in sys.argv[1:]:
    if argument.startswith("--limit="):
        limit = int(argument.split("=", 1)[1])
if len(arguments) < 2:
    sys.exit("usage: eco_cells.py FROZEN_DEF ECO_DEF [REPORT] [--limit=N]")
frozen_file, eco_file = Path(arguments[0]), Path(arguments[1])
report_file = Path(arguments[2]) if len(arguments) > 2 else None

FILL = re.compile(r"sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    cells = {}
    fill = 0
    nets = {}
    wires = {}
    section = None
    statement = []
    with path.open() as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue

            # Statements end with a semicolon and may span lines
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if not statement or not stripped.endswith(";"):
                continue
            whole, statement = " ".join(statement), []

            if section == "components":
                match = COMPONENT.match(whole)
                if not match:
                    fail(f"{path}: component not parsed: {whole[:120]}")
                name, master = match.groups()
                if FILL.match(master):
                    fill += 1
                    continue

                # A place may follow other attributes (+ SOURCE TIMING)
                placed = PLACE.search(whole)
                if placed is None and "UNPLACED" not in whole:
                    fail(f"{path}: component without a place: {whole[:120]}")
                x, y, orientation = placed.groups() if placed else (None, None, None)
                cells[name] = (master, (int(x), int(y), orientation) if placed else None)
            else:
                head, _, wiring = whole[2:].partition(" + ")
                name = head.split()[0]
                nets[name] = frozenset(CONNECTION.findall(head[len(name):]))
                wires[name] = hashlib.sha1(wiring.encode()).digest()
    if not cells or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return cells, fill, nets, wires


frozen_cells, frozen_fill, frozen_nets, frozen_wires = read_def(frozen_file)
eco_cells, eco_fill, eco_nets, eco_wires = read_def(eco_file)

added = sorted(set(eco_cells) - set(frozen_cells))
removed = sorted(set(frozen_cells) - set(eco_cells))
kept = sorted(set(frozen_cells) & set(eco_cells))
resized = [name for name in kept if eco_cells[name][0] != frozen_cells[name][0]]
moved = [name for name in kept if eco_cells[name][1] != frozen_cells[name][1]]

new_nets = sorted(set(eco_nets) - set(frozen_nets))
gone_nets = sorted(set(frozen_nets) - set(eco_nets))
both = set(eco_nets) & set(frozen_nets)
rewired = sorted(name for name in both if eco_nets[name] != frozen_nets[name])
rerouted = sorted(name for name in both if eco_nets[name] == frozen_nets[name] and eco_wires[name] != frozen_wires[name])

changed = len(added) + len(resized) + len(moved)

print(f"cells frozen {len(frozen_cells)}, ECO {len(eco_cells)} (fill left out: {frozen_fill} and {eco_fill})")
print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
print(f"nets new {len(new_nets)}, gone {len(gone_nets)}, connections changed {len(rewired)}, "
      f"routed again with the same connections {len(rerouted)}")

if report_file:
    with report_file.open("w") as report:
        for title, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("new net", new_nets), ("gone net", gone_nets), ("rewired net", rewired),
                             ("rerouted net", rerouted)]:
            for name in names:
                detail = ""
                if title == "added":
                    detail = " " + eco_cells[name][0]
                elif title == "resized":
                    detail = f" {frozen_cells[name][0]} {eco_cells[name][0]}"
                elif title == "moved":
                    detail = f" {frozen_cells[name][1]} {eco_cells[name][1]}"
                report.write(f"{title} {name}{detail}\n")

if changed > limit:
    fail(f"{changed} cells added, resized or moved, above the limit of {limit}")
print(f"PASS {changed} cells added, resized or moved, within the limit of {limit}")
