#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import ROOT, WORK, CheckError, bench_path, cell_models, icarus
from xcheck import icarus_rtl, netlists


def open_clamps(netlist, work):
    """A copy of the top netlist whose clamp gates pass their input whatever the enable."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(AND2x\w+\s+\S*u_clamp\S*\s*\([^;]*?\.B\()([^)]*)(\))")
    text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
    if count == 0:
        raise CheckError("no clamp gates found to open")
    copy = os.path.join(work, "open_clamps_" + os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"rob_top: {count} clamp gates held open in {os.path.relpath(copy, ROOT)}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Power-cycles VDDR under traffic with the slice outputs unknown.")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of the netlists")
    parser.add_argument("--plant-fault", action="store_true",
                        help="hold every clamp open in a copy of the top netlist; the check must fail")
    args = parser.parse_args()

    work = os.path.join(WORK, "isolation" + ("_rtl" if args.rtl else "") + ("_fault" if args.plant_fault else ""))
    os.makedirs(work, exist_ok=True)
    failures = []
    try:
        files, stage = netlists(args.rtl)
        print(f"rob_top: {stage} " + ", ".join(os.path.relpath(path, ROOT) for path in files))
        if args.plant_fault:
            if args.rtl:
                raise CheckError("the fault is planted in a netlist, not the RTL")
            files = [open_clamps(files[0], work)] + files[1:]
        models = cell_models(work, [] if args.rtl else files)
        if args.rtl:
            files = icarus_rtl(files, models, work)
        output = icarus([bench_path("isolation_tb")], files, models, work, "isolation", defines=["RANDOM_START"],
                        timeout=5400)
        print(output.strip())
        failures += [line for line in output.splitlines() if line.startswith("FAIL")]
        if not re.search(r"^\d+ headers sent, \d+ released, \d+ while the rail was off", output, re.M):
            failures.append("the bench did not report its counts")
        if "ISOLATION PASS" not in output.splitlines():
            failures.append("the bench did not end with ISOLATION PASS")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(failure if failure.startswith("FAIL") else f"FAIL {failure}")
    print("isolation_sim: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
