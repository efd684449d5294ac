#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDefUnits] }] }
proc box { b } { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
set out [open $::env(CHECK_JSON) w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [box [$row getBBox]]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr { $net == "NULL" ? "-" : [$net getName] }]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] $net_name [box $shape]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr { [$master isBlock] ? "macro" : ([$master getType] == "CORE_WELLTAP" ? "tap" : "cell") }]
  puts $out "inst [$inst getName] [$master getName] $kind [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  if { [string match SDFH* [$master getName]] } {
    set nets {}
    foreach pin {SI QN SE} {
      set net [[$inst findITerm $pin] getNet]
      lappend nets [expr { $net == "NULL" ? "-" : [$net getName] }]
    }
    puts $out "scan [$inst getName] [join $nets { }]"
  } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
    set nets {}
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      lappend nets [expr { $net == "NULL" ? "-" : [$net getName] }]
    }
    puts $out "buffer [$inst getName] [join $nets { }]"
  }
}
close $out
"""


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_limits(path):
    text = open(path).read()
    match = re.search(r"\[routing\][^\[]*top_layer\s*=\s*\"(\w+)\"", text)
    return match.group(1) if match else None


def dump(odb):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        result = os.path.join(scratch, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=odb, CHECK_JSON=result)
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        design = {"rows": [], "pins": {}, "insts": {}, "scan": {}, "buffers": {}}
        with open(result) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] in ("die", "core"):
                    design[fields[0]] = [float(v) for v in fields[1:5]]
                elif fields[0] == "row":
                    design["rows"].append([float(v) for v in fields[1:5]])
                elif fields[0] == "pin":
                    design["pins"].setdefault(fields[1], []).append(
                        {"layer": fields[2], "net": fields[3], "box": [float(v) for v in fields[4:8]]})
                elif fields[0] == "inst":
                    design["insts"][fields[1]] = {
                        "master": fields[2], "kind": fields[3], "orient": fields[4],
                        "status": fields[5], "box": [float(v) for v in fields[6:10]]}
                elif fields[0] == "buffer":
                    design["buffers"].setdefault(fields[2], []).append(fields[3])
                elif fields[0] == "scan":
                    design["scan"][fields[1]] = {"SI": fields[2], "QN": fields[3], "SE": fields[4]}
        return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def side(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_pin_group(report, design, prefixes, expected, test):
    ports = [p for p in design["pins"] if any(p.startswith(x) for x in prefixes)]
    wrong = [p for p in ports if not test(design["pins"][p][0]["box"])]
    report.check(ports and not wrong, f"{len(ports)} pins {' '.join(prefixes)}* on the {expected} {wrong[:3]}")


def check_common(report, design, settings, limit_layer):
    macros = {n: i for n, i in design["insts"].items() if i["kind"] == "macro"}
    core = design["core"]

    unplaced = [n for n, i in design["insts"].items() if i["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    for name, macro in sorted(macros.items()):
        box = macro["box"]
        on_grid = all(abs(v * 1000 - round(v * 1000)) < 1e-6 for v in box)
        report.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                     and box[3] <= core[3] + 1e-6 and on_grid and macro["status"] in ("FIRM", "LOCKED", "FIXED"),
                     f"macro {name} fixed inside the core on the grid")

    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for name, macro in sorted(macros.items()):
        keep_out = grow(macro["box"], halo_x - 1e-3, halo_y - 1e-3)
        rows = [r for r in design["rows"] if overlaps(r, keep_out)]
        cells = [n for n, i in design["insts"].items() if i["kind"] != "macro" and overlaps(i["box"], keep_out)]
        report.check(not rows and not cells,
                     f"keep-out of {halo_x} x {halo_y} um around {name} ({len(rows)} rows, {len(cells)} cells inside)")

    names = list(macros)
    clashes = [(a, b) for k, a in enumerate(names) for b in names[k + 1:]
               if overlaps(macros[a]["box"], macros[b]["box"])]
    report.check(not clashes, f"macros do not overlap {clashes[:3]}")

    layers = {p["layer"] for pins in design["pins"].values() for p in pins}
    top = settings["MAX_ROUTING_LAYER"]
    report.check(top == limit_layer, f"routing layers {settings['MIN_ROUTING_LAYER']} to {top}, limit {limit_layer}")
    report.check(all(int(l[1:]) <= int(limit_layer[1:]) for l in layers if l.startswith("M")),
                 f"pins on {sorted(layers)}")


def next_nets(design, net):
    """Nets reached from net through the buffers and inverters that repair added."""
    reached = [net]
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            following += design["buffers"].get(current, [])
        reached += following
        frontier = following
    return reached


def trace_chain(design, scan_in, scan_out):
    by_input = {}
    for name, pins in design["scan"].items():
        by_input.setdefault(pins["SI"], []).append(name)
    net = design["pins"][scan_in][0]["net"]
    end = design["pins"][scan_out][0]["net"]
    chain = []
    seen = set()
    while True:
        reached = next_nets(design, net)
        if end in reached:
            return chain, True
        followers = [flop for n in reached for flop in by_input.get(n, [])]
        if len(followers) != 1 or followers[0] in seen:
            return chain, False
        flop = followers[0]
        seen.add(flop)
        chain.append(flop)
        net = design["scan"][flop]["QN"]


def check_chains(report, design, chains, minimum):
    stitched = set()
    lengths = []
    for number in chains:
        flops, ok = trace_chain(design, f"scan_in[{number}]", f"scan_out[{number}]")
        report.check(ok and len(flops) >= minimum, f"chain {number}: scan_in to scan_out through {len(flops)} flops")
        stitched.update(flops)
        lengths.append(len(flops))
    return stitched, lengths


def check_slice(report, design, settings, derivation):
    core = design["core"]
    die = design["die"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["CORE_ASPECT"])
    report.check(abs(height / width - aspect) <= 0.02 * aspect,
                 f"outline {width:.2f} x {height:.2f} um, ratio 1:{height / width:.3f} (1:{aspect})")

    target = float(settings["TARGET_UTILIZATION"]) / 100
    growth = float(settings["GROWTH_FACTOR"])
    planned = (derivation["cell_area"] * growth + derivation["macro_area"]) / area(core)
    report.check(abs(target - 0.56) < 1e-9 and abs(planned - target) <= 0.01,
                 f"utilization from synthesis x {growth}: {100 * planned:.1f}% (target {100 * target:.0f}%)")
    placed = sum(area(i["box"]) for i in design["insts"].values()) / area(core)
    report.check(placed <= target + 0.02, f"placed utilization {100 * placed:.1f}% leaves room for the tree and hold")

    macros = {n: i for n, i in design["insts"].items() if i["kind"] == "macro"}
    banks = sorted((i["box"][1], i["box"][0], n) for n, i in macros.items() if re.search(r"bank", n))
    pairs = [banks[k:k + 2] for k in range(0, len(banks), 2)]
    report.check(len(banks) == 4, f"{len(banks)} banks")
    for pair in pairs:
        (y_left, x_left, left), (y_right, x_right, right) = sorted(pair, key=lambda b: b[1])
        facing = (macros[left]["orient"] == "MY" and macros[right]["orient"] == "R0"
                  and abs(y_left - y_right) < 1e-3)
        report.check(facing, f"banks {left} (MY) and {right} (R0) face across their loop channel")
    corner = max(b[0] for b in banks) < core[1] + height / 2 and min(b[1] for b in banks) < core[0] + width / 2
    report.check(corner, "bank pairs at the input corner (south-west)")

    records = [n for n in macros if re.search(r"record", n)]
    matches = [n for n in macros if re.search(r"match", n)]
    report.check(records and all(macros[n]["orient"] == "MY" and macros[n]["box"][0] > core[0] + width / 2
                                 for n in records),
                 f"{len(records)} record copies in the east half, pins facing the engines")
    report.check(len(matches) == 2 and all(macros[n]["orient"] == "R0" and macros[n]["box"][2] > core[2] - 1
                                           for n in matches),
                 "match memories on the east edge, pins facing the release engine")

    span = die[3] - die[1]
    check_pin_group(report, design, ["in_"], "west edge, south end",
                    lambda b: side(b, die) == "west" and (b[1] + b[3]) / 2 < die[1] + 0.3 * span)
    check_pin_group(report, design, ["out_"], "east edge, north end",
                    lambda b: side(b, die) == "east" and (b[1] + b[3]) / 2 > die[1] + 0.7 * span)

    stitched, lengths = check_chains(report, design, [0, 1, 2, 3], 1)
    scan_flops = set(design["scan"])
    report.check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops on the chains")
    report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} balanced")
    plain = [n for n, i in design["insts"].items() if re.match(r"DFFHQN", i["master"])]
    report.check(not plain, f"no plain DFFHQN left ({len(plain)})")
    floating = [n for n, pins in design["scan"].items() if pins["SE"] == "-"]
    report.check(not floating, f"every scan enable connected ({len(floating)} not)")


def check_top(report, design, settings, counts):
    die = design["die"]
    insts = design["insts"]
    slices = sorted((insts[f"u_slice{s}"]["box"], f"u_slice{s}") for s in range(4))
    report.check([n for _, n in slices] == [f"u_slice{s}" for s in range(4)], "slices west to east")
    report.check(all(insts[n]["orient"] == "R0" for _, n in slices), "slices R0")
    report.check(len({round(b[1], 3) for b, _ in slices}) == 1, "slices in one row")
    channels = [slices[k + 1][0][0] - slices[k][0][2] for k in range(3)]
    report.check(all(0 < c <= 10.0 for c in channels), f"channels {[round(c, 3) for c in channels]} um, at most 10")

    table = [n for n, i in insts.items() if i["master"] == "fakeram7_2048x39"]
    report.check(len(table) == 1 and insts[table[0]]["orient"] == "MY"
                 and insts[table[0]]["box"][2] < slices[0][0][0]
                 and insts[table[0]]["box"][1] - design["core"][1] < 2.5,
                 "peer table west of the row, pins facing east, lower end on the south core edge")

    centre = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    check_pin_group(report, design, ["arr_"], "south edge, west end",
                    lambda b: side(b, die) == "south" and b[2] < slices[0][0][2])
    check_pin_group(report, design, ["rel"], "north edge, centred",
                    lambda b: side(b, die) == "north" and abs((b[0] + b[2]) / 2 - centre) < 0.15 * width)
    check_pin_group(report, design, ["apb_", "tck", "tms", "tdi", "tdo", "trst_n", "core_clk", "rst_n",
                                     "pwr_", "scan_", "test_mode"], "west edge",
                    lambda b: side(b, die) == "west")

    report.check(counts["rows_over_slices"] == 3 and counts["rows"] == 5,
                 f"{counts['rows_over_slices']} bump rows cross the slices, {counts['rows']} in all")
    for name in sorted(counts["slices"]):
        count = counts["slices"][name]
        report.check(count["VDDR"] >= 1 and count["VSS"] >= 1 and count["VDD"] == 0,
                     f"{name}: {count['VDDR']} VDDR and {count['VSS']} VSS sites, {count['VDD']} VDD")

    stitched, lengths = check_chains(report, design, [16, 17, 18, 19], 1)
    report.check(max(lengths[:3]) - min(lengths[:3]) <= 1, f"core_clk chains {lengths[:3]} balanced")
    for number in range(16):
        slice_net = design["pins"][f"scan_out[{number}]"][0]["net"]
        report.check(slice_net != "-", f"scan_out[{number}] driven from its slice")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rob_slice", "rob_top"])
    parser.add_argument("--odb", help="database to check (default: the level's placed.odb)")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build", args.level)
    odb = args.odb or os.path.join(build, "placed.odb")
    if not os.path.exists(odb):
        print(f"FAIL no database {odb}")
        return 1
    settings = read_config(os.path.join(ROOT, "flow", args.level, "config.mk"))
    limit_layer = read_limits(os.path.join(ROOT, "signoff", f"{args.level}.limits.toml"))
    design = dump(odb)

    report = Report()
    check_common(report, design, settings, limit_layer)
    if args.level == "rob_slice":
        with open(os.path.join(build, "outline.json")) as handle:
            check_slice(report, design, settings, json.load(handle))
    else:
        with open(os.path.join(build, "bump_counts.json")) as handle:
            check_top(report, design, settings, json.load(handle))
    print(f"{args.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
