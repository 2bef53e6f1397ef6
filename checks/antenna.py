# Antenna ratios of a GDS with the kit's antenna deck, made stricter
# Usage: antenna.py GDS TOPCELL OUT_DIR, or antenna.py --selfcheck OUT_DIR. Exits 1 on any marker,
# and on a run that leaves no report or a report without the deck's rules.
#
# The kit's deck decides whether a net has a protection diode once, with every metal level joined,
# so an input whose driver is reached only through a higher metal counts as protected at the lower
# levels too. We rewrite a copy of it so that each level's ratio counts only the diffusion joined
# up to that level, and every net is held to the limit without a diode.
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

deck_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def strict_deck(out_dir):
    text = (deck_dir / "antenna.drc").read_text()
    rewrites = [
        (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }'),
        (r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
        (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
        (r"^\s*script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)", f"  script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in rewrites:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"antenna: the kit's deck has {count} places for {pattern!r}, expected one")
    deck = out_dir / "antenna_strict.drc"
    deck.write_text(text)
    return deck


# The deck reads a relative report path from the GDS's folder, so every path is made absolute.
def run(gds, top, out_dir):
    out_dir = out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(out_dir)
    report = out_dir / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    with open(out_dir / "antenna.log", "w") as log:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        print(f"FAIL antenna run on {gds} ended with {status}, log {out_dir / 'antenna.log'}")
        return None
    database = rdb.ReportDatabase("antenna")
    database.load(str(report))
    rules = [category.name() for category in database.each_category()]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        print(f"FAIL antenna report {report} lists no Ant.b rule")
        return None
    counts = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
    for name, count in sorted(counts.items()):
        print(f"FAIL {name}: {count} markers")
    print(f"antenna: {sum(counts.values())} markers in {len(rules)} rules on {gds}")
    return counts


# A Metal1 plate of 400 um2 on one inverter input, with no diode, breaks Ant.b_Metal1.
def probe_layout(out_dir):
    cells = db.Layout()
    cells.read(str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    inverter = cells.cell("sg13g2_inv_1")
    layout = db.Layout()
    layout.dbu = cells.dbu
    probe = layout.create_cell("antenna_probe")
    copy = layout.create_cell("sg13g2_inv_1")
    copy.copy_tree(inverter)
    probe.insert(db.CellInstArray(copy.cell_index(), db.Trans()))

    metal1 = layout.layer(8, 0)
    pin = db.Region(copy.begin_shapes_rec(layout.layer(8, 2)))
    input_pin = None
    for label in copy.each_shape(layout.layer(8, 25)):
        if label.is_text() and label.text.string == "A":
            input_pin = [polygon for polygon in pin.each() if polygon.bbox().contains(label.text.trans.disp.to_p())]
    if not input_pin:
        sys.exit("antenna: no input pin A found on sg13g2_inv_1")
    # The plate lies west of the cell, joined to the pin by a strip, so that it touches no rail.
    box = input_pin[0].bbox()
    micron = round(1 / layout.dbu)
    middle = box.center().y
    probe.shapes(metal1).insert(db.Box(-2 * micron, middle - micron // 10, box.right, middle + micron // 10))
    probe.shapes(metal1).insert(db.Box(-202 * micron, middle - micron, -2 * micron, middle + micron))
    gds = out_dir / "antenna_probe.gds"
    layout.write(str(gds))
    return gds


if sys.argv[1] == "--selfcheck":
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    counts = run(probe_layout(out_dir), "antenna_probe", out_dir)
    if counts and counts.get("Ant.b_Metal1", 0) > 0:
        print("PASS the 400 um2 Metal1 plate on an inverter input is caught")
        sys.exit(0)
    print("FAIL the 400 um2 Metal1 plate on an inverter input went unnoticed")
    sys.exit(1)

counts = run(Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]))
sys.exit(0 if counts == {} else 1)
