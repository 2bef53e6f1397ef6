#!/usr/bin/env python3
"""The ECO revision's design file against the frozen one.

design_eco.json must equal design.json except for two rewrites: each RTL file is read from the
patched copy that make eco writes (build/pyroxene_l2c_eco/rtl/), and each bench run carries
+eco=1. Any other difference, a missing or extra key, or a run that is not the frozen file's run
with that argument fails.

usage: design_eco.py [FROZEN_JSON ECO_JSON]
"""
import json
import sys

ECO_RTL = "build/pyroxene_l2c_eco/"
ECO_ARG = " +eco=1"


def expected(frozen):
    eco = json.loads(json.dumps(frozen))
    eco["files"] = [ECO_RTL + name if name.startswith("rtl/") else name for name in frozen["files"]]
    eco["bench"]["plusargs"] = [run + ECO_ARG for run in frozen["bench"]["plusargs"]]
    return eco


def differences(want, have, where="design"):
    if type(want) is not type(have):
        return [f"{where}: {json.dumps(have)[:120]} where {json.dumps(want)[:120]} is expected"]
    if isinstance(want, dict):
        found = []
        for key in sorted(set(want) | set(have)):
            if key not in have:
                found.append(f"{where}.{key}: missing")
            elif key not in want:
                found.append(f"{where}.{key}: not in the frozen design file")
            else:
                found += differences(want[key], have[key], f"{where}.{key}")
        return found
    if isinstance(want, list):
        if len(want) != len(have):
            return [f"{where}: {len(have)} entries where {len(want)} are expected"]
        found = []
        for index, (w, h) in enumerate(zip(want, have)):
            found += differences(w, h, f"{where}[{index}]")
        return found
    return [] if want == have else [f"{where}: {json.dumps(have)} where {json.dumps(want)} is expected"]


def main():
    frozen_path, eco_path = sys.argv[1:3] if len(sys.argv) == 3 else ("design.json", "design_eco.json")
    with open(frozen_path) as f:
        frozen = json.load(f)
    with open(eco_path) as f:
        eco = json.load(f)
    found = differences(expected(frozen), eco)
    for line in found:
        print(f"FAIL {line}")
    if found:
        print(f"FAIL {eco_path} is not {frozen_path} with the ECO's RTL and +eco=1 ({len(found)} differences)")
        return 1
    print(f"PASS {eco_path} equals {frozen_path} with the ECO's RTL copy and +eco=1 on each of "
          f"{len(frozen['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
