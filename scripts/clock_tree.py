#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import ROOT, BUILD, WORK, PLATFORM, THREADS, MACROS, CheckError, run, top_sdc
from flat_timing import CORNERS, final_netlist, spef, liberty, unannotated_drivers, spef_mismatches

LEVELS = ["rob_slice", "rob_top", "flat"]


def setup(views, level, corner, overrides):
    slice_netlist = final_netlist(views, "rob_slice")
    top_netlist = final_netlist(views, "rob_top") if level != "rob_slice" else ""
    libraries = liberty(corner)
    if level == "rob_top":
        view = os.path.join(views, "rob_slice", f"rob_slice_{corner}.lib")
        if not os.path.isfile(view):
            raise CheckError(f"no {corner} timing view of rob_slice ({view})")
        libraries.append(view)
    netlists = {"rob_slice": [slice_netlist], "rob_top": [top_netlist], "flat": [slice_netlist, top_netlist]}[level]
    return {
        "CLOCK_LEVEL": level, "CLOCK_CORNER": corner,
        "CLOCK_LIBS": " ".join(libraries),
        "CLOCK_NETLISTS": " ".join(netlists),
        "CLOCK_DESIGN": "rob_slice" if level == "rob_slice" else "rob_top",
        "CLOCK_SLICE_SPEF": (overrides.get("rob_slice") or spef(views, "rob_slice", corner))
        if level != "rob_top" else "",
        "CLOCK_TOP_SPEF": (overrides.get("rob_top") or spef(views, "rob_top", corner)) if level != "rob_slice" else "",
        "CLOCK_SDC": os.path.join(ROOT, "flow", "constraints", "rob_slice.sdc") if level == "rob_slice" else top_sdc(),
    }


def main():
    parser = argparse.ArgumentParser(description="Reports clock insertion delay and skew of each level alone and flat.")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this SPEF for a level at every corner instead of the extracted one")
    parser.add_argument("--views", default=BUILD,
                        help="folder holding LEVEL/final.v, LEVEL/final_CORNER.spef and the slice's timing views")
    parser.add_argument("--work", default=os.path.join(WORK, "clock_tree"))
    args = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in args.spef)

    work = args.work
    os.makedirs(work, exist_ok=True)
    failures = []
    rows = []
    skews = []
    for level in args.levels.split(","):
        for corner in args.corners.split(","):
            try:
                os.environ.update(setup(args.views, level, corner, overrides))
                log = os.path.join(work, f"{level}_{corner}.log")
                output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                              os.path.join(ROOT, "scripts", "clock_tree.tcl")], log, 3600)
                if re.search(r"^(Error|\[ERROR)", output, re.M):
                    raise CheckError(f"sta reported an error, see {log}")
                unannotated = unannotated_drivers(output)
                if unannotated is None or unannotated:
                    failures.append(f"{level} {corner}: {unannotated} loaded drivers without parasitics, "
                                    f"see {log}; its figures below are not sign-off figures")
                mismatches = spef_mismatches(output)
                if mismatches:
                    failures.append(f"{level} {corner}: {mismatches} SPEF lines name no object of the netlists, "
                                    f"see {log}")
                found = re.findall(r"^insertion (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$", output, re.M)
                if not any(clock == "core_clk" for clock, *_ in found):
                    raise CheckError(f"{level} {corner}: no core_clk sink was timed, see {log}")
                rows += [(level, *row) for row in found]
                for check in ("setup", "hold"):
                    for clock, value in re.findall(r"^Clock (\S+)\n(?:.*\n)*?\s*(-?[\d.]+) " + check + " skew$",
                                                   output, re.M):
                        skews.append((level, corner, clock, check, float(value)))
                if not skews or skews[-1][0] != level:
                    raise CheckError(f"{level} {corner}: no skew in the report, see {log}")
            except CheckError as error:
                failures.append(str(error))

    if rows:
        print(f"{'level':<10} {'clock':<9} {'sinks':<9} {'corner':<6} {'count':>6} {'min':>8} {'max':>8}  (ps)")
        for level, clock, group, corner, count, low, high in rows:
            print(f"{level:<10} {clock:<9} {group:<9} {corner:<6} {int(count):>6} {float(low):>8.1f} {float(high):>8.1f}")
    if skews:
        print(f"{'level':<10} {'corner':<6} {'clock':<9} {'check':<6} {'skew':>8}  (ps, worst timed pair)")
        for level, corner, clock, check, value in skews:
            print(f"{level:<10} {corner:<6} {clock:<9} {check:<6} {value:>8.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock_tree: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
