#!/usr/bin/env python3
"""Largest setup time and clock-to-output of each port group in a block timing model.

    model_summary.py MODEL.lib [MODEL.lib ...]

Each figure is read at the table point nearest 0.1 ns of slew and 20 fF of load, as the larger of
rise and fall. Arcs with an sdf_cond hold the early clock-to-output times and are left out.
"""
import re
import sys
from pathlib import Path

groups = ["cpu0_*", "cpu1_*", "cpu2_*", "cpu3_*", "mc_*", "ahb_*", "ptw_*", "pte_*"]
slew = 0.1
load = 0.020


def nearest(values, target):
    return min(range(len(values)), key=lambda index: abs(values[index] - target))


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indexes = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indexes))
    return templates


def table_point(kind, template, values):
    axes = [{"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew,
             "total_output_net_capacitance": load}[variable] for variable, _ in template]
    points = [nearest(index, target) for (_, index), target in zip(template, axes)]
    if len(points) == 1:
        return values[points[0]]
    return values[points[0] * len(template[1][1]) + points[1]]


def group_of(port):
    for group in groups:
        if re.fullmatch(group.replace("*", ".*"), port):
            return group
    return None


def summary(path):
    text = path.read_text()
    templates = read_templates(text)
    setup = {}
    output = {}
    for port, body in re.findall(r'\n\s*pin\("([^"]+)"\)\s*\{(.*?)(?=\n\s*pin\(|\n\s*\}\s*\n\s*\}\s*$)', text, re.S):
        group = group_of(port)
        if group is None:
            continue
        for arc in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else "combinational"
            if "sdf_cond" in arc:
                continue
            tables = re.findall(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\((.*?)\);", arc, re.S)
            if kind == "setup_rising":
                target = setup
            elif kind in ("rising_edge", "combinational") and re.search(r'related_pin\s*:\s*"(core_clk|fab_clk)"', arc):
                target = output
            else:
                continue
            for table, template, values in tables:
                if table.startswith("cell") != (target is output):
                    continue
                figure = table_point(table, templates[template], numbers(values))
                target[group] = max(target.get(group, figure), figure)
    return setup, output


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    results = []
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"{path} is missing")
        results.append(summary(path))
    print("group " + " ".join(f"setup:{name} output:{name}" for name in sys.argv[1:]))
    for group in groups:
        cells = []
        for setup, output in results:
            if group not in setup or group not in output:
                sys.exit(f"{group} has no setup or no clock-to-output arc")
            cells.append(f"{setup[group]:.2f} {output[group]:.2f}")
        print(group, " ".join(cells))


if __name__ == "__main__":
    main()
