"""Metal fill of a routed layout, with keep-outs by net"""
import argparse
import json
import multiprocessing
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
SRAM_SIZES = ["64x64", "256x64", "512x64", "512x16"]

# GDS layer, fill shape along the routing direction, the kit's rule prefix, SRAM obstruction
METALS = {
    "Metal1": (8, "horizontal", "MFil", True),
    "Metal2": (10, "vertical", "MFil", True),
    "Metal3": (30, "horizontal", "MFil", True),
    "Metal4": (50, "vertical", "MFil", True),
    "Metal5": (67, "horizontal", "MFil", False),
    "TopMetal1": (126, "vertical", "TM1Fil", False),
    "TopMetal2": (134, "horizontal", "TM2Fil", False),
}
DRAWN_DATATYPES = (0, 2)
ACTIV = 1
FILL_DATATYPE = 22


def kit_rules():
    path = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]

    # Fill width and space as the kit's full deck checks them
    # The rule table's MFil_b and AFil_b (0.6 and 1.0 um) are the fill generator's settings. The deck
    # that sign-off runs checks 0.42 um between fill shapes and 1.0 um of width.
    path = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
    with open(path) as handle:
        for name, value in re.findall(r'output\("((?:M\dFil|AFil)\.\w+)", "[^"]*= ([0-9.]+)"\)', handle.read()):
            rules[name] = float(value)
    for name in ["AFil.a", "AFil.a1", "AFil.b"] + [f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a1", "b")]:
        if name not in rules:
            sys.exit(f"fill: rule {name} not found in {path}")
    return rules


def read_keepouts(paths):
    keepouts = {}
    for path in paths.split(","):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                keepouts[fields[0]] = max(float(fields[1]), keepouts.get(fields[0], 0.0))
    return keepouts


def shape_of(layer, rules):
    gds, direction, prefix, _ = METALS[layer]
    length, width = rules[f"{prefix}_size_x"], rules[f"{prefix}_size_y"]
    if prefix != "MFil":
        return (width, length) if direction == "vertical" else (length, width)
    return (width, length) if direction == "vertical" else (length, width)


# Layout and net shapes
# The merged GDS gives every drawn shape, cells and SRAMs included. The DEF, read with net names,
# gives the routing of each net, so that nets with a wider keep-out can be picked out.
def load(args):
    layout = db.Layout()
    layout.read(args.gds)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(PLATFORM, "lef/sg13g2_tech.lef"), os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef")]
    config.lef_files += [os.path.join(KIT, f"libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                         for size in SRAM_SIZES]
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    options.lefdef_config = config
    nets = db.Layout()
    nets.read(args.def_file, options)
    return layout, nets


def sram_boxes(def_file):
    boxes = []
    sizes = {}
    for size in SRAM_SIZES:
        name = f"RM_IHPSG13_1P_{size}_c2_bm_bist"
        with open(os.path.join(KIT, f"libs.ref/sg13g2_sram/lef/{name}.lef")) as handle:
            for line in handle:
                if line.strip().startswith("SIZE "):
                    width, height = float(line.split()[1]), float(line.split()[3])
                    sizes[name] = (round(width * 1000), round(height * 1000))
                    break
    with open(def_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 9 and fields[0] == "-" and fields[2] in sizes:
                x, y = int(fields[6]), int(fields[7])
                width, height = sizes[fields[2]]
                if fields[9] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append(db.Box(x, y, x + width, y + height))
    return boxes


# Rectangles from the largest down, each given as length along the routing direction by width
# across it. A layer without a direction (Activ) takes each rectangle both ways.
def dense_passes(sizes, direction, least_width, most_width, space):
    passes = []
    for length, width in sizes:
        if min(length, width) < least_width or max(length, width) > most_width:
            sys.exit(f"fill: {length} x {width} um lies outside the fill widths {least_width} to {most_width} um")
        if direction == "vertical":
            passes.append((width, length, space))
        elif direction == "horizontal":
            passes.append((length, width, space))
        else:
            passes.append((length, width, space))
            if length != width:
                passes.append((width, length, space))
    return passes


# Passes of fixed shapes, each in what the passes before it left
def lay_passes(layout, name, gds, free, passes):
    um = lambda value: round(value / layout.dbu)
    shapes = []
    remaining = free
    for number, (pass_width, pass_height, space) in enumerate(passes):
        cell = layout.create_cell(f"FILL_{name}_{number}")
        box = db.Box(0, 0, um(pass_width), um(pass_height))
        cell.shapes(layout.layer(gds, FILL_DATATYPE)).insert(box)
        left = db.Region()
        target = layout.create_cell(f"TARGET_{name}_{number}")
        # What is left for the next pass lies that pass's space away from this pass's shapes.
        margin = passes[number + 1][2] if number + 1 < len(passes) else space
        untouched = db.Region()
        target.fill_region(remaining, cell.cell_index(), box, db.Vector(um(pass_width + space), 0),
                           db.Vector(0, um(pass_height + space)), None, left,
                           db.Vector(um(margin), um(margin)), untouched)
        left += untouched
        for instance in target.each_inst():
            for array_member in instance.cell_inst.each_trans():
                shapes.append(box.transformed(array_member))
        remaining = left
    return shapes


def drop_close(shapes, least):
    fill = db.Region()
    for box in shapes:
        fill.insert(box)
    close = fill.space_check(least, False, db.Metrics.Euclidian)
    dropped = fill.interacting(close.second_edges()) if close.count() else db.Region()
    if dropped.count():
        fill -= dropped
        kept = {(polygon.bbox().left, polygon.bbox().bottom, polygon.bbox().right, polygon.bbox().top) for polygon in fill.each()}
        shapes = [box for box in shapes if (box.left, box.bottom, box.right, box.top) in kept]
    return shapes, fill, dropped


# The layouts are read once before the workers start, which share them until they write. A worker
# adds cells of its own to its copy, so the top cell is kept by index.
LOADED = None
TOP = None


# One layer's fill
def fill_layer(job):
    layer, args, rules, keepouts = job
    started = time.time()
    layout, nets = LOADED
    top = layout.cell(TOP)
    gds, _, prefix, sram_obstruction = METALS[layer]
    um = lambda value: round(value / layout.dbu)

    drawn = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(gds, datatype)
        if index is not None:
            drawn.insert(top.begin_shapes_rec(index))
    drawn.merge()
    space_to_metal = rules[f"{prefix}_c"]
    blocked = drawn.sized(um(space_to_metal))

    # Wider keep-outs of the nets that the spacing plan names
    # Fill above and below a wire adds more to it than fill beside it, so a named net keeps fill
    # away on its own layer and on the routing layers next to it.
    order = list(METALS)
    position = order.index(layer)
    extra = {}
    for neighbour in order[max(position - 1, 0):position + 2]:
        net_layer = nets.find_layer(METALS[neighbour][0], 0)
        if net_layer is None or (neighbour != layer and not args.adjacent):
            continue
        for shape in nets.top_cell().shapes(net_layer).each():
            keep = keepouts.get(shape.property("net"))
            if keep is not None and keep > space_to_metal:
                extra.setdefault(keep, db.Region()).insert(shape.polygon)
    widened = 0
    for keep, region in extra.items():
        blocked += region.sized(um(keep))
        widened += region.count()

    die = top.bbox()
    edge = rules.get("fill_edge_um", args.edge)
    area = db.Region(die.enlarged(-um(edge), -um(edge)))
    srams = db.Region()
    for box in sram_boxes(args.def_file):
        srams.insert(box)
    if sram_obstruction:
        blocked += srams.sized(um(space_to_metal))
    free = area - blocked
    free.merge()

    # The kit's shape first, at its pattern's space or with --close at the least space between fill
    # shapes, then the smaller squares of its fill macro in what is left. TopMetal fill takes the
    # kit's shape at its pattern's space only.
    width, height = shape_of(layer, rules)
    number_of_layer = order.index(layer) + 1
    if prefix == "MFil" and args.dense:
        passes = dense_passes(args.dense, METALS[layer][1], rules[f"M{number_of_layer}Fil.a1"], rules["MFil_a2"],
                              rules[f"M{number_of_layer}Fil.b"])
    else:
        first_space = rules["MFil_b"] if prefix == "MFil" and args.close else rules[f"{prefix}_space"]
        passes = [(width, height, first_space)]
        if prefix == "MFil":
            passes += [(size, size, rules["MFil_b"]) for size in args.squares]
    shapes = lay_passes(layout, layer, gds, free, passes)

    # Shapes in free polygons that meet only at a corner can come closer than the least space
    # between fill shapes, so one shape of each such pair is dropped.
    if prefix == "MFil" and args.dense:
        least = um(rules[f"M{number_of_layer}Fil.b"])
    else:
        least = um(rules["MFil_b"] if prefix == "MFil" else rules[f"{prefix}_space"])
    shapes, fill, dropped = drop_close(shapes, least)
    inside = fill & srams

    # Density in the deck's windows
    windows = []
    if prefix == "MFil":
        size, step = um(rules["MFil_h_w"]), um(rules["MFil_h_w"] / 2)
        covered = drawn + fill
        covered.merge()
        starts = lambda low, high: sorted({*range(low, max(high - size, low) + 1, step), max(high - size, low)})
        for x in starts(die.left, die.right):
            for y in starts(die.bottom, die.top):
                window = db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
                density = (covered & db.Region(window)).area() / window.area()
                windows.append((x * layout.dbu, y * layout.dbu, round(100 * density, 2)))
    summary = {
        "layer": layer, "shapes": len(shapes), "fill_um2": fill.area() * layout.dbu ** 2,
        "drawn_um2": drawn.area() * layout.dbu ** 2,
        "drawn_in_srams_um2": (drawn & srams).area() * layout.dbu ** 2,
        "fill_in_srams_um2": inside.area() * layout.dbu ** 2,
        "srams_um2": srams.area() * layout.dbu ** 2, "die_um2": db.Region(die).area() * layout.dbu ** 2,
        "widened_net_shapes": widened, "dropped_close_shapes": dropped.count(),
        "seconds": round(time.time() - started, 1),
        "windows": windows, "window_min_pct": min((density for _, _, density in windows), default=None),
        "window_limit_pct": 100 * rules["MFil_h"] if prefix == "MFil" else None,
    }
    return layer, [(box.left, box.bottom, box.right, box.top) for box in shapes], summary


# Activ fill
# Activ fill goes only where no cell lies, in the margin ring and beside the SRAMs, so that no
# device layer covers a cell. It keeps the kit's space to GatPoly and Cont of the cells nearby.
def fill_activ(job):
    _, args, rules, _ = job
    started = time.time()
    layout = LOADED[0]
    top = layout.cell(TOP)
    um = lambda value: round(value / layout.dbu)
    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()
    die = top.bbox()
    area = db.Region(die.enlarged(-um(args.edge), -um(args.edge)))
    keep = max(rules["AFil_c"], rules["AFil_d"], rules["AFil_e"])
    free = area - cells.sized(um(keep))
    if args.dense:
        passes = dense_passes(args.dense, None, rules["AFil.a1"], rules["AFil.a"], rules["AFil.b"])
        shapes, _, dropped = drop_close(lay_passes(layout, "Activ", ACTIV, free, passes), um(rules["AFil.b"]))
    else:
        size, space = rules["AFil_size_x"], rules["AFil_space"]
        shapes, dropped = lay_passes(layout, "Activ", ACTIV, free, [(size, size, space)]), db.Region()
    summary = {"layer": "Activ", "shapes": len(shapes), "fill_um2": sum(box.area() for box in shapes) * layout.dbu ** 2,
               "dropped_close_shapes": dropped.count(),
               "free_um2": free.area() * layout.dbu ** 2, "die_um2": db.Region(die).area() * layout.dbu ** 2,
               "seconds": round(time.time() - started, 1)}
    return "Activ", [(box.left, box.bottom, box.right, box.top) for box in shapes], summary


# Output
# The filled DEF is the routed one with a FILLS section after the blockages, so that every cell,
# wire, via and pin stays byte for byte as routed. The GDS gets the same shapes in its top cell.
def write_def(routed, filled, boxes):
    count = sum(len(items) for items in boxes.values())
    with open(routed) as source, open(filled, "w") as target:
        written = False
        for line in source:
            if not written and (line.startswith("SPECIALNETS ") or line.startswith("NETS ")):
                target.write(f"FILLS {count} ;\n")
                for layer, items in boxes.items():
                    for left, bottom, right, top in items:
                        target.write(f"    - LAYER {layer} RECT ( {left} {bottom} ) ( {right} {top} ) ;\n")
                target.write("END FILLS\n")
                written = True
            if line.startswith("FILLS "):
                sys.exit("fill: the routed DEF already has fill")
            target.write(line)
    if not written:
        sys.exit("fill: no NETS section in the routed DEF")


def write_gds(routed, filled, boxes):
    layout = db.Layout()
    layout.read(routed)
    top = layout.top_cell()
    for layer, items in boxes.items():
        index = layout.layer(METALS[layer][0] if layer in METALS else ACTIV, FILL_DATATYPE)
        for left, bottom, right, top_edge in items:
            top.shapes(index).insert(db.Box(left, bottom, right, top_edge))
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(filled, options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("keepouts", help="files of net keep-outs, comma-separated")
    parser.add_argument("out_def")
    parser.add_argument("out_gds")
    parser.add_argument("report")
    parser.add_argument("--layers", default=",".join(list(METALS) + ["Activ"]))
    parser.add_argument("--edge", type=float, default=1.0)
    parser.add_argument("--squares", type=lambda text: [float(size) for size in text.split(",") if size], default=[],
                        help="sizes of the square shapes that fill what the kit's shape leaves, in um")
    parser.add_argument("--dense", type=lambda text: [tuple(float(size) for size in item.split("x")) for item in text.split(",")],
                        default=[], help="metal and Activ fill as rectangles, length x width in um, largest first, "
                        "at the least space between fill shapes that the kit's deck checks")
    parser.add_argument("--close", action="store_true", help="the kit's metal shape at the least space between fill shapes")
    parser.add_argument("--adjacent", action="store_true", help="keep-outs of named nets on the layers next to theirs too")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    rules = kit_rules()
    keepouts = read_keepouts(args.keepouts)
    layers = args.layers.split(",")
    jobs = [(layer, args, rules, keepouts) for layer in layers if layer in METALS]
    global LOADED, TOP
    LOADED = load(args)
    TOP = LOADED[0].top_cell().cell_index()
    with ProcessPoolExecutor(max_workers=args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(fill_layer, jobs))
        if "Activ" in layers:
            results.append(pool.submit(fill_activ, ("Activ", args, rules, keepouts)).result())
    boxes = {layer: items for layer, items, _ in results}
    write_def(args.def_file, args.out_def, {layer: items for layer, items in boxes.items() if layer in METALS})
    write_gds(args.gds, args.out_gds, boxes)

    with open(args.report, "w") as report:
        json.dump([summary for _, _, summary in results], report, indent=1)
    for _, _, summary in results:
        if summary["layer"] == "Activ":
            print("fill: Activ {shapes} shapes, {fill_um2:.0f} um2 in {free_um2:.0f} um2 free of cells, "
                  "{seconds} s".format(**summary))
            continue
        outside = summary["die_um2"] - summary["srams_um2"]
        window_text = ""
        if summary["windows"]:
            under = sum(density < summary["window_limit_pct"] for _, _, density in summary["windows"])
            window_text = f", windows {summary['window_min_pct']:.2f}% least, {under} of {len(summary['windows'])} under"
        print("fill: {layer} {shapes} shapes, {fill_um2:.0f} um2, density {total:.1f}% "
              "(outside SRAMs {outside:.1f}%, inside {inside:.1f}%){window_text}, {seconds} s".format(window_text=window_text,
                  total=100 * (summary["drawn_um2"] + summary["fill_um2"]) / summary["die_um2"],
                  outside=100 * (summary["drawn_um2"] - summary["drawn_in_srams_um2"] + summary["fill_um2"]
                                 - summary["fill_in_srams_um2"]) / outside,
                  inside=100 * (summary["drawn_in_srams_um2"] + summary["fill_in_srams_um2"]) / summary["srams_um2"],
                  **summary))


if __name__ == "__main__":
    main()
