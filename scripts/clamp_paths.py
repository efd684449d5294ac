#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import ROOT, BUILD, WORK, THREADS, TOP_LEVEL, CheckError, level_dir, require, run, top_sdc
from flat_timing import liberty
from rail_fault_sim import CLAMP_PATH_NS, RESET_PATH_NS

CORNERS = ["slow", "fast"]
SLICES = ["0", "1", "2", "3"]
# the two paths that the sign-off's timing does not follow to the clamps
SOURCES = {"reset": "rst_n through the synchronizer's clear",
           "clamp": "core_clk pin through the clamp registers"}
TOLERANCE_PS = 0.05


def clamp_count(netlist):
    with open(netlist) as handle:
        return len(re.findall(r"^\s*\w+\s+\\u_iso[0-3]/g_\w+\[\d+\]\.u_clamp\s", handle.read(), re.M))


def slice_view(corner):
    # the ECO's top is timed with the corrected slice views, release 1.0's with its own
    folder = "rob_slice" if TOP_LEVEL == "rob_top" else "rob_slice_views"
    return require(os.path.join(BUILD, folder, f"rob_slice_{corner}.lib"), f"{corner} timing view of rob_slice")


def main():
    parser = argparse.ArgumentParser(description="Times rst_n and the clamp registers to every clamp output.")
    parser.add_argument("--reset-bound-ns", type=float, default=RESET_PATH_NS)
    parser.add_argument("--clamp-bound-ns", type=float, default=CLAMP_PATH_NS)
    parser.add_argument("--work", default=os.path.join(WORK, "clamp_paths"))
    args = parser.parse_args()
    bounds = {"reset": args.reset_bound_ns * 1000, "clamp": args.clamp_bound_ns * 1000}

    os.makedirs(args.work, exist_ok=True)
    failures = []
    worst = {}
    try:
        netlist = require(os.path.join(level_dir("rob_top"), "final.v"), "final netlist of the top")
        expected = clamp_count(netlist)
        if not expected:
            raise CheckError(f"no clamp cells in {os.path.relpath(netlist, ROOT)}")
        print(f"rob_top: {os.path.relpath(netlist, ROOT)}, {expected} clamps")
        for corner in CORNERS:
            os.environ.update({
                "CLAMP_LIBS": " ".join(liberty(corner) + [slice_view(corner)]),
                "CLAMP_NETLIST": netlist,
                "CLAMP_SDC": top_sdc(),
                "CLAMP_SPEF": require(os.path.join(level_dir("rob_top"), f"final_{corner}.spef"),
                                      f"{corner} SPEF of the top"),
            })
            log = os.path.join(args.work, f"{corner}.log")
            output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                          os.path.join(ROOT, "scripts", "clamp_paths.tcl")], log, 1800)
            if re.search(r"^(Error|\[ERROR)", output, re.M):
                raise CheckError(f"sta reported an error, see {log}")
            match = re.search(r"^clamps (\d+)$", output, re.M)
            if not match or int(match.group(1)) != expected:
                raise CheckError(f"{corner}: sta found {match.group(1) if match else 'no'} clamps, the netlist "
                                 f"{expected}, see {log}")
            missing = re.findall(r"^missing (\S+) (\S+)$", output, re.M)
            if missing:
                failures.append(f"{corner}: {len(missing)} clamp outputs without a closing path, first "
                                f"{missing[0][0]} {missing[0][1]}, see {log}")
            for source, slice_number, pin, arrival, traced in re.findall(
                    r"^worst (\S+) slice (\d) (\S+) arrival_ps (\S+) traced_ps (\S+)$", output, re.M):
                arrival = float(arrival)
                if traced == "none" or abs(float(traced) - arrival) > TOLERANCE_PS:
                    failures.append(f"{corner}: {source} at {pin} arrives at {arrival:.1f} ps, but its path "
                                    f"from the source alone gives {traced}; another source reaches the clamps")
                worst[(corner, source, slice_number)] = (arrival, pin)
            for source in SOURCES:
                absent = [number for number in SLICES if (corner, source, number) not in worst]
                if absent:
                    failures.append(f"{corner}: no {source} path to the clamps of slice {', '.join(absent)}, "
                                    f"see {log}")
    except CheckError as error:
        failures.append(str(error))

    if worst:
        print(f"{'corner':<7} {'source':<6} " + " ".join(f"{'slice ' + number:>9}" for number in SLICES)
              + "  (ns, closing edge at the farthest clamp output)")
        for corner in CORNERS:
            for source in SOURCES:
                cells = [worst.get((corner, source, number)) for number in SLICES]
                print(f"{corner:<7} {source:<6} "
                      + " ".join(f"{cell[0] / 1000:>9.4f}" if cell else f"{'-':>9}" for cell in cells))
    for source, bound in bounds.items():
        found = [value for key, value in worst.items() if key[0] == "slow" and key[1] == source]
        if not found:
            continue
        arrival, pin = max(found)
        print(f"{source}: {SOURCES[source]}, {arrival / 1000:.4f} ns at SS ({pin}) against {bound / 1000:.3f} ns")
        if arrival > bound:
            failures.append(f"{source}: {arrival / 1000:.4f} ns at SS is over the {bound / 1000:.3f} ns that the "
                            "fault simulation and the integration notes use")
        for key, (value, _) in worst.items():
            if key[0] == "fast" and key[1] == source and value > arrival:
                failures.append(f"{source}: slice {key[2]} is slower at FF than the worst at SS")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clamp_paths: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
