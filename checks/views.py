# Consistency of the hand-off views in one folder
# Usage: views.py VIEWS_DIR DEF [SLOW_LIB FAST_LIB]. Prints PASS or FAIL per item and exits 1 on any
# failure or on a file that is missing or can't be parsed.
import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
def_file = Path(sys.argv[2])
design = "pyroxene_l2c"
libraries = {
    "slow": Path(sys.argv[3]) if len(sys.argv) > 3 else views / f"{design}_slow.lib",
    "fast": Path(sys.argv[4]) if len(sys.argv) > 4 else views / f"{design}_fast.lib",
}
failures = 0


def check(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def read(path):
    if not path.is_file():
        check(False, f"{path} exists")
        sys.exit(1)
    return path.read_text()


# Ports of the routed netlist
netlist = read(views / f"{design}.v")
module = re.search(r"module\s+" + design + r"\s*\((.*?)\);(.*?)\n\s*(?:wire|sg13g2_|RM_IHPSG13_|assign)", netlist, re.S)
if not module:
    check(False, f"module {design} found in the netlist")
    sys.exit(1)
ports = {}
for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2)):
    for name in re.split(r"\s*,\s*", names.strip()):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
check(len(ports) > 0, f"netlist declares {len(ports)} port bits")

# LEF abstract
lef = read(views / f"{design}.lef")
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", read(def_file))
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", read(def_file))
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
if die and units and size:
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    check(abs(float(size.group(1)) - width) < 0.01 and abs(float(size.group(2)) - height) < 0.01,
          f"LEF size {size.group(1)} x {size.group(2)} um matches the die {width} x {height} um")
else:
    check(False, "LEF size and DEF die area found")

lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
    use = re.search(r"USE\s+(\w+)", body)
    lef_pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER\s+(\w+)", body)))
signal_pins = {name for name, (use, _) in lef_pins.items() if use not in ("POWER", "GROUND")}
check(signal_pins == set(ports), f"LEF has a signal pin for each of the {len(ports)} port bits and no other "
      f"(missing {sorted(set(ports) - signal_pins)[:5]}, extra {sorted(signal_pins - set(ports))[:5]})")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    entry = lef_pins.get(supply)
    check(entry is not None and entry[0] == use and "TopMetal2" in entry[1], f"LEF pin {supply} is {use} on TopMetal2")
check("OBS" in lef, "LEF has obstructions")

# Timing models
voltages = {"slow": 1.08, "fast": 1.32}
clock_to_output = {}
for corner, path in libraries.items():
    text = read(path)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    check(voltage is not None and abs(float(voltage.group(1)) - voltages[corner]) < 1e-6,
          f"{path.name} is characterized at {voltages[corner]} V")
    pins = set(re.findall(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M))
    check(pins == set(ports), f"{path.name} has a pin for each port bit and no other ({len(pins)} pins)")

    # First table entry of each clocked output arc: smallest clock slew and load
    delays = {}
    for pin, body in re.findall(r'^\s*pin\("?([^")]+)"?\)\s*\{(.*?)^\s{4}\}', text, re.M | re.S):
        for arc in re.findall(r"timing_type\s*:\s*rising_edge;(.*?)\n\s*\}", body, re.S):
            first = re.search(r"cell_rise\(\w+\)\s*\{\s*values\(\"([\d.]+)", arc)
            if first:
                delays[pin] = min(delays.get(pin, 1e9), float(first.group(1)))
    check(len(delays) > 0, f"{path.name} gives clock-to-output arcs for {len(delays)} outputs")
    clock_to_output[corner] = delays

# The fast model must be faster on every output. A fast model written beside the slow corner
# carries the slow clock latency and clock-to-output.
common = set(clock_to_output["slow"]) & set(clock_to_output["fast"])
if common:
    ratios = sorted(clock_to_output["fast"][pin] / clock_to_output["slow"][pin] for pin in common)
    worst = max(common, key=lambda pin: clock_to_output["fast"][pin] / clock_to_output["slow"][pin])
    check(ratios[-1] < 0.8, f"fast clock-to-output is at most {ratios[-1]:.2f} of the slow one on {len(common)} outputs "
          f"(worst {worst}: {clock_to_output['fast'][worst]:.3f} against {clock_to_output['slow'][worst]:.3f} ns), below 0.8")
else:
    check(False, "both models time the same outputs")

# Parasitics
totals = {}
for corner in ("slow", "fast"):
    path = views / f"{design}_{corner}.spef"
    if not path.is_file():
        check(False, f"{path} exists")
        continue
    nets = 0
    capacitance = 0.0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
    totals[corner] = (nets, capacitance)
    check(nets > 0, f"{path.name} holds {nets} nets")
if len(totals) == 2:
    check(totals["slow"][0] == totals["fast"][0], "both SPEF files hold the same nets")
    check(totals["fast"][1] < totals["slow"][1], f"fast wire capacitance {totals['fast'][1]:.4g} is below the slow {totals['slow'][1]:.4g}")

# Constraints by mode
periods = {"func": {"core_clk": 8.0, "fab_clk": 10.0}, "shift": {"core_clk": 40.0, "fab_clk": 40.0}}
for mode, clocks in periods.items():
    text = read(views / f"{design}_{mode}.sdc")
    for clock, period in clocks.items():
        found = re.search(r"create_clock -name " + clock + r" -period ([\d.]+)", text)
        check(found is not None and abs(float(found.group(1)) - period) < 1e-6, f"{mode} SDC clocks {clock} at {period} ns")
    check(f"set_case_analysis {1 if mode == 'shift' else 0} [get_ports {{test_mode}}]" in text,
          f"{mode} SDC holds test_mode at {1 if mode == 'shift' else 0}")
    instances = set(re.findall(r"-reference_pin \[get_pins \{(.+?)/CLK\}\]", text))
    missing = [name for name in instances if f" {name.replace('$', chr(92) + '$')}" not in netlist and name not in netlist]
    check(len(instances) > 0 and not missing, f"{mode} SDC's {len(instances)} reference registers are in the netlist")

print(f"views check: {failures} failures")
sys.exit(1 if failures else 0)
