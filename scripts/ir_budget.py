#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from scan_shift import ROOT, level_folder, signoff_dir

SUPPLY_MV = 700.0
LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
PEAK_WORKLOAD = "test=workload"
SLICE_INSTANCE = re.compile(r"u_slice\d+(/|$)")

# rail, its net at the top, its net inside the slice
# The slices sit on VDDR with their own supply pin named VDD, so their drop adds to VDDR and not to the top's VDD.
RAILS = [
    ("VDD", "VDD", None),
    ("VDDR", "VDDR", "VDD"),
    ("VSS", "VSS", "VSS"),
]
NETS = {
    "rob_top": {"VDD", "VDDR", "VSS"},
    "rob_slice": {"VDD", "VSS"},
}

DROP_TEXT = re.compile(r"(?P<pct>[0-9.]+(?:e[-+]?\d+)?) % \(at most [0-9.]+\), "
                       r"(?P<mv>[0-9.]+(?:e[-+]?\d+)?) mV at (?P<where>\S+) \([-0-9.]+, [-0-9.]+\)$")
POWER_TEXT = re.compile(r"(?P<mw>[0-9.]+(?:e[-+]?\d+)?) mW on the run (?P<run>.+), "
                        r"mode (?P<mode>\S+), corner (?P<corner>\S+)$")


class CheckError(Exception):
    pass


def read_level(level, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"{level}: no sign-off report {os.path.relpath(path, ROOT)}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    if report.get("name") != level_folder(level):
        raise CheckError(f"{level}: {path} is the report of {report.get('name')!r}, not of {level_folder(level)}")

    checks = report.get("checks", {})
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status not in ("pass", "fail"):
            raise CheckError(f"{level}: the {check} check in {path} has no figures (status {status})")

    power = None
    for item in checks["power"].get("items", []):
        if item.get("name") != "total":
            continue
        match = POWER_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: power total in {path} is not understood: {item.get('text')!r}")
        power = match.groupdict()
    if power is None:
        raise CheckError(f"{level}: {path} gives no total power")
    if power["run"] != PEAK_WORKLOAD:
        raise CheckError(f"{level}: power comes from the run {power['run']}, not from {PEAK_WORKLOAD}")

    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        match = DROP_TEXT.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise CheckError(f"{level}: ir item {name!r} in {path} is not understood: {item.get('text')!r}")
        net = name[len("drop/"):]
        if net not in NETS[level]:
            raise CheckError(f"{level}: {path} has a drop on {net}, which no rail here accounts for")
        drops[net] = {"pct": float(match["pct"]), "mv": float(match["mv"]), "where": match["where"]}
    missing = sorted(NETS[level] - drops.keys())
    if missing:
        raise CheckError(f"{level}: no drop on {', '.join(missing)} in {path}")
    return power, drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels added per rail, at 1.25 times the "
                                                 "sign-off workload's power.")
    parser.add_argument("--slice", default=signoff_dir("rob_slice"), help="sign-off output folder of rob_slice")
    parser.add_argument("--top", default=signoff_dir("rob_top"),
                        help="sign-off output folder of the top")
    args = parser.parse_args()

    failures = []
    levels = {}
    for level, folder in (("rob_top", args.top), ("rob_slice", args.slice)):
        try:
            levels[level] = read_level(level, folder)
        except (CheckError, OSError) as error:
            failures.append(str(error))

    if len(levels) == 2:
        for level, (power, _) in levels.items():
            print(f"{level}: {power['mw']} mW on {power['run']}, mode {power['mode']}, corner {power['corner']}")

        # a top VDD drop worst inside a slice would put the slices on VDD, and the rail table would not hold
        where = levels["rob_top"][1]["VDD"]["where"]
        if SLICE_INSTANCE.match(where):
            failures.append(f"rob_top: the worst VDD drop is at {where}, inside a slice")

        print(f"{'rail':<6} {'top':>9} {'slice':>9} {'sum':>9} {'x1.25':>9} {'x1.25':>8} {'limit':>7}")
        print(f"{'':<6} {'(mV)':>9} {'(mV)':>9} {'(mV)':>9} {'(mV)':>9} {'(%)':>8} {'(%)':>7}")
        for rail, top_net, slice_net in RAILS:
            top_mv = levels["rob_top"][1][top_net]["mv"]
            slice_mv = levels["rob_slice"][1][slice_net]["mv"] if slice_net else 0.0
            total_mv = top_mv + slice_mv
            scaled_mv = POWER_FACTOR * total_mv
            scaled_pct = 100.0 * scaled_mv / SUPPLY_MV
            slice_text = f"{slice_mv:>9.3f}" if slice_net else f"{'-':>9}"
            print(f"{rail:<6} {top_mv:>9.3f} {slice_text} {total_mv:>9.3f} {scaled_mv:>9.3f} {scaled_pct:>8.3f} "
                  f"{LIMIT_PCT:>7.1f}")
            if scaled_pct > LIMIT_PCT:
                failures.append(f"{rail}: {scaled_pct:.3f}% of {SUPPLY_MV / 1000:.1f} V at {POWER_FACTOR} x power, "
                                f"above {LIMIT_PCT}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print("ir_budget: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
