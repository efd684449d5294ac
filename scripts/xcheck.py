#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import ROOT, WORK, CheckError, bench_path, cell_models, icarus, require, level_dir, rtl_dir, run


def rtl_files(folders=("common", "slice", "top")):
    files = []
    for folder in folders:
        folder_path = os.path.join(rtl_dir(), folder)
        if not os.path.isdir(folder_path):
            raise CheckError(f"no RTL folder {os.path.relpath(folder_path, ROOT)}")
        files += sorted(os.path.join(folder_path, name) for name in os.listdir(folder_path) if name.endswith(".sv"))
    return files


def icarus_rtl(files, models, work):
    log = os.path.join(work, "rtl_compile.log")
    try:
        run(["iverilog", "-g2012", "-o", os.devnull, "-s", "rob_top"] + files + models, log, 900)
        return files
    except CheckError:
        with open(log) as handle:
            rejected = set(re.findall(r"^(\S+\.sv):\d+: error:", handle.read(), re.M))
        if not rejected:
            raise

    # Icarus 13 takes a variable index only in the last dimension of a packed array, so each file that it rejects
    # is elaborated by yosys-slang and written back as Verilog processes. The if statements stay, so an X condition
    # still takes the else branch. A write at an X index makes the whole packed vector X where the RTL would skip
    # the write, and the assertions lose their $error texts.
    converted = []
    for path in files:
        if path in rejected:
            module = os.path.splitext(os.path.basename(path))[0]
            verilog = os.path.join(work, f"{module}.v")
            script = f"read_slang --no-proc --top {module} {path}; bwmuxmap; write_verilog -noattr {verilog}"
            run(["yosys", "-q", "-p", script], os.path.join(work, f"{module}_yosys.log"), 300)
            path = verilog
        converted.append(path)
    return converted


def netlists(use_rtl):
    if use_rtl:
        return rtl_files(), "RTL"
    final_top = os.path.join(level_dir("rob_top"), "final.v")
    final_slice = os.path.join(level_dir("rob_slice"), "final.v")
    if os.path.isfile(final_top) and os.path.isfile(final_slice):
        return [final_top, final_slice], "final"
    return [require(os.path.join(level_dir("rob_top"), "synth.v"), "synthesized top netlist"),
            require(os.path.join(level_dir("rob_slice"), "synth.v"), "synthesized slice netlist")], "synthesized"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of the top with tck parked.")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of the netlists")
    parser.add_argument("--plant-fault", action="store_true",
                        help="leave trst_n high from the start, so the TAP never resets; the check must fail")
    args = parser.parse_args()

    work = os.path.join(WORK, "xcheck" + ("_rtl" if args.rtl else "") + ("_fault" if args.plant_fault else ""))
    os.makedirs(work, exist_ok=True)
    failures = []
    try:
        files, stage = netlists(args.rtl)
        models = cell_models(work, files) if not args.rtl else cell_models(work, [])
        if args.rtl:
            files = icarus_rtl(files, models, work)
        print(f"rob_top: {stage} " + ", ".join(os.path.relpath(path, ROOT) for path in files))
        plusargs = ["+skip_trst"] if args.plant_fault else []
        output = icarus([bench_path("xcheck_tb")], files, models, work, "xcheck", plusargs=plusargs)
        print(output.strip())
        failures += [line for line in output.splitlines() if line.startswith("FAIL")]
        if not re.search(r"^\d+ core_clk cycles watched after reset$", output, re.M):
            failures.append("the bench did not report its watch")
        if "XCHECK PASS" not in output.splitlines():
            failures.append("the bench did not end with XCHECK PASS")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}" if not failure.startswith("FAIL") else failure)
    print("xcheck: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
