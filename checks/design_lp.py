#!/usr/bin/env python3
"""The low-power level's design file and early-release runs against the ECO revision's.

design_lp.json must equal design_eco.json except that each RTL file is read from the copy that
make lp writes (build/pyroxene_l2c_lp/rtl/), so the bench runs, their arguments and the workload
are the ECO's. The [[extra_bench]] entries of the two sign-off configurations must be equal.

usage: design_lp.py [ECO_JSON LP_JSON ECO_TOML LP_TOML]
"""
import json
import sys
import tomllib

from design_eco import differences

ECO_RTL = "build/pyroxene_l2c_eco/rtl/"
LP_RTL = "build/pyroxene_l2c_lp/rtl/"


def expected(eco):
    lp = json.loads(json.dumps(eco))
    lp["files"] = [LP_RTL + name[len(ECO_RTL):] if name.startswith(ECO_RTL) else name for name in eco["files"]]
    return lp


def main():
    paths = sys.argv[1:5] if len(sys.argv) == 5 else \
        ("design_eco.json", "design_lp.json", "signoff/pyroxene_l2c_eco.toml", "signoff/pyroxene_l2c_lp.toml")
    eco_json, lp_json, eco_toml, lp_toml = paths
    with open(eco_json) as f:
        eco = json.load(f)
    with open(lp_json) as f:
        lp = json.load(f)
    with open(eco_toml, "rb") as f:
        eco_runs = tomllib.load(f).get("extra_bench", [])
    with open(lp_toml, "rb") as f:
        lp_runs = tomllib.load(f).get("extra_bench", [])

    found = differences(expected(eco), lp)
    if not any(name.startswith(ECO_RTL) for name in eco["files"]):
        found.append(f"files: no RTL file of {eco_json} lies under {ECO_RTL}")
    found += differences(eco_runs, lp_runs, "extra_bench")
    for line in found:
        print(f"FAIL {line}")
    if found:
        print(f"FAIL {lp_json} and {lp_toml} do not repeat the ECO revision's runs ({len(found)} differences)")
        return 1
    count = len(eco["bench"]["plusargs"]) + sum(len(entry.get("plusargs", [])) for entry in eco_runs)
    print(f"PASS {lp_json} equals {eco_json} with the low-power RTL copy, and the {count} bench runs "
          f"with their workload are the ECO revision's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
