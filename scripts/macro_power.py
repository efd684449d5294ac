#!/usr/bin/env python3
import argparse
import os
import sys
import tomllib

from scan_shift import ROOT, level_folder, signoff_dir

# the specification's estimates in mW, typical-only Liberty, so every figure here is an estimate
ESTIMATES = {
    "rob_slice": {"fakeregfile_128x64": 1.2},
    "rob_top": {"fakeram7_2048x39": 2.5, "fakeregfile_32x46": 0.5},
}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


def added_mw(level):
    path = os.path.join(ROOT, "signoff", f"{level_folder(level)}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("power", {}).get("macro_mw", {})


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no power report {os.path.relpath(path, ROOT)}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[5]) * 1e3))
        except ValueError:
            raise CheckError(f"{path} line {number} is not understood: {line[:100]}")
    return rows


def check_level(level, report):
    failures = []
    added = added_mw(level)
    rows = read_report(report)
    print(f"{level}: {os.path.relpath(report, ROOT)}")
    print(f"  {'instance':<44} {'macro':<20} {'Liberty':>8} {'added':>7} {'counted':>8} {'estimate':>9}  (mW)")
    for master, estimate in ESTIMATES[level].items():
        copies = [(name, milliwatts) for name, cell, milliwatts in rows if cell == master]
        if not copies:
            failures.append(f"{level}: no {master} in the power report")
            continue
        extra = float(added.get(master, 0.0))
        for name, milliwatts in sorted(copies):
            counted = milliwatts + extra
            print(f"  {name:<44} {master:<20} {milliwatts:>8.3f} {extra:>7.3f} {counted:>8.3f} {estimate:>9.1f}")
            # the last printed digit is a microwatt, so 0.129 + 1.071 meets 1.2
            if counted < estimate - 0.0005:
                failures.append(f"{level}: {name} counts {counted:.3f} mW, below the estimate of {estimate} mW")
        total = sum(milliwatts for _, milliwatts in copies) + extra * len(copies)
        print(f"  {len(copies)} x {master}: {total:.3f} mW counted against {len(copies) * estimate:.1f} mW estimated")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Per-macro power of the sign-off workload against the estimates.")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this instances.tsv for the level instead of the sign-off run's")
    args = parser.parse_args()
    given = dict(item.split("=", 1) for item in args.report)

    failures = []
    for level in ESTIMATES:
        report = given.get(level, os.path.join(signoff_dir(level), "power", "instances.tsv"))
        try:
            failures += check_level(level, report)
        except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{level}: {error}")

    print("note: the macros have typical-only Liberty, so these figures and estimates are estimates")
    for failure in failures:
        print(f"FAIL {failure}")
    print("macro_power: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
