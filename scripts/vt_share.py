#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import ROOT, WORK, SLICES, CheckError, flat_netlist, read_flat

LIMIT_PCT = 28.0
STAGES = ["synthesized", "placed", "final"]


def count(netlist, module):
    instances, _ = read_flat(netlist, module)
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, _, _ in instances:
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            counts[match.group(2)] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells counted")
    return 100.0 * counts["SL"] / total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the whole unit.")
    parser.add_argument("--require", choices=STAGES, default="final",
                        help="the least advanced netlist accepted (default final)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="count this flat netlist for the level instead of the build's own")
    args = parser.parse_args()
    given = dict(item.split("=", 1) for item in args.netlist)

    work = os.path.join(WORK, "vt_share")
    failures = []
    rows = []
    try:
        levels = {}
        for level in ("rob_slice", "rob_top"):
            if level in given:
                netlist, stage = given[level], "given"
            else:
                netlist, stage = flat_netlist(level, os.path.join(work, level), allow_synth=True)
            print(f"{level}: {stage} netlist {os.path.relpath(netlist, ROOT)}")
            if stage != "given" and STAGES.index(stage) < STAGES.index(args.require):
                raise CheckError(f"{level} has only a {stage} netlist, and {args.require} is required")
            levels[level] = count(netlist, level)
            rows.append((level, stage, levels[level]))
        whole = {vt: SLICES * levels["rob_slice"][vt] + levels["rob_top"][vt] for vt in ("R", "L", "SL")}
        rows.append(("unit", f"{SLICES} x slice + top", whole))
    except CheckError as error:
        failures.append(str(error))

    if rows:
        print(f"{'level':<10} {'netlist':<18} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
        for level, stage, counts in rows:
            percent = share(counts)
            print(f"{level:<10} {stage:<18} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {percent:>7.1f}")
            if percent > args.limit:
                failures.append(f"{level}: SLVT {percent:.1f}% of cells, above {args.limit:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("vt_share: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
