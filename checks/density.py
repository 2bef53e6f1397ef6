"""Layer density of a GDS against the kit's density deck, as one table of every rule"""
import argparse
import csv
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"

# Layers as the deck derives them: drawing, filler and mask shapes joined, slits taken out
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE": ([(157, 0)], []),
}

# Rules of the deck: name, layer, kind, bound, limit key, window key
RULES = [
    ("AFil.g", "Activ", "global", "min", "AFil_g", None),
    ("AFil.g1", "Activ", "global", "max", "AFil_g1", None),
    ("AFil.g2", "Activ", "window", "min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3", "Activ", "window", "max", "AFil_g3", "AFil_g_w"),
    ("GFil.g", "GatPoly", "global", "min", "GFil_g", None),
    ("M1.j", "Metal1", "global", "min", "M1_j", None),
    ("M1.k", "Metal1", "global", "max", "M1_k", None),
]
for n in range(2, 6):
    RULES += [(f"M{n}.j", f"Metal{n}", "global", "min", "Mn_j", None),
              (f"M{n}.k", f"Metal{n}", "global", "max", "Mn_k", None)]
for n in range(1, 6):
    RULES += [(f"M{n}Fil.h", f"Metal{n}", "window", "min", "MFil_h", "MFil_h_w"),
              (f"M{n}Fil.k", f"Metal{n}", "window", "max", "MFil_k", "MFil_h_w")]
RULES += [
    ("TM1.c", "TopMetal1", "global", "min", "TM1_c", None),
    ("TM1.d", "TopMetal1", "global", "max", "TM1_d", None),
    ("TM2.c", "TopMetal2", "global", "min", "TM2_c", None),
    ("TM2.d", "TopMetal2", "global", "max", "TM2_d", None),
    ("LBE.i", "LBE", "global", "max", "LBE_i", None),
]
for abbrev, layer in [("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                      ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")]:
    RULES.append((f"Slt.i_{abbrev}", layer, "plate", "min", "Slt_i", None))

NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


# Input layout
def check_layout(gds):
    path = Path(gds)
    if not path.is_file():
        fail(f"{gds} is missing")
    if path.stat().st_size == 0:
        fail(f"{gds} is empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{gds} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{gds} has no top cell")
    if len(tops) > 1:
        fail(f"{gds} has {len(tops)} top cells ({', '.join(c.name for c in tops[:5])})")
    return tops[0].name


# Deck run
def run_deck(gds, deck_out, threads, timeout):
    deck_out.mkdir(parents=True, exist_ok=True)
    for old in deck_out.glob("*"):
        old.unlink()
    # The deck ignores --mp with --density_only and takes its threads from --density_thr, which
    # otherwise defaults to every core of the machine.
    command = [sys.executable, str(DECK_DIR / "run_drc.py"), f"--path={gds}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={deck_out}"]
    start = time.time()
    with open(deck_out.parent / "deck_run.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The deck's KLayout runs as a grandchild, so the whole session is stopped.
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            fail(f"the density deck did not finish within {timeout} s, log {deck_out.parent / 'deck_run.log'}")
    return status, time.time() - start


# Deck verdict and result files
def find_deck_files(gds, top, deck_out, status):
    runs = sorted(deck_out.glob("drc_run_*.log"))
    if len(runs) != 1:
        fail(f"{deck_out} holds {len(runs)} run logs of the deck where one is expected")
    text = runs[0].read_text(errors="replace")
    violated = "Violations were detected in the layout" in text
    clean = "No DRC violations detected in the layout" in text
    if violated == clean or (status is not None and (status not in (0, 1) or (status == 1) != violated)):
        fail(f"the density deck ended with exit {status} and no verdict, log {runs[0]}")
    stem = Path(gds).stem
    log_file = deck_out / f"{stem}_{top}_density.log"
    report_file = deck_out / f"{stem}_{top}_density.lyrdb"
    for path in (log_file, report_file):
        if not path.is_file():
            fail(f"the density deck wrote no {path.name}, log {runs[0]}")
    return log_file, report_file, violated


# Deck log
LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [-+]\d{4}: Memory Usage \(\d+K\) : (.*)$")


def read_deck_log(path):
    result = {"executed": [], "area": {}, "density": {}, "limits": {}}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if number == 1 and line.startswith("# Logfile created on "):
            continue
        match = LOG_LINE.match(line)
        if not match:
            fail(f"{path.name} line {number} cannot be read: {line[:100]}")
        message = match.group(1).strip()
        if m := re.match(r"Executing rule (\S+)$", message):
            result["executed"].append(m.group(1))
        elif m := re.match(rf"(?:No prBoundary found\. Using layout extent|Using prBoundary \(189/0\)|"
                           rf"Using EdgeSeal\.boundary \(39/4\)) for chip area: {NUMBER} um\^2\.$", message):
            result["chip_source"] = ("layout extent" if message.startswith("No prBoundary") else
                                     "prBoundary" if "189/0" in message else "EdgeSeal boundary")
            result["chip_area"] = float(m.group(1))
        elif m := re.match(rf"Using bbox \({NUMBER},{NUMBER};{NUMBER},{NUMBER}\) for density window origin\.$", message):
            result["chip_box"] = tuple(float(v) for v in m.groups())
        elif m := re.match(r"Loaded TECH DRC rules values from (\S+)$", message):
            result["tech_json"] = m.group(1)
        elif m := re.match(r"Loaded default DRC rules values from (\S+)$", message):
            result["default_json"] = m.group(1)
        elif m := re.match(rf"Total Area\s+=\s+{NUMBER} um\^2$", message):
            result["total_area"] = float(m.group(1))
        elif m := re.match(rf"(\w+)\s+Area\s+=\s+{NUMBER} µm²$", message):
            result["area"][m.group(1)] = float(m.group(2))
        elif m := re.match(rf"(\w+)\s+Density % =\s+{NUMBER}%\s*(.*)$", message):
            result["density"][m.group(1)] = float(m.group(2)) / 100
            limits = dict(re.findall(rf"(Min|Max) = {NUMBER}%", m.group(3)))
            if re.sub(rf"\[|\]|,|\s|(Min|Max) = {NUMBER}%", "", m.group(3)):
                fail(f"{path.name} line {number}: limits cannot be read: {m.group(3)}")
            result["limits"][m.group(1)] = {k.lower(): float(v) / 100 for k, v in limits.items()}
        elif m := re.match(rf"KLayout DRC run for density table completed in {NUMBER} seconds$", message):
            result["deck_seconds"] = float(m.group(1))
    for key in ("chip_area", "chip_box", "default_json", "total_area", "deck_seconds"):
        if key not in result:
            fail(f"{path.name} has no {key.replace('_', ' ')}: the deck did not run to its end")
    return result


# Deck report
ITEM_TEXT = {
    "window_bbox_um": rf"\({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\)",
    "chip_bbox_um": rf"\({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\)",
    "window_area_um2": NUMBER,
    "chip_area_um2": NUMBER,
    "layer_area_um2": NUMBER,
    "ratio_percent": NUMBER,
    "limit_percent": rf"{NUMBER} \((?:min|max)\)",
    "gap_percent": rf"{NUMBER} \((?:below|above) limit\)",
    "area_gap_um2": NUMBER,
}


def read_deck_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path.name} cannot be read: {error}")
    categories = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip("'")
        categories[name] = category.findtext("description") or ""
    items = {}
    for number, item in enumerate(root.find("items") or [], 1):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            fail(f"{path.name} item {number} names no known category: {rule!r}")
        fields = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if re.match(r"^(polygon|box|edge-pair|edge|path): ", text):
                continue
            m = re.match(r"^text: '(.*)'$", text)
            if not m:
                fail(f"{path.name} item {number} ({rule}) has a value that cannot be read: {text[:80]}")
            body = m.group(1)
            if body in ("Local Density Window Violation", "Global Density Violation"):
                fields["kind"] = "window" if body.startswith("Local") else "global"
                continue
            m = re.match(r"^(\w+)\s*: (.*)$", body)
            if not m or m.group(1) not in ITEM_TEXT or not re.fullmatch(ITEM_TEXT[m.group(1)], m.group(2)):
                fail(f"{path.name} item {number} ({rule}) has a text that cannot be read: {body[:80]}")
            numbers = [float(v) for v in re.findall(NUMBER, m.group(2))]
            fields[m.group(1)] = numbers if len(numbers) > 1 else numbers[0]
        items.setdefault(rule, []).append(fields)
    return categories, items


# Rule values the deck read
def read_limits(deck_log):
    rules = json.loads(Path(deck_log["default_json"]).read_text())["drc_rules"]
    if "tech_json" in deck_log:
        rules = {**rules, **json.loads(Path(deck_log["tech_json"]).read_text()).get("drc_rules", {})}
    return rules


# Window grid as the deck lays it, its backup row and column included
def windows(box, size, step):
    left, bottom, right, top = box
    width, height = right - left, top - bottom
    margin = (size - step) / 2
    origin_x = left + (margin if width >= size else 0)
    origin_y = bottom + (margin if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    origins = [(origin_x + i * step, origin_y + j * step) for i in range(count_x) for j in range(count_y)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        origins += [(origin_x + i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, origin_y + j * step) for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        origins += [(right_x, top_y + j * step) for j in range(2)]
    result = []
    for x, y in origins:
        window = (round(x - margin, 3), round(y - margin, 3), round(x - margin + size, 3), round(y - margin + size, 3))
        inside = window[0] >= left - 1e-3 and window[1] >= bottom - 1e-3 and window[2] <= right + 1e-3 and window[3] <= top + 1e-3
        if inside and window not in result:
            result.append(window)
    return result


# Merged layer area in each cell of a grid cut at every window edge
def cell_areas(job):
    gds, top_name, layer, xs, ys = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu
    joined, removed = LAYERS[layer]

    def region(specs, box):
        result = db.Region()
        for spec in specs:
            index = layout.find_layer(*spec)
            if index is not None:
                result.insert(top.begin_shapes_rec_overlapping(index, box))
        return result

    areas = {}
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            box = db.Box(round(xs[i] / dbu), round(ys[j] / dbu), round(xs[i + 1] / dbu), round(ys[j + 1] / dbu))
            clip = db.Region(box)
            material = region(joined, box) & clip
            if removed:
                material -= region(removed, box)
            areas[(i, j)] = material.area() * dbu * dbu
    return layer, areas


def measure(gds, top, box, window_sets, layers, threads):
    xs = sorted({round(v, 3) for w in [w for s in window_sets.values() for w in s] for v in (w[0], w[2])} | {box[0], box[2]})
    ys = sorted({round(v, 3) for w in [w for s in window_sets.values() for w in s] for v in (w[1], w[3])} | {box[1], box[3]})
    jobs = [(gds, top, layer, xs, ys) for layer in layers]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        results = dict(pool.map(cell_areas, jobs))
    density = {}
    for layer, areas in results.items():
        total = sum(areas.values())
        per_window = {}
        for size, window_list in window_sets.items():
            for window in window_list:
                area = sum(a for (i, j), a in areas.items()
                           if xs[i] >= window[0] - 1e-3 and xs[i + 1] <= window[2] + 1e-3
                           and ys[j] >= window[1] - 1e-3 and ys[j + 1] <= window[3] + 1e-3)
                per_window[window] = area / ((window[2] - window[0]) * (window[3] - window[1]))
        density[layer] = (total, per_window)
    return density


def main():
    parser = argparse.ArgumentParser(description="Layer density of a GDS against the kit's density deck")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the deck run")
    parser.add_argument("--deck-dir", help="read a finished deck run from this folder instead of running the deck")
    args = parser.parse_args()

    gds = str(Path(args.gds).resolve())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = check_layout(gds)
    if not (DECK_DIR / "run_drc.py").is_file():
        fail(f"no density deck at {DECK_DIR}")

    if args.deck_dir:
        deck_out, status, deck_seconds = Path(args.deck_dir), None, None
    else:
        deck_out = out / "deck"
        status, deck_seconds = run_deck(gds, deck_out, args.threads, args.timeout)
    log_file, report_file, violated = find_deck_files(gds, top, deck_out, status)
    deck_log = read_deck_log(log_file)
    categories, items = read_deck_report(report_file)
    limits = read_limits(deck_log)

    # Rules run against rules known
    known = [rule[0] for rule in RULES]
    unknown = sorted(set(deck_log["executed"]) - set(known))
    missing = [name for name in known if name not in deck_log["executed"]]
    if unknown or missing:
        fail(f"the deck ran rules not in this table {unknown} or left out {missing}")
    stray = sorted(set(items) - set(known))
    if stray:
        fail(f"{report_file.name} holds markers of unknown rules {stray}")
    if bool(items) != violated:
        fail(f"{report_file.name} and the deck's verdict disagree")

    # Own window measurement
    start = time.time()
    box = deck_log["chip_box"]
    sizes = sorted({limits[rule[5]] for rule in RULES if rule[2] == "window"})
    window_sets = {size: windows(box, size, size / 2) for size in sizes}
    window_layers = sorted({rule[1] for rule in RULES if rule[2] == "window"})
    density = measure(gds, top, box, window_sets, window_layers, args.threads)
    measure_seconds = time.time() - start

    # One row per rule
    rows = []
    for name, layer, kind, bound, limit_key, window_key in RULES:
        limit = float(limits[limit_key])
        markers = items.get(name, [])
        row = {"rule": name, "layer": layer, "kind": kind, "bound": bound, "limit_pct": 100 * limit,
               "measured_pct": "", "where": "", "beyond": len(markers), "checked": "", "short_um2": "",
               "status": "violated" if markers else "met"}
        needed = {"global": ["ratio_percent"], "window": ["ratio_percent", "window_bbox_um"], "plate": []}[kind]
        for marker in markers:
            if any(key not in marker for key in needed):
                fail(f"{name}: a marker lacks one of {needed}")
        description = categories.get(name, "")
        if markers and not re.search(rf"{limit * 100:.2f}", description):
            fail(f"{name}: the deck's description '{description}' does not carry the limit {limit * 100:.2f}%")

        if kind == "global":
            ratio = deck_log["density"].get(layer)
            if ratio is None:
                fail(f"the deck's density table has no line for {layer}")
            logged = deck_log["limits"].get(layer, {}).get(bound)
            if logged is not None and abs(logged - limit) > 1e-6:
                fail(f"{name}: the deck logged limit {logged} where its rule values give {limit}")
            for marker in markers:
                if abs(marker["ratio_percent"] / 100 - ratio) > 1e-4:
                    fail(f"{name}: marker ratio {marker['ratio_percent']}% against logged {ratio * 100:.2f}%")
            beyond = ratio < limit if bound == "min" else ratio > limit
            if beyond != bool(markers):
                fail(f"{name}: {ratio * 100:.2f}% against {limit * 100:.2f}% disagrees with the deck's markers")
            row["measured_pct"] = 100 * ratio
            row["where"] = "global"
            row["checked"] = 1
            row["short_um2"] = max(limit - ratio, 0) * deck_log["chip_area"] if bound == "min" else max(ratio - limit, 0) * deck_log["chip_area"]
        elif kind == "window":
            size = limits[window_key]
            measured = density[layer][1]
            window_list = window_sets[size]
            # Own windows must find exactly the deck's markers, with the same ratios
            beyond = {w: r for w in window_list for r in [measured[w]] if (r < limit if bound == "min" else r > limit)}
            deck_windows = {}
            for marker in markers:
                deck_windows[tuple(round(v, 3) for v in marker["window_bbox_um"])] = marker["ratio_percent"] / 100
            if set(beyond) != set(deck_windows):
                fail(f"{name}: windows beyond the limit {sorted(beyond)} differ from the deck's {sorted(deck_windows)}")
            for window, ratio in deck_windows.items():
                if abs(ratio - beyond[window]) > 1e-4:
                    fail(f"{name}: window {window} measured {beyond[window] * 100:.3f}% where the deck gives {ratio * 100:.3f}%")
            worst = min(window_list, key=lambda w: measured[w]) if bound == "min" else max(window_list, key=lambda w: measured[w])
            row["measured_pct"] = 100 * measured[worst]
            row["where"] = "({:.2f},{:.2f})-({:.2f},{:.2f})".format(*worst)
            row["checked"] = len(window_list)
            area = (worst[2] - worst[0]) * (worst[3] - worst[1])
            row["short_um2"] = max(limit - measured[worst], 0) * area if bound == "min" else max(measured[worst] - limit, 0) * area
        else:
            row["measured_pct"] = "n/a"
            row["where"] = f"{len(markers)} plates"
        rows.append(row)

    # Global cross-check of the own measurement
    for layer in window_layers:
        own = density[layer][0] / deck_log["chip_area"]
        if abs(own - deck_log["density"][layer]) > 1e-4:
            fail(f"{layer}: own area gives {own * 100:.3f}% where the deck logs {deck_log['density'][layer] * 100:.3f}%")

    # Reports
    with open(out / "density.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    lines = [
        f"layout {gds}, top {top}",
        f"chip area {deck_log['chip_area']:.0f} um2 from the {deck_log['chip_source']}, box {box}",
        f"deck {DECK_DIR / 'run_drc.py'} --density_only, results in {deck_out}",
        f"deck rules {deck_log['deck_seconds']:.0f} s" + (f", deck run {deck_seconds:.0f} s" if deck_seconds else "")
        + f", own window measurement {measure_seconds:.0f} s in {args.threads} processes",
        "",
        f"{'rule':<10} {'layer':<10} {'kind':<7} {'limit':>10} {'measured':>9} {'beyond':>7} {'short um2':>11}  {'status':<9} where",
    ]
    for row in rows:
        limit = f"{row['bound']} {row['limit_pct']:.1f}%"
        measured = f"{row['measured_pct']:.2f}%" if isinstance(row["measured_pct"], float) else row["measured_pct"]
        beyond = f"{row['beyond']}/{row['checked']}" if row["checked"] != "" else str(row["beyond"])
        short = f"{row['short_um2']:.0f}" if isinstance(row["short_um2"], float) else ""
        lines.append(f"{row['rule']:<10} {row['layer']:<10} {row['kind']:<7} {limit:>10} {measured:>9} {beyond:>7} {short:>11}  {row['status']:<9} {row['where']}")
    violated_rules = [row["rule"] for row in rows if row["status"] == "violated"]
    lines += ["", f"density: {len(rows)} rules, {len(violated_rules)} violated: {' '.join(violated_rules) or 'none'}"]
    (out / "density.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
