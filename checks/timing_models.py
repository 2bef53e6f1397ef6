#!/usr/bin/env python3
# Block timing models against flat timing of the routed netlist
import argparse
import fnmatch
import itertools
import math
import re
import sys
import tomllib
from pathlib import Path

design = "pyroxene_l2c"
corners = ("slow", "fast")

# Clock of each budget group in constraints/ports.sdc
budget_clocks = {"cpu*": "core_clk", "mc_*": "core_clk", "ahb_*": "fab_clk", "pt*": "fab_clk"}

# Resets have no clocked budget. They are timed as plain recovery paths on their own clock.
reset_clocks = {"core_rst_n": "core_clk", "fab_rst_n": "fab_clk"}

# Clocks, test controls and scan ports are not part of the functional comparison.
skipped = re.compile(r"^(core_clk|fab_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

# Tolerance
# A model may read a port's slack at most 0.030 ns better than flat timing, a third of the block's worst
# hold slack (0.093 ns), and at most 0.050 ns worse, a third of its worst setup slack (0.165 ns).
optimistic_limit = 0.030
pessimistic_limit = 0.050
shown = 5


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ports(netlist):
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    text = netlist.read_text()
    module = re.search(r"module\s+" + design + r"\s*\((.*?)\);(.*?)\n\s*(?:wire|sg13g2_|RM_IHPSG13_|assign)", text, re.S)
    if not module:
        fail(f"no module {design} in {netlist}")
    ports = {}
    buses = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2)):
        for name in re.split(r"\s*,\s*", names.strip()):
            buses[name] = (direction, width)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, buses


def read_budgets(limits):
    if not limits.is_file():
        fail(f"{limits} is missing")
    budgets = []
    for entry in tomllib.loads(limits.read_text()).get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", []) or "input_ns" not in entry:
            continue
        if entry["name"] not in budget_clocks:
            fail(f"port group {entry['name']} in {limits} has no clock in checks/timing_models.py")
        budgets.append((entry["name"], budget_clocks[entry["name"]], entry["input_ns"], entry["output_ns"]))
    if len(budgets) != len(budget_clocks):
        fail(f"{limits} gives {len(budgets)} functional port budgets where {len(budget_clocks)} are expected")
    return budgets


def read_reference_pins(sdc):
    if not sdc.is_file():
        fail(f"{sdc} is missing")
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", sdc.read_text()):
        if pins.setdefault(clock, pin) != pin:
            fail(f"{sdc} refers {clock} to both {pins[clock]} and {pin}")
    if set(pins) != {"core_clk", "fab_clk"}:
        fail(f"{sdc} names reference pins for {sorted(pins)} only")
    return pins


def flat_name(port):
    return re.sub(r"\W", "_", port.replace("]", ""))


def tcl_word(text):
    return "{" + text + "}"


# Top and boundary
# Each block input gets a launch flop and a buffer of the budget's driver, and each block output a
# capture flop and a top port that carries the budget's load. Every launch flop takes its data from a
# top port of its own. Launch flops that shared one data net carried one signal, and the timer then
# took the gates where two inputs meet (the ECC trees) as switching together, which made flat hold at
# cpu2_req_wdata[56] read 0.43 ns worse than it is.
def write_top(args):
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports, buses = read_ports(views / f"{design}.v")
    budgets = read_budgets(Path(args.limits))
    references = read_reference_pins(views / f"{design}_func.sdc")

    boundary = []
    for port, direction in ports.items():
        if skipped.match(port):
            continue
        base = port.split("[")[0]
        if base in reset_clocks:
            boundary.append((port, direction, reset_clocks[base], [0.0, 0.0], "reset"))
            continue
        group = next((entry for entry in budgets if fnmatch.fnmatchcase(base, entry[0])), None)
        if group is None or direction == "inout":
            fail(f"port {port} ({direction}) has no budget")
        boundary.append((port, direction, group[1], group[2] if direction == "input" else group[3], "data"))

    cells = []
    nets = {}
    for port, direction, clock, _, _ in boundary:
        name = flat_name(port)
        if direction == "input":
            cells.append(f"  sg13g2_dfrbpq_1 launch_{name} (.CLK({clock}), .D(data_{name}), .RESET_B(1'b1), .Q(launch_q_{name}));")
            cells.append(f"  sg13g2_buf_4 drive_{name} (.A(launch_q_{name}), .X(in_{name}));")
            nets[port] = f"in_{name}"
        else:
            cells.append(f"  sg13g2_dfrbpq_1 capture_{name} (.CLK({clock}), .D({port}), .RESET_B(1'b1), .Q());")

    # Block outputs, clocks, test controls and scan ports are ports of the top under the same names.
    top_ports = [base for base, (direction, _) in buses.items() if direction == "output"]
    top_ports += ["core_clk", "fab_clk", "test_mode", "scan_en", "scan_in"]
    launch_data = [f"data_{net[3:]}" for net in nets.values()]
    lines = [f"module {design}_top ({', '.join(top_ports + launch_data)});"]
    lines.append(f"  input {', '.join(launch_data)};")
    for base in top_ports:
        direction, width = buses[base]
        lines.append(f"  {direction} {width + ' ' if width else ''}{base};")
    lines += [f"  wire {net}, launch_q_{net[3:]};" for net in nets.values()]
    lines += cells
    connections = []
    for base, (direction, width) in buses.items():
        if base in top_ports or direction == "output":
            connections.append(f"    .{base}({base})")
        elif width:
            high, low = map(int, width[1:-1].split(":"))
            step = -1 if high >= low else 1
            bits = [nets[f"{base}[{bit}]"] for bit in range(high, low + step, step)]
            connections.append(f"    .{base}({{{', '.join(bits)}}})")
        else:
            connections.append(f"    .{base}({nets[base]})")
    lines.append(f"  {design} u_l2c (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    (out / "top.v").write_text("\n".join(lines) + "\n")

    # Top wires
    # Every top net that meets the block gets a wire of negligible resistance and no capacitance. Only
    # then are the block's port wires joined to the drivers and loads outside it, and timed with their
    # resistance in the netlist run.
    spef = ["*SPEF \"ieee 1481-1999\"", f"*DESIGN \"{design}_top\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"",
            "*VERSION \"\"", "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for port, direction, clock, _, _ in boundary:
        name = flat_name(port)
        if direction == "input":
            pins = [(f"drive_{name}:X", "O"), (f"u_l2c:{port}", "I")]
            spef += [f"*D_NET in_{name} 0", "*CONN", f"*I {pins[0][0]} O", f"*I {pins[1][0]} I"]
        else:
            pins = [(f"u_l2c:{port}", "O"), (f"capture_{name}:D", "I"), (port, "O")]
            spef += [f"*D_NET {port} 0", "*CONN", f"*P {port} O", f"*I u_l2c:{port} O", f"*I capture_{name}:D I"]
        spef += ["*CAP", "*RES"]
        spef += [f"{index} {pins[0][0]} {pin} 0.001" for index, (pin, _) in enumerate(pins[1:], 1)]
        spef += ["*END", ""]
    for clock in ("core_clk", "fab_clk"):
        sinks = [f"u_l2c:{clock}"]
        sinks += [f"{'launch' if direction == 'input' else 'capture'}_{flat_name(port)}:CLK"
                  for port, direction, port_clock, _, _ in boundary if port_clock == clock]
        spef += [f"*D_NET {clock} 0", "*CONN", f"*P {clock} I"] + [f"*I {sink} I" for sink in sinks]
        spef += ["*CAP", "*RES"] + [f"{index} {clock} {sink} 0.001" for index, sink in enumerate(sinks, 1)]
        spef += ["*END", ""]
    (out / "top.spef").write_text("\n".join(spef))

    with open(out / "boundary.tcl", "w") as tcl:
        tcl.write(f"set reference_pins [dict create core_clk {tcl_word(references['core_clk'])} fab_clk {tcl_word(references['fab_clk'])}]\n")
        tcl.write("set boundary {\n")
        for port, direction, clock, (early, late), kind in boundary:
            tcl.write(f"  {{{tcl_word(port)} {flat_name(port)} {direction} {clock} {early} {late} {kind}}}\n")
        tcl.write("}\n")
    print(f"top: {len(boundary)} ports with a budget, written to {out}")


# Comparison
def read_report(path, expected):
    if not path.is_file():
        fail(f"report {path} is missing")
    slacks = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end":
            ended = int(fields[1])
            continue
        if len(fields) != 3 or fields[0] in slacks:
            fail(f"{path}:{number}: line not understood: {line!r}")
        try:
            slacks[fields[0]] = tuple(math.inf if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line!r}")
    if ended is None or ended != len(slacks):
        fail(f"report {path} is cut short ({len(slacks)} ports, end marker {ended})")
    missing = sorted(set(expected) - set(slacks), key=natural)
    extra = sorted(set(slacks) - set(expected), key=natural)
    if missing or extra:
        fail(f"report {path} lacks {len(missing)} ports {missing[:4]} and has {len(extra)} unexpected {extra[:4]}")
    return slacks


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(args):
    out = Path(args.out)
    boundary = out / "boundary.tcl"
    if not boundary.is_file():
        fail(f"{boundary} is missing")
    directions = dict(re.findall(r"^  \{\{([^}]+)\} \S+ (input|output) ", boundary.read_text(), re.M))
    expected = list(directions)
    if not expected:
        fail(f"no ports in {boundary}")

    failures = 0
    summary = []
    table = []
    for corner in corners:
        netlist = read_report(out / f"netlist_{corner}.txt", expected)
        model = read_report(out / f"model_{corner}.txt", expected)
        for (check, index), direction in itertools.product((("setup", 0), ("hold", 1)), ("input", "output")):
            outside = []
            differences = []
            for port in (port for port in expected if directions[port] == direction):
                flat, modeled = netlist[port][index], model[port][index]
                if math.isinf(flat) and math.isinf(modeled):
                    table.append(f"{corner} {check} {port} INF INF")
                    continue
                if math.isinf(flat) or math.isinf(modeled):
                    outside.append((math.inf, f"{port}: timed in one run only (model {modeled}, netlist {flat})"))
                    table.append(f"{corner} {check} {port} {modeled} {flat}")
                    continue
                difference = modeled - flat
                differences.append((difference, port))
                table.append(f"{corner} {check} {port} {modeled:+.4f} {flat:+.4f} {difference:+.4f}")
                if difference > optimistic_limit or difference < -pessimistic_limit:
                    outside.append((abs(difference), f"{port}: model slack {modeled:+.3f} ns, netlist {flat:+.3f} ns, "
                                                      f"difference {difference:+.3f} ns"))
            for _, message in sorted(outside, key=lambda item: -item[0])[:shown]:
                print(f"FAIL {corner} {check} {message}")
            if len(outside) > shown:
                print(f"FAIL {corner} {check}: {len(outside) - shown} more {direction}s out of tolerance")
            failures += len(outside)
            if not differences:
                print(f"FAIL {corner} {check} {direction}s: no port is timed in both runs")
                failures += 1
                continue
            optimistic = max(differences)
            pessimistic = min(differences)
            verdict = "FAIL" if outside else "PASS"
            print(f"{verdict} {corner} {check} {direction}s worst difference {optimistic[0]:+.3f} ns at {optimistic[1]} "
                  f"and {pessimistic[0]:+.3f} ns at {pessimistic[1]} ({len(differences)} ports timed, "
                  f"{len(outside)} out of tolerance)")
            summary.append(f"{corner} {check} {direction}s {optimistic[0]:+.4f} {optimistic[1]} {pessimistic[0]:+.4f} "
                           f"{pessimistic[1]} {len(differences)} {len(outside)}")

    (out / "differences.txt").write_text("corner check port model netlist difference\n" + "\n".join(table) + "\n")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    limits = f"model slack at most {optimistic_limit:.3f} ns above flat timing and {pessimistic_limit:.3f} ns below"
    if failures:
        print(f"FAIL timing models: {failures} port checks out of tolerance ({limits})")
        sys.exit(1)
    print(f"PASS timing models: every port at both corners within tolerance ({limits})")


def read_periods(sdc):
    if not sdc.is_file():
        fail(f"{sdc} is missing")
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\w+) -period (\S+) ", sdc.read_text(), re.M):
        periods[name] = float(period)
    if set(periods) != {"core_clk", "fab_clk"}:
        fail(f"{sdc} defines the clocks {sorted(periods)}, where core_clk and fab_clk are expected")
    return periods


def period(args):
    # Each model's minimum period of each clock, at most the clock's period in the functional mode
    periods = read_periods(Path(args.sdc))
    failures = 0
    for model in map(Path, args.models):
        if not model.is_file():
            fail(f"{model} is missing")
        text = model.read_text()
        for clock, limit in sorted(periods.items()):
            pin = re.search(r'\bpin\("' + clock + r'"\)\s*\{(.*?)(?=\n\s*pin\(|\Z)', text, re.S)
            if not pin:
                print(f"FAIL {model.name}: no pin {clock}")
                failures += 1
                continue
            found = re.search(r"timing_type\s*:\s*minimum_period\s*;.*?rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\(\s*\"([^\"]+)\"\s*\)"
                              r".*?fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\(\s*\"([^\"]+)\"\s*\)", pin.group(1), re.S)
            if not found:
                print(f"FAIL {model.name}: {clock} has no minimum period")
                failures += 1
                continue
            least = max(float(found.group(1)), float(found.group(2)))
            verdict = "PASS" if least <= limit else "FAIL"
            print(f"{verdict} {model.name}: {clock} minimum period {least:.3f} ns, at most the clock's {limit:.1f} ns")
            failures += verdict == "FAIL"
    if failures:
        print(f"FAIL timing models: {failures} minimum periods over their clock or missing")
        sys.exit(1)
    print("PASS timing models: every clock's minimum period within its clock")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
top = commands.add_parser("top")
top.add_argument("views")
top.add_argument("limits")
top.add_argument("out")
result = commands.add_parser("compare")
result.add_argument("out")
least = commands.add_parser("period")
least.add_argument("sdc")
least.add_argument("models", nargs="+")
args = parser.parse_args()
{"top": write_top, "compare": compare, "period": period}[args.command](args)
