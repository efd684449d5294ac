#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import ROOT, WORK, THREADS, CheckError, bench_path, cell_models, level_dir, require, rtl_dir, run
from xcheck import netlists, rtl_files

# The regulator must lower pwr_vddr_good this long before VDDR leaves its range: the pin-to-synchronizer bound,
# three core_clk cycles and the clamp term, which is a clamp register's clock insertion less the synchronizer's,
# plus its path to the farthest clamp of its slice. After pwr_vddr_en falls with rst_n, the regulator must hold
# VDDR for the path from rst_n to the farthest clamp. The two path figures are bounds at SS that
# scripts/clamp_paths.py holds the final layout to.
PIN_NS = 1.0
CORE_PERIOD_NS = 1.111
CLAMP_TERM_NS = 0.52
RESET_PATH_NS = 1.05

# A pin change that arrives this close ahead of an edge is taken to resolve to the old value.
APERTURE_NS = 0.010

# Each phase is the time from the pin change at the synchronizer to the next core_clk edge. The two runs go side by
# side, each from its own reset.
PARTS = {
    "a": {"phases": [0.010, 0.500, 1.100], "flags": ["+power_cycle"], "extra": ["power_cycle"]},
    "b": {"phases": [0.250, 0.800], "flags": ["+reset_case"], "extra": ["reset_clock_stopped"]},
}
STATES = ["on", "initializing", "restoring", "stopping"]
BENCH = "rail_fault_tb"
MARKER = "RAIL FAULT"


def instance_names(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1).lstrip("\\") for match in re.finditer(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(", text, re.M)}


def probes(top, work, rtl):
    """Bench paths to every slice's clamp enables and clamp outputs, for RTL, hierarchical or flat netlists."""
    gates = [f"u_iso{s}/g_data[{bit}].u_clamp" for s in range(4) for bit in range(120)]
    gates += [f"u_iso{s}/g_status[{bit}].u_clamp" for s in range(4) for bit in range(2)]
    gates += [f"u_iso{s}/g_credit[0].u_clamp" for s in range(4)]
    data_enables = [f"u_iso{s}/u_{clamp}_clamp_gate" for s in range(4) for clamp in ("data", "credit")]
    status_enables = [f"u_iso{s}/u_status_clamp_gate" for s in range(4)]
    enables = data_enables + status_enables

    if rtl:
        def path(name):
            return "dut." + name.replace("/", ".")
    else:
        names = instance_names(top)
        if all(name in names for name in gates + enables):
            def path(name):
                return f"dut.\\{name} "
        elif all(name.split("/", 1)[1] in names for name in gates + enables):
            def path(name):
                unit, cell = name.split("/", 1)
                return f"dut.{unit}.{cell}" if re.fullmatch(r"\w+", cell) else f"dut.{unit}.\\{cell} "
        else:
            missing = [name for name in gates + enables if name not in names and name.split("/", 1)[1] not in names]
            raise CheckError(f"{len(missing)} clamp cells not in {os.path.relpath(top, ROOT)}, first {missing[0]}")

    # The bench sees one data and one status enable, each high only while every slice's enable of that kind is
    # high, so that one slice's clamp opening early or staying open is seen. iverilog drops escaped names given
    # with -D, so the probes go in through include files.
    with open(os.path.join(work, "probes.svh"), "w") as handle:
        handle.write("`define DATA_ISOLATE (" + " & ".join(f"{path(name)}.Y" for name in data_enables) + ")\n")
        handle.write("`define STATUS_ISOLATE (" + " & ".join(f"{path(name)}.Y" for name in status_enables) + ")\n")
    with open(os.path.join(work, "clamp_outputs.svh"), "w") as handle:
        for index, name in enumerate(gates):
            handle.write(f"assign clamp_outputs[{index}] = {path(name)}.Y;\n")
    return len(gates)


def scrambled(models, work):
    """Copies of the cell and macro models whose state turns random, inside the slices only, when the rail returns."""
    hook = f'always @({BENCH}.scrambles) if ({BENCH}.in_slice($sformatf("%m"))) '
    changed = 0
    result = []
    for model in models:
        if os.path.dirname(os.path.abspath(model)) != os.path.abspath(work):
            result.append(model)
            continue
        with open(model) as handle:
            text = handle.read()
        memory = re.search(r"^([ \t]*)reg\s*\[\d+:0\]\s*(\w+)\s*\[0:(\d+)\];$", text, re.M)
        if memory:
            indent, name, last = memory.groups()
            outputs = re.findall(r"output\s+reg\s*\[\d+:0\]\s*(\w+)", text)
            block = (f"\n`ifdef RAIL_SCRAMBLE\n{indent}{hook}begin\n"
                     f"{indent}  for (int index = 0; index <= {last}; index++) begin\n"
                     f"{indent}    {name}[index] = {{$random, $random}};\n{indent}  end\n")
            block += "".join(f"{indent}  {output} = {{$random, $random}};\n" for output in outputs)
            block += f"{indent}end\n`endif"
            text = text[:memory.end()] + block + text[memory.end():]
            changed += 1
        else:
            text, count = re.subn(r"^([ \t]*)reg (\S+);$",
                                  lambda match: (f"{match.group(0)}\n`ifdef RAIL_SCRAMBLE\n{match.group(1)}{hook}"
                                                 f"{match.group(2)} = $random;\n`endif"), text, flags=re.M)
            changed += count
        with open(model, "w") as handle:
            handle.write(text)
        result.append(model)
    if changed == 0:
        raise CheckError("no flop or memory found to scramble in the cell models")
    return result


def simulate(binary, work, parts, timeout, clamp_term):
    """Runs the parts side by side, as many at once as the thread count allows."""
    pending = list(parts)
    running = {}
    outputs = {}
    started = time.time()
    while pending or running:
        while pending and len(running) < max(1, THREADS):
            part = pending.pop(0)
            flags = [f"+core_period_ns={CORE_PERIOD_NS}", f"+pin_ns={PIN_NS}", f"+clamp_ns={clamp_term}",
                     f"+reset_path_ns={RESET_PATH_NS}", f"+aperture_ns={APERTURE_NS}",
                     f"+phases={len(PARTS[part]['phases'])}"]
            flags += [f"+phase{index}={phase}" for index, phase in enumerate(PARTS[part]["phases"])]
            flags += PARTS[part]["flags"]
            log = os.path.join(work, f"rail_fault_{part}.log")
            handle = open(log, "w")
            # line-buffered, so that a run can be followed in its log
            process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", binary] + flags, cwd=ROOT, stdout=handle,
                                       stderr=subprocess.STDOUT)
            running[part] = (process, handle, log, time.time())
        for part, (process, handle, log, begun) in list(running.items()):
            late = process.poll() is None and time.time() - begun > timeout
            if late:
                process.kill()
                process.wait()
            if process.poll() is None:
                continue
            handle.close()
            with open(log, errors="replace") as result:
                output = result.read()
            if late:
                output += f"\nFAIL vvp ran past {timeout} s, see {log}\n"
            elif process.returncode != 0:
                output += f"\nFAIL vvp exited with {process.returncode} after {time.time() - begun:.0f} s, see {log}\n"
            outputs[part] = output
            print(f"part {part}: {time.time() - begun:.0f} s, {log}")
            del running[part]
        time.sleep(2)
    print(f"simulation: {time.time() - started:.0f} s for {len(parts)} runs")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Rail faults in every state of the sequencer, at several phases of "
                                                 "core_clk, and rst_n with core_clk stopped, four-state.")
    parser.add_argument("--rtl", action="store_true",
                        help="simulate the top's RTL with the slice's final netlist instead of both netlists")
    parser.add_argument("--parts", default=",".join(PARTS), help="runs to make (default: all)")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each run")
    parser.add_argument("--clamp-term-ns", type=float, default=CLAMP_TERM_NS,
                        help="the clamp term that places the bound at which the slice outputs go unknown")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    parts = args.parts.split(",")
    work = args.work or os.path.join(WORK, "rail_fault" + ("_rtl" if args.rtl else ""))
    os.makedirs(work, exist_ok=True)
    bound = PIN_NS + 3 * CORE_PERIOD_NS + args.clamp_term_ns
    print(f"detection bound {bound:.3f} ns: pin {PIN_NS} + 3 x {CORE_PERIOD_NS} + clamp term {args.clamp_term_ns}; "
          f"VDDR held {RESET_PATH_NS} ns after pwr_vddr_en falls")
    failures = []
    results = []
    try:
        unknown = [part for part in parts if part not in PARTS]
        if unknown:
            raise CheckError(f"no run {', '.join(unknown)}")
        if args.rtl:
            slice_netlist = require(os.path.join(level_dir("rob_slice"), "final.v"), "final slice netlist")
            files = rtl_files(("common", "top")) + [slice_netlist]
            top = files[0]
            stage = "RTL with the final slice"
            models = cell_models(work, [slice_netlist])
        else:
            files, stage = netlists(False)
            top = files[0]
            models = cell_models(work, files)
        shown = [rtl_dir(), files[-1]] if args.rtl else files
        print(f"rob_top: {stage} " + ", ".join(os.path.relpath(path, ROOT) for path in shown))
        count = probes(top, work, args.rtl)
        print(f"rob_top: {count} clamp outputs watched")
        models = scrambled(models, work)

        binary = os.path.join(work, "rail_fault.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-I", work, "-s", BENCH, "-DRANDOM_START", "-DRAIL_SCRAMBLE",
                   bench_path(BENCH)] + files + models
        begun = time.time()
        run(command, os.path.join(work, "rail_fault_compile.log"), 1800)
        print(f"compile: {time.time() - begun:.0f} s")

        outputs = simulate(binary, work, parts, args.timeout, args.clamp_term_ns)
        for part in parts:
            output = outputs[part]
            lines = output.splitlines()
            print(f"--- part {part}")
            print("\n".join(line for line in lines if not line.startswith("VCD")).strip())
            failures += [f"part {part}: {line}" for line in lines if line.startswith("FAIL")]
            expected = [(state, phase) for phase in PARTS[part]["phases"] for state in STATES]
            expected += [(name, 0.0) for name in PARTS[part]["extra"]]
            found = {(state, float(phase)): verdict for state, phase, verdict in
                     re.findall(r"^case (\S+) phase (\S+): .*; (pass|FAIL)$", output, re.M)}
            for state, phase in expected:
                verdict = found.get((state, phase), "not run")
                results.append((part, state, phase, verdict))
                if verdict != "pass":
                    failures.append(f"part {part}: case {state} at phase {phase:.3f} {verdict}")
            if f"{MARKER} PASS" not in lines:
                failures.append(f"part {part}: the bench did not end with {MARKER} PASS")
    except CheckError as error:
        failures.append(str(error))

    if results:
        print(f"{'run':<4} {'case':<20} {'phase (ns)':>10}  result")
        for part, state, phase, verdict in results:
            print(f"{part:<4} {state:<20} {phase:>10.3f}  {verdict}")
    for failure in failures:
        print(failure if failure.startswith("FAIL") else f"FAIL {failure}")
    print("rail_fault_sim: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
