#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WORK = os.path.join(ROOT, "build", "mutants")
THREADS = 3
RUN_TIMEOUT_S = 1800


class CompareError(Exception):
    pass


def design():
    with open(os.path.join(ROOT, "designs", "rob_top.json")) as handle:
        config = json.load(handle)
    files = []
    for pattern in config["files"]:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CompareError(f"no RTL file matches {pattern}")
        files += found
    return files, config["bench"]


def mutant_name(text):
    return re.sub(r"\brob_", "mutant_rob_", text)


def module_of(text, path):
    names = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(names) != 1:
        raise CompareError(f"{os.path.relpath(path, ROOT)} holds {len(names)} modules, not one")
    return names[0]


def retarget(modules, parent, instance, suffix):
    # point one instance of parent at a copy of its module
    pattern = re.compile(rf"\b(mutant_rob_\w+)(\s+(?:#\s*\([^;]*?\)\s*)?){instance}\s*\(", re.S)
    found = pattern.findall(modules[parent])
    if len(found) != 1:
        raise CompareError(f"{parent} has {len(found)} instances named {instance}")
    child = found[0][0]
    copy = child + suffix
    modules[copy] = re.sub(rf"^module\s+{child}\b", f"module {copy}", modules[child], count=1, flags=re.M)
    modules[parent] = pattern.sub(lambda match: f"{copy}{match.group(2)}{instance}(", modules[parent], count=1)
    return copy


def mutate(modules, location, old, new, instance):
    path, _, line = location.rpartition(":")
    path = os.path.join(ROOT, path)
    if not os.path.isfile(path) or not line.isdigit():
        raise CompareError(f"{location} is not FILE:LINE of an RTL file")
    with open(path) as handle:
        target = mutant_name(module_of(handle.read(), path))

    # a mutation inside one instance gets its own copy of every module on the path
    if instance:
        parent = "mutant_rob_top"
        for name in instance.split("."):
            parent = retarget(modules, parent, name, "_mutated")
        if parent != target + "_mutated":
            raise CompareError(f"{instance} is an instance of {parent[7:-8]}, not of {target[7:]}")
        target = parent

    lines = modules[target].split("\n")
    number = int(line) - 1
    old, new = mutant_name(old), mutant_name(new)
    if not 0 <= number < len(lines) or lines[number].count(old) != 1:
        raise CompareError(f"{location} does not hold {old!r} exactly once")
    print(f"{location}: {lines[number].strip()}")
    lines[number] = lines[number].replace(old, new)
    print(f"{location}: {lines[number].strip()}")
    modules[target] = "\n".join(lines)


def write_pair(work, args):
    rtl, bench = design()
    modules = {}
    for path in rtl:
        with open(path) as handle:
            text = mutant_name(handle.read())
        modules[module_of(text, path)] = text
    if args.netlist:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = {"mutant_rob_top": re.sub(r"^module\s+rob_top\b", "module mutant_rob_top", text, count=1, flags=re.M)}
    if args.location:
        mutate(modules, args.location, args.old, args.new, args.instance)

    sources = []
    for module, text in modules.items():
        sources.append(os.path.join(work, module + ".sv"))
        with open(sources[-1], "w") as handle:
            handle.write(text)
    top = [path for path in rtl if path.endswith("rob_top.sv")][0]
    with open(top) as handle:
        text = re.sub(r"^module\s+rob_top\b", "module ref_rob_top", handle.read(), count=1, flags=re.M)
    with open(os.path.join(work, "ref_rob_top.sv"), "w") as handle:
        handle.write(text)
    with open(os.path.join(work, "watch.svh"), "w") as handle:
        for number, expression in enumerate(args.watch):
            handle.write(f"  longint watch_{number} = 0;\n"
                         f"  always @(posedge core_clk) if (armed && ({expression})) watch_{number}++;\n"
                         f"  final $display(\"COMPARE watch {number} in %0d core_clk cycles\", watch_{number});\n")

    # the bench files stay as the sign-off builds them, with the pair in place of rob_top
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    bench_top = bench["top"]
    if args.bench:
        bench_top = args.bench + "_tb"
        bench_files = [path for path in bench_files if not path.endswith(bench["top"] + ".sv")]
        bench_files.append(os.path.join(HERE, bench_top + ".sv"))
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
    own = [path for path in rtl if path != top]
    return (bench_files[:1] + models + own + [os.path.join(work, "ref_rob_top.sv")] + sources +
            [os.path.join(HERE, "compare_top.sv")] + bench_files[1:], bench_top,
            [f"-D{define}" for define in bench["defines"]], bench["plusargs"])


def slow_long_functions(obj):
    # gcc takes minutes on the few files with functions of thousands of lines, so they go to the slow class,
    # which is built without optimization
    moved = []
    for path in sorted(glob.glob(os.path.join(obj, "Vbench*.cpp"))):
        with open(path) as handle:
            lines = handle.read().split("\n")
        longest, begin = 0, None
        for number, line in enumerate(lines):
            if re.match(r"^[A-Za-z].*\)\s*\{$", line):
                begin = number
            elif line == "}" and begin is not None:
                longest, begin = max(longest, number - begin), None
        if longest > 2000:
            base = os.path.splitext(path)[0] + "_long"
            os.rename(path, base + ".cpp")
            with open(path, "w") as handle:
                handle.write("\n")
            moved.append(os.path.basename(base))
    with open(os.path.join(obj, "Vbench_classes.mk"), "a") as handle:
        handle.write("\nVM_PARALLEL_BUILDS = 1\n" + "".join(f"VM_CLASSES_SLOW += {name}\n" for name in moved))


def build(work, sources, bench_top, defines):
    obj = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "--output-split-cfuncs", "1000",
               "--prefix", "Vbench", "--top-module", bench_top, "-o", "bench", "--Mdir", obj,
               "-I" + work, "-I" + os.path.join(ROOT, "tb"), "-I" + ROOT] + defines + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CompareError(f"verilator failed, see {os.path.relpath(log.name, ROOT)}")
        slow_long_functions(obj)
        make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(THREADS), "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CompareError(f"the C++ build failed, see {os.path.relpath(log.name, ROOT)}")
    return os.path.join(obj, "bench")


def run(work, executable, name, plusargs):
    log = os.path.join(work, re.sub(r"[^\w=,.]+", "_", name.replace("+", "")) + ".log")
    command = [executable, "+verilator+seed+1", "+verilator+rand+reset+1", "+period_ns=1.111"] + plusargs
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return name, None, f"no end within {RUN_TIMEOUT_S} s"
    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^COMPARE (\d+) port comparisons, (\d+) mismatches, first at (\S+) ns$", text, re.M)
    verdict = re.search(r"^(BENCH (?:PASS|FAIL).*|RESTART \d+ attempts.*)$", text, re.M)
    if not summary or not verdict:
        return name, None, f"no {'comparison summary' if verdict else 'bench verdict'}, see {os.path.relpath(log, ROOT)}"
    watches = re.findall(r"^COMPARE watch (\d+) in (\d+) core_clk cycles$", text, re.M)
    line = f"{verdict.group(1)}, {summary.group(1)} port comparisons, {summary.group(2)} mismatches"
    if int(summary.group(2)):
        line += f" from {summary.group(3)} ns"
    line += "".join(f", watch {number} {cycles} cycles" for number, cycles in watches)
    restart_errors = verdict.group(1).startswith("RESTART") and " 0 harness errors" not in verdict.group(1)
    failed = int(summary.group(2)) != 0 or "FAIL" in verdict.group(1) or restart_errors
    return name, failed, line


def main():
    parser = argparse.ArgumentParser(description="Build an unchanged and a mutated rob_top side by side under the "
                                     "testbench, and compare every top port at every clock edge.")
    parser.add_argument("location", nargs="?", help="FILE:LINE of the mutation, the file relative to the checkout")
    parser.add_argument("old", nargs="?", help="text on that line to replace")
    parser.add_argument("new", nargs="?", help="replacement text")
    parser.add_argument("--instance", help="instance path below rob_top that alone gets the mutation (u_slice1.u_init)")
    parser.add_argument("--netlist", help="take the mutated copy from this netlist of rob_top instead of the RTL")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    parser.add_argument("--watch", action="append", default=[],
                        help="expression over u_ref and u_mutant whose core_clk cycles are counted")
    parser.add_argument("--bench", help="run tests/mutants/BENCH_tb.sv once instead of the twelve runs")
    parser.add_argument("--name", help="folder under build/mutants (default: control, or the file and line)")
    args = parser.parse_args()
    if args.location and args.new is None:
        parser.error("a mutation needs FILE:LINE OLD NEW")

    name = args.name or ("control" if not args.location else
                         re.sub(r"\W+", "_", os.path.basename(args.location).replace(".sv", "")))
    work = os.path.join(WORK, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        sources, bench_top, defines, plusargs = write_pair(work, args)
        executable = build(work, sources, bench_top, defines)
    except (CompareError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    runs = {args.bench: []} if args.bench else {plusarg: plusarg.split() for plusarg in plusargs}
    with ThreadPoolExecutor(THREADS) as pool:
        results = list(pool.map(lambda item: run(work, executable, item[0], item[1] + args.plusarg), runs.items()))
    for run_name, failed, line in results:
        print(f"{run_name:36s} {line}")
    failures = sum(failed is not False for _, failed, _ in results)
    print(f"compare {name}: " + ("PASS" if not failures else f"FAIL in {failures} of {len(results)} runs"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
