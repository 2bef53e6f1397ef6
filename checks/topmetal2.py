# TopMetal2 wide-line spacing (kit rule TM2.bR) on a GDS
# A line wider than 5 um keeps 5 um from a neighbour that runs beside it for more than 50 um, straps,
# rings and pins included. Exits 1 on any violation.
import sys

import klayout.db as db

gds_file = sys.argv[1]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
to_dbu = 1.0 / layout.dbu

metal = db.Region()
for datatype in (0, 2):
    index = layout.find_layer(134, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    sys.exit(f"topmetal2: no TopMetal2 shapes in {gds_file}")

# Parts wider than 5 um survive an erosion by half that width.
half = round(2.5 * to_dbu)
wide = metal.sized(-half).sized(half) & metal

pairs = metal.space_check(round(5.0 * to_dbu), False, db.Metrics.Projection, None, round(50.0 * to_dbu) + 1)
violations = []
for pair in pairs.each():
    first = db.Edges([pair.first])
    second = db.Edges([pair.second])
    if not first.interacting(wide).is_empty() or not second.interacting(wide).is_empty():
        violations.append(pair)

print(f"topmetal2: {metal.count()} shapes, {wide.count()} wider than 5 um, {len(violations)} spacing violations")
for pair in violations[:20]:
    box = pair.bbox()
    print(f"  at {box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} to {box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f} um")
sys.exit(1 if violations else 0)
