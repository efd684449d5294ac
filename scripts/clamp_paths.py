#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from scan_shift import ROOT, WORK, THREADS, TOP_LEVEL, CheckError, level_dir, require, run, top_sdc
from flat_timing import liberty
from rail_fault_sim import CLAMP_TERM_NS, CORE_PERIOD_NS, PIN_NS, RESET_PATH_NS

CORNERS = ["slow", "fast"]
SLICES = ["0", "1", "2", "3"]
GROUPS = ["data", "status", "credit"]
# the two paths that the sign-off's timing does not follow to the clamps
SOURCES = {"reset": "rst_n through the synchronizer's clear to the farthest clamp",
           "clamp": "clamp register to its farthest clamp, less the synchronizer's clock"}
TOLERANCE_PS = 0.05


def clamp_count(netlist):
    # flat names in a final netlist, one module for each rob_iso in a synthesized one
    with open(netlist) as handle:
        return len(re.findall(r"^\s*\w+\s+\\(?:u_iso[0-3]/)?g_\w+\[\d+\]\.u_clamp\s", handle.read(), re.M))


def slice_view(corner):
    """The slice's timing view that the top's sign-off configuration names for the corner."""
    config = os.path.join(ROOT, "signoff", f"{TOP_LEVEL}.toml")
    if not os.path.isfile(config):
        raise CheckError(f"no sign-off configuration {os.path.relpath(config, ROOT)}")
    with open(config, "rb") as handle:
        macros = [macro for macro in tomllib.load(handle).get("macro", []) if macro.get("name") == "rob_slice"]
    if len(macros) != 1 or corner not in macros[0].get("lib", {}):
        raise CheckError(f"{os.path.relpath(config, ROOT)} names no {corner} timing view of rob_slice")
    return require(os.path.join(ROOT, macros[0]["lib"][corner]), f"{corner} timing view of rob_slice")


def read_report(output, corner, source, log, failures, worst):
    for line in re.findall(r"^(?:missing|unnamed) .*$", output, re.M)[:3]:
        failures.append(f"{corner}: {line}, see {log}")
    if source == "clamp":
        match = re.search(r"^synchronizer (\S+) early_ps (\S+) tree_pins (\d+)$", output, re.M)
        if not match or int(match.group(3)) == 0:
            failures.append(f"{corner}: no clock path to the rail status synchronizer, see {log}")
            return
        synchronizer_early = float(match.group(2))
        count = re.search(r"^clamp registers (\d+)$", output, re.M)
        if not count or int(count.group(1)) != len(SLICES) * len(GROUPS):
            failures.append(f"{corner}: {count.group(1) if count else 'no'} clamp registers reach the clamps, not "
                            f"{len(SLICES) * len(GROUPS)}, see {log}")

    for found, slice_number, group, pin, arrival, traced, rest in re.findall(
            r"^worst (\S+) slice (\d) group (\w+) (\S+) arrival_ps (\S+) traced_ps (\S+)(.*)$", output, re.M):
        if found != source:
            failures.append(f"{corner}: the {source} run reported a {found} path, see {log}")
            continue
        arrival = float(arrival)
        if traced == "none" or abs(float(traced) - arrival) > TOLERANCE_PS:
            failures.append(f"{corner}: {source} at {pin} arrives at {arrival:.1f} ps, but its path from the "
                            f"source alone gives {traced}; another source reaches the clamps")
        if source == "reset":
            worst[(corner, source, slice_number, group)] = {"value": arrival, "pin": pin}
            continue
        clock = re.fullmatch(r" from (\S+) late_ps (\S+) common (\S+) late_ps (\S+) early_ps (\S+)", rest)
        if not clock:
            failures.append(f"{corner}: the {group} clamps of slice {slice_number} have no register clock path "
                            f"that meets the synchronizer's ({rest.strip()}), see {log}")
            continue
        register, register_late, common, common_late, common_early = clock.groups()
        if not register.startswith(f"u_iso{slice_number}/{group}_clamp_q"):
            failures.append(f"{corner}: the {group} clamps of slice {slice_number} close from {register}, not from "
                            "their own register")
        pessimism = float(common_late) - float(common_early)
        insertion = float(register_late) - synchronizer_early - pessimism
        worst[(corner, source, slice_number, group)] = {
            "value": arrival - synchronizer_early - pessimism, "pin": pin, "register": register,
            "insertion": insertion, "path": arrival - float(register_late), "common": common}
    absent = [f"{number} {group}" for number in SLICES for group in GROUPS
              if (corner, source, number, group) not in worst]
    if absent:
        failures.append(f"{corner}: no {source} path to the clamps of slice {', '.join(absent)}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Times rst_n and the clamp registers to every clamp output.")
    parser.add_argument("--reset-bound-ns", type=float, default=RESET_PATH_NS)
    parser.add_argument("--clamp-bound-ns", type=float, default=CLAMP_TERM_NS)
    parser.add_argument("--trial", action="store_true",
                        help="time the synthesized netlist without parasitics (no sign-off figure)")
    parser.add_argument("--work", default=os.path.join(WORK, "clamp_paths"))
    args = parser.parse_args()
    bounds = {"reset": args.reset_bound_ns * 1000, "clamp": args.clamp_bound_ns * 1000}

    os.makedirs(args.work, exist_ok=True)
    failures = []
    worst = {}
    try:
        stage = "synth" if args.trial else "final"
        netlist = require(os.path.join(level_dir("rob_top"), f"{stage}.v"), f"{stage} netlist of the top")
        expected = clamp_count(netlist)
        if not expected:
            raise CheckError(f"no clamp cells in {os.path.relpath(netlist, ROOT)}")
        print(f"rob_top: {os.path.relpath(netlist, ROOT)}, {expected} clamps"
              + (", no parasitics (trial, no sign-off figure)" if args.trial else ""))
        for corner in CORNERS:
            spef = "" if args.trial else require(os.path.join(level_dir("rob_top"), f"final_{corner}.spef"),
                                                 f"{corner} SPEF of the top")
            os.environ.update({
                "CLAMP_LIBS": " ".join(liberty(corner) + [slice_view(corner)]),
                "CLAMP_NETLIST": netlist,
                "CLAMP_SDC": top_sdc(),
                "CLAMP_SPEF": spef,
            })
            for source in SOURCES:
                os.environ["CLAMP_SOURCE"] = source
                log = os.path.join(args.work, f"{corner}_{source}.log")
                output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                              os.path.join(ROOT, "scripts", "clamp_paths.tcl")], log, 1800)
                if re.search(r"^(Error|\[ERROR)", output, re.M):
                    raise CheckError(f"sta reported an error, see {log}")
                match = re.search(r"^clamps (\d+)$", output, re.M)
                if not match or int(match.group(1)) != expected:
                    raise CheckError(f"{corner}: sta found {match.group(1) if match else 'no'} clamps, the netlist "
                                     f"{expected}, see {log}")
                read_report(output, corner, source, log, failures, worst)
    except CheckError as error:
        failures.append(str(error))

    if worst:
        print(f"{'corner':<7} {'slice':<6} {'reset':>8} {'clamp':>8} {'insertion':>10} {'path':>8}  register"
              "  (ns; insertion is the register's late clock less the synchronizer's early one, without the "
              "common path)")
        for corner in CORNERS:
            for number in SLICES:
                reset = [worst[key] for key in worst if key[:3] == (corner, "reset", number)]
                clamp = [worst[key] for key in worst if key[:3] == (corner, "clamp", number)]
                if not reset or not clamp:
                    continue
                reset = max(reset, key=lambda entry: entry["value"])
                clamp = max(clamp, key=lambda entry: entry["value"])
                print(f"{corner:<7} {number:<6} {reset['value'] / 1000:>8.4f} {clamp['value'] / 1000:>8.4f} "
                      f"{clamp['insertion'] / 1000:>10.4f} {clamp['path'] / 1000:>8.4f}  {clamp['register']}")
    for source, bound in bounds.items():
        found = [entry for key, entry in worst.items() if key[0] == "slow" and key[1] == source]
        if not found:
            continue
        entry = max(found, key=lambda item: item["value"])
        print(f"{source}: {SOURCES[source]}, {entry['value'] / 1000:.4f} ns at SS ({entry['pin']}) against "
              f"{bound / 1000:.3f} ns")
        if entry["value"] > bound:
            failures.append(f"{source}: {entry['value'] / 1000:.4f} ns at SS is over the {bound / 1000:.3f} ns "
                            "that the fault simulation and the integration notes use")
        for key, other in worst.items():
            if key[0] == "fast" and key[1] == source and other["value"] > entry["value"]:
                failures.append(f"{source}: slice {key[2]} is slower at FF than the worst at SS")
        if source == "clamp":
            print(f"detection time {PIN_NS + 3 * CORE_PERIOD_NS + entry['value'] / 1000:.3f} ns at SS: pin "
                  f"{PIN_NS} + 3 x {CORE_PERIOD_NS} + {entry['value'] / 1000:.4f}, stated "
                  f"{PIN_NS + 3 * CORE_PERIOD_NS + bound / 1000:.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clamp_paths: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
