#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

from scan_shift import ROOT, WORK, THREADS, CheckError, bench_path, require, rtl_dir, run
from xcheck import rtl_files

BENCH = "slice_rate_tb"

# The specification's rates on the slice alone (section Throughput), as headers and cycles. Its appends and
# in-order rows give only 100%.
TARGETS = {
    "four_banks": (2560, 2560),
    "one_peer_blocks": (640, 693),
    "appends": (200, 200),
    "in_order": (300, 300),
}

MODELS = ["kit_cells.v", "fakeregfile_128x64.v"]

# the merge returns a credit two cycles after out_valid, so four is two cycles late
LATE_CREDIT_DELAY = 4


def engine_counts(text):
    try:
        counts = sorted({int(value) for value in text.split(",")})
    except ValueError:
        raise CheckError(f"engine counts {text!r} are not a list of numbers")
    source = require(os.path.join(rtl_dir(), "slice", "rob_slice.sv"), "slice RTL")
    with open(source) as handle:
        has_parameter = re.search(r"parameter\s+int\s+ENGINES\b", handle.read())
    if not has_parameter and counts != [1]:
        raise CheckError("rob_slice has no ENGINES parameter")
    return counts, bool(has_parameter)


def build(engines, has_parameter, work):
    folder = os.path.join(work, f"engines_{engines}")
    files = rtl_files(("common", "slice"))
    files += [require(os.path.join(ROOT, "models", model), f"model {model}") for model in MODELS]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "--top-module", BENCH, "-Mdir", folder,
               "-o", BENCH]
    if has_parameter:
        command.append(f"-GENGINES={engines}")
    command += [bench_path(BENCH)] + files
    run(command, os.path.join(work, f"build_engines_{engines}.log"), 1800)
    return os.path.join(folder, BENCH)


def judge(output, engines):
    failures = [line for line in output.splitlines() if line.startswith("FAIL") or "%Error" in line]
    figures = {}
    for name, headers, cycles in re.findall(r"^RATE (\w+) headers (\d+) cycles (\d+)$", output, re.M):
        figures[name] = (int(headers), int(cycles))
    for name, (target_headers, target_cycles) in TARGETS.items():
        if name not in figures:
            failures.append(f"ENGINES {engines}: no figure for {name}")
            continue
        headers, cycles = figures[name]
        measured = 100.0 * headers / cycles
        target = 100.0 * target_headers / target_cycles
        line = (f"ENGINES {engines} {name}: {headers} in {cycles} cycles ({measured:.2f}%), "
                f"specification {target_headers} in {target_cycles} ({target:.2f}%)")
        if headers != target_headers:
            failures.append(f"{line}, not the specification's header count")
        elif headers * target_cycles < target_headers * cycles:
            failures.append(f"{line}, below the specification")
        else:
            print(line)
    if "RATES PASS" not in output.splitlines():
        failures.append(f"ENGINES {engines}: the bench did not end with RATES PASS")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description="Measures the slice's acceptance rates against the specification.")
    parser.add_argument("--engines", default="1,2,3", help="insertion engine counts to build, comma separated")
    parser.add_argument("--plant-fault", action="store_true",
                        help=f"return every output credit {LATE_CREDIT_DELAY} cycles after out_valid; "
                             "the check must fail")
    args = parser.parse_args()

    work = os.path.join(WORK, "slice_rates")
    os.makedirs(work, exist_ok=True)
    plusargs = [f"+credit_delay={LATE_CREDIT_DELAY}"] if args.plant_fault else []
    failures = []
    results = {}
    try:
        counts, has_parameter = engine_counts(args.engines)
        for engines in counts:
            started = time.time()
            binary = build(engines, has_parameter, work)
            built = time.time()
            log = os.path.join(work, f"run_engines_{engines}{'_fault' if args.plant_fault else ''}.log")
            try:
                output = run([binary] + plusargs, log, 600)
            except CheckError as error:
                failures.append(f"ENGINES {engines}: {error}")
                continue
            print(output.strip())
            print(f"ENGINES {engines}: built in {built - started:.0f} s, ran in {time.time() - built:.0f} s")
            figures, engine_failures = judge(output, engines)
            results[engines] = figures
            failures += engine_failures
    except CheckError as error:
        failures.append(str(error))

    if len({tuple(sorted(figures.items())) for figures in results.values()}) > 1:
        print("note: the engine counts give different figures")

    for failure in failures:
        print(failure if failure.startswith("FAIL") else f"FAIL {failure}")
    print("slice_rates: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
