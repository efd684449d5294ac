#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from scan_shift import (ROOT, BUILD, WORK, PLATFORM, THREADS, KIT_LIBRARIES, FLAVOURS, MACROS, CheckError, run,
                        flat_netlist, level_folder, top_sdc)

MODES = ["func", "slices_off", "scan_shift", "mbist"]
CORNERS = {"slow": "SS", "fast": "FF"}
LEVELS = ["rob_slice", "rob_top"]


def final_netlist(views, level):
    path = os.path.join(views, level_folder(level), "final.v")
    if not os.path.isfile(path):
        raise CheckError(f"no final netlist of {level} ({path})")
    return path


def spef(views, level, corner):
    path = os.path.join(views, level_folder(level), f"final_{corner}.spef")
    if not os.path.isfile(path):
        raise CheckError(f"no {corner} SPEF of {level} ({path})")
    return path


def unannotated_drivers(output):
    match = re.search(r"^unannotated loaded drivers (\d+)$", output, re.M)
    return None if not match else int(match.group(1))


# a SPEF line that names no object of the netlist means the two views differ
def spef_mismatches(output):
    return len(re.findall(r"^Warning \d+: \S+\.spef line \d+,", output, re.M))


def liberty(corner):
    files = []
    for library in KIT_LIBRARIES:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  f"asap7sc7p5t_{library}_{flavour}_{CORNERS[corner]}_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {corner} Liberty for {library} {flavour}")
            files.append(found[0])
    # the macros have a typical view only, used at every corner
    files += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    return files


def main():
    parser = argparse.ArgumentParser(description="Times both levels flat in sta, every mode at the slow and fast corners.")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--margin-ps", type=float, default=0.0,
                        help="fail below this slack instead of below zero")
    parser.add_argument("--trial", action="store_true",
                        help="time the placed or synthesized netlists without parasitics (no sign-off figure)")
    parser.add_argument("--views", default=BUILD,
                        help="folder holding LEVEL/final.v and LEVEL/final_CORNER.spef of both levels")
    parser.add_argument("--work", default=os.path.join(WORK, "flat_timing"))
    args = parser.parse_args()

    work = args.work
    os.makedirs(work, exist_ok=True)
    failures = []
    results = []
    boundary = []
    try:
        if args.trial:
            netlists = {level: flat_netlist(level, os.path.join(work, level), allow_synth=True)[0] for level in LEVELS}
        else:
            netlists = {level: final_netlist(args.views, level) for level in LEVELS}
        constraints = top_sdc()
        print(f"rob_top: {os.path.relpath(netlists['rob_top'], ROOT)} with "
              + " ".join(os.path.relpath(path, ROOT) for path in constraints.split()))
        for corner in args.corners.split(","):
            parasitics = {level: "" if args.trial else spef(args.views, level, corner) for level in LEVELS}
            for mode in args.modes.split(","):
                environment = {
                    "FLAT_MODE": mode, "FLAT_CORNER": corner,
                    "FLAT_LIBS": " ".join(liberty(corner)),
                    "FLAT_SLICE_NETLIST": netlists["rob_slice"], "FLAT_TOP_NETLIST": netlists["rob_top"],
                    "FLAT_SLICE_SPEF": parasitics["rob_slice"], "FLAT_TOP_SPEF": parasitics["rob_top"],
                    "FLAT_SDC": constraints,
                }
                # Port budgets count from the top's own reference registers, as in its own session. A
                # trial has no slice view and keeps the flat mean.
                environment["FLAT_REFERENCE"] = ""
                if args.trial:
                    os.environ.update(environment)
                    references = []
                else:
                    view = os.path.join(args.views, "rob_slice", f"rob_slice_{corner}.lib")
                    if not os.path.isfile(view):
                        raise CheckError(f"no {corner} timing view of rob_slice ({view})")
                    os.environ.update(environment, FLAT_LIBS=" ".join(liberty(corner) + [view]))
                    log = os.path.join(work, f"reference_{mode}_{corner}.log")
                    output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                                  os.path.join(ROOT, "scripts", "port_reference.tcl")], log, 1800)
                    if re.search(r"^(Error|\[ERROR)", output, re.M):
                        raise CheckError(f"sta reported an error, see {log}")
                    references = re.findall(r"^reference (\S+) (\S+) mean_ps (\S+)$", output, re.M)
                    if len(references) != 3:
                        raise CheckError(f"no reference register for every clock in {log}")
                for clock, pin, mean in references:
                    print(f"{mode} {corner}: {clock} budgets count from {pin} (top's mean {float(mean):.1f} ps)")
                environment["FLAT_REFERENCE"] = " ".join(f"{clock} {pin}" for clock, pin, _ in references)
                os.environ.update(environment)
                log = os.path.join(work, f"{mode}_{corner}.log")
                output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                              os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                             log, 3600)
                match = re.search(r"^flat (\S+) (\S+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+) "
                                  r"hold_tns_ps (\S+)$", output, re.M)
                if not match:
                    raise CheckError(f"no slack line in {log}")
                if re.search(r"^(Error|\[ERROR)", output, re.M):
                    raise CheckError(f"sta reported an error, see {log}")
                unannotated = unannotated_drivers(output)
                if not args.trial and (unannotated is None or unannotated):
                    failures.append(f"{mode} {corner}: {unannotated} loaded drivers without parasitics, "
                                    f"see {log}; its figures below are not sign-off figures")
                mismatches = spef_mismatches(output)
                if mismatches:
                    failures.append(f"{mode} {corner}: {mismatches} SPEF lines name no object of the netlists, "
                                    f"see {log}")
                figures = [float(value) for value in match.groups()[2:]]
                results.append((mode, corner, *figures, unannotated))
                for side, setup, hold in re.findall(r"^boundary (\S+) setup_ps (\S+) hold_ps (\S+)$", output, re.M):
                    boundary.append((mode, corner, side.replace("_", " "), float(setup), float(hold)))
                if figures[0] < args.margin_ps:
                    failures.append(f"{mode} {corner}: setup slack {figures[0]:.1f} ps")
                if figures[2] < args.margin_ps:
                    failures.append(f"{mode} {corner}: hold slack {figures[2]:.1f} ps")
    except CheckError as error:
        failures.append(str(error))

    if results:
        print(f"{'mode':<12} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} "
              f"{'unannotated':>12}  (ps)")
        for mode, corner, setup, setup_total, hold, hold_total, unannotated in results:
            print(f"{mode:<12} {corner:<6} {setup:>10.1f} {setup_total:>11.1f} {hold:>10.1f} {hold_total:>10.1f} "
                  f"{str(unannotated):>12}")
    if boundary:
        print(f"{'mode':<12} {'corner':<6} {'across':<14} {'setup WNS':>10} {'hold WNS':>10}  "
              f"(ps, paths through slice pins)")
        for mode, corner, side, setup, hold in boundary:
            # no timed path across (slice outputs clamped) reads as a slack of 1e30
            setup, hold = ("none" if value > 1e29 else f"{value:.1f}" for value in (setup, hold))
            print(f"{mode:<12} {corner:<6} {side + ' slices':<14} {setup:>10} {hold:>10}")
    if args.trial:
        print("note: a trial without parasitics or a top clock tree gives no sign-off figure")
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat_timing: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
