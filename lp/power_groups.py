#!/usr/bin/env python3
"""Power of a signed-off layout by group, from sign-off's power and activity folders.

usage: power_groups.py SIGNOFF_RUN_DIR

Reads power/instances.tsv (every instance's internal, switching and leakage power on the workload
at the typical corner) and activity/activity.tcl (toggle rate and duty of every pin). A flop whose
clock pin toggles less than the free-running clock counts as gated. Prints the groups in mW, the
SRAM enables' activity and the busiest registers of 32 bits or more.
"""
import collections
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_region_|sram_clock)")
CORE_CYCLE_TOGGLES = 2.5e8


def read_instances(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            yield fields[0], fields[1], *(float(value) for value in fields[2:])


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ValueError(f"{path}: no activity read")
    return activity


def main():
    run_dir = sys.argv[1]
    instances = list(read_instances(f"{run_dir}/power/instances.tsv"))
    activity = read_activity(f"{run_dir}/activity/activity.tcl")
    free_running = max(activity["core_clk"][0], activity["fab_clk"][0]) * 0.9

    groups = collections.OrderedDict((name, [0, 0.0]) for name in (
        "clock tree cells and wires", "flops clocked every cycle", "flops behind a clock gate",
        "clock gates", "remaining logic and wires", "leakage"))
    srams = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, cell, internal, switching, leakage, power in instances:
        total += power
        groups["leakage"][0] += 1
        groups["leakage"][1] += leakage
        dynamic = internal + switching
        if cell.startswith("RM_IHPSG13"):
            srams[cell][0] += 1
            srams[cell][1] += dynamic
        elif CLOCK_TREE.match(name):
            groups["clock tree cells and wires"][0] += 1
            groups["clock tree cells and wires"][1] += dynamic
        elif cell.startswith("sg13g2_slgcp"):
            groups["clock gates"][0] += 1
            groups["clock gates"][1] += dynamic
        elif cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
            clock = activity.get(f"{name}.CLK")
            if clock is None:
                raise ValueError(f"{name}: no activity on its clock pin")
            gated = clock[0] < free_running and clock[0] < activity["fab_clk"][0] * 0.9
            key = "flops behind a clock gate" if gated else "flops clocked every cycle"
            groups[key][0] += 1
            groups[key][1] += internal
            groups["remaining logic and wires"][1] += switching
            if not gated:
                module = name.split(".")[0]
                if module.startswith("u_port"):
                    module += "." + name.split(".")[1].split("[")[0].split("$")[0]
                flops[module][0] += 1
                flops[module][1] += internal
        else:
            if not re.match(r"^sg13g2_(fill|decap|antenna)", cell):
                groups["remaining logic and wires"][0] += 1
            groups["remaining logic and wires"][1] += dynamic

    print(f"total {total * 1e3:.2f} mW from {len(instances)} instances")
    print(f"{'group (dynamic power, leakage apart)':40s} {'cells':>7s} {'mW':>7s}")
    for group, (count, power) in groups.items():
        print(f"{group:40s} {count:7d} {power * 1e3:7.2f}")
    for cell, (count, power) in sorted(srams.items()):
        print(f"{cell:40s} {count:7d} {power * 1e3:7.2f}")

    print("\nflops clocked every cycle by module (internal power)")
    for module, (count, power) in sorted(flops.items(), key=lambda item: -item[1][1])[:16]:
        print(f"  {module:38s} {count:7d} {power * 1e3:7.2f}")

    print("\nSRAM enables: toggles per core cycle and duty (share of cycles high)")
    for name, cell, *_ in sorted(instances):
        if not cell.startswith("RM_IHPSG13"):
            continue
        fields = []
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            rate, duty = activity[f"{name}.{pin}"]
            fields.append(f"{pin} {rate / CORE_CYCLE_TOGGLES:7.4f} {duty:6.3f}")
        print(f"  {name:30s} {'   '.join(fields)}")

    print("\nbusiest registers of 32 bits or more: mean toggles of D and Q per core cycle and bit")
    buses = collections.defaultdict(list)
    for pin, (rate, duty) in activity.items():
        match = re.match(r"^(.*)\[(\d+)\]\$_[A-Z0-9_]+\.([DQ])$", pin)
        if match:
            buses[match.group(1) + " " + match.group(3)].append(rate)
    wide = [(sum(rates) / len(rates), name, len(rates)) for name, rates in buses.items() if len(rates) >= 32]
    for rate, name, width in sorted(wide, reverse=True)[:15]:
        print(f"  {name:48s} {width:4d} {rate / CORE_CYCLE_TOGGLES:8.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
