#!/usr/bin/env python3
# Moves a timing model's input setup and hold arcs to the needs that flat timing gives from the budget's driver
import argparse
import bisect
import re
import sys
from pathlib import Path


def fail(message):
    print(f"model_correct: {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced group at offset {start}")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace(" ", "").replace("\n", "").split(",") if value]


def interpolate(axis, value):
    # Linear beyond the ends, as the timer reads tables
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def lookup(table, first, second):
    index_1, index_2, rows = table
    low, high, share = interpolate(index_1, first)
    left, right, part = interpolate(index_2, second)
    near = rows[low][left] + (rows[low][right] - rows[low][left]) * part
    far = rows[high][left] + (rows[high][right] - rows[high][left]) * part
    return near + (far - near) * share


def read_table(group, templates):
    template = re.match(r"\w+\s*\(\s*\"?(\w+)\"?\s*\)", group).group(1)
    indexes = dict(templates.get(template, {}))
    for name in ("index_1", "index_2"):
        local = re.search(name + r"\s*\(\s*\"([^\"]+)\"\s*\)", group)
        if local:
            indexes[name] = numbers(local.group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1))]
    return indexes, rows


# Driver
# The timer counts a driving cell's delay above its delay into no load, with no input transition.
def read_driver(library, cell, pin):
    text = Path(library).read_text()
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not start:
        fail(f"no cell {cell} in {library}")
    body = text[start.start():group_end(text, start.start())]
    output = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", body)
    if not output:
        fail(f"no pin {pin} of {cell} in {library}")
    body = body[output.start():group_end(body, output.start())]
    timing = body[body.index("timing"):group_end(body, body.index("timing"))]
    tables = {}
    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        found = re.search(r"\b" + name + r"\s*\(", timing)
        if not found:
            fail(f"{cell}/{pin} has no {name} table in {library}")
        group = timing[found.start():group_end(timing, found.start())]
        indexes, rows = read_table(group, {})
        tables[name] = (indexes["index_1"], indexes["index_2"], rows)

    def drive(edge, load):
        delay = tables[f"cell_{edge}"]
        return lookup(delay, 0.0, load) - lookup(delay, 0.0, 0.0), lookup(tables[f"{edge}_transition"], 0.0, load)
    return drive


def read_needs(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("driver ") or not lines[1].startswith("derate "):
        fail(f"{path} lacks its driver and derate lines")
    _, cell, pin, library = lines[0].split()
    early, late = map(float, lines[1].split()[1:])
    needs = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: line not understood: {line!r}")
        values = [None if value == "INF" else float(value) for value in fields[2:]]
        needs[fields[0]] = (fields[1], {("setup", "rise"): values[0], ("setup", "fall"): values[1],
                                        ("hold", "rise"): values[2], ("hold", "fall"): values[3]})
    return (cell, pin, library), early, late, needs


def correct(args):
    (cell, pin, library), early, late, needs = read_needs(args.needs)
    drive = read_driver(library, cell, pin)
    text = Path(args.model).read_text()

    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        if variables.get("variable_1") != "related_pin_transition" and "constrained_pin_transition" in variables.values():
            templates[name] = None
            continue
        templates[name] = {index: numbers(values) for index, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]+)\"", body)}

    places = []
    for port in needs:
        found = re.search(r"\bpin\s*\(\s*\"" + re.escape(port) + r"\"\s*\)", text)
        if not found:
            fail(f"no pin {port} in {args.model}")
        places.append((found.start(), port))

    pieces = []
    cursor = 0
    moved = {}
    for start, port in sorted(places):
        clock, port_needs = needs[port]
        end = group_end(text, start)
        body = text[start:end]
        loads = {}
        for edge in ("rise", "fall"):
            found = re.search(edge + r"_capacitance\s*:\s*([\d.eE+-]+)\s*;", body) or re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", body)
            if not found:
                fail(f"pin {port} has no capacitance in {args.model}")
            loads[edge] = float(found.group(1))

        found_checks = set()
        edits = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", group)
            kind = re.search(r"timing_type\s*:\s*(setup|hold)_rising\s*;", group)
            if not related or not kind or related.group(1) != clock:
                continue
            check = kind.group(1)
            for edge in ("rise", "fall"):
                need = port_needs[(check, edge)]
                table = re.search(edge + r"_constraint\s*\(", group)
                if not table:
                    continue
                found_checks.add((check, edge))
                if need is None:
                    fail(f"pin {port} has a {check} arc for {edge} data but flat timing has no path")
                table_start = timing.start() + table.start()
                table_end = timing.start() + group_end(group, table.start())
                table_text = body[table_start:table_end]
                template = re.match(r"\w+\s*\(\s*\"?(\w+)\"?", table_text).group(1)
                if templates.get(template) is None:
                    fail(f"pin {port}: template {template} is not indexed by clock and data transition")
                indexes, rows = read_table(table_text, templates)
                delay, slew = drive(edge, loads[edge])
                arc = lookup((indexes["index_1"], indexes["index_2"], rows), 0.0, slew)
                modeled = late * delay + arc if check == "setup" else arc - early * delay
                shift = need - modeled
                moved[(port, check, edge)] = shift
                values = re.search(r"values\s*\((.*?)\)\s*;", table_text, re.S)
                new_rows = ",\\\n ".join('"' + ",".join(f"{value + shift:.5f}".rstrip("0").rstrip(".") for value in row) + '"'
                                         for row in rows)
                edits.append((table_start + values.start(1), table_start + values.end(1), new_rows))
        missing = [key for key, value in port_needs.items() if value is not None and key not in found_checks]
        if missing:
            fail(f"pin {port} has flat needs {missing} but no {clock} arc for them in {args.model}")
        pieces.append(text[cursor:start])
        local = 0
        for edit_start, edit_end, replacement in sorted(edits):
            pieces.append(body[local:edit_start])
            pieces.append(replacement)
            local = edit_end
        pieces.append(body[local:])
        cursor = end
    pieces.append(text[cursor:])
    result = "".join(pieces)
    note = (f"  /* Input setup and hold arcs moved to flat timing from {cell} "
            f"(derates {early} early, {late} late) on {len({key[0] for key in moved})} pins. */\n")
    result = re.sub(r"(library\s*\([^)]*\)\s*\{\n)", lambda match: match.group(1) + note, result, count=1)
    Path(args.output or args.model).write_text(result)

    for check in ("setup", "hold"):
        shifts = sorted((value, port, edge) for (port, kind, edge), value in moved.items() if kind == check)
        if shifts:
            print(f"model_correct: {check} arcs moved by {shifts[0][0]:+.3f} ns ({shifts[0][1]} {shifts[0][2]}) "
                  f"to {shifts[-1][0]:+.3f} ns ({shifts[-1][1]} {shifts[-1][2]}) on {len(shifts)} tables")
    if args.report:
        Path(args.report).write_text("port check edge shift\n" + "".join(
            f"{port} {check} {edge} {value:+.4f}\n" for (port, check, edge), value in moved.items()))


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("needs")
parser.add_argument("--output")
parser.add_argument("--report")
correct(parser.parse_args())
