#!/usr/bin/env python3
"""Holds a placed or routed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

from scan_shift import ROOT, level_folder

# slice outline
ASPECT = 1.6
UTILIZATION = 0.56
UTILIZATION_BAND = (0.55, 0.57)

# top outline, from the specification's floorplan
SLICE_ROW_Y = 34.56
WEST_REGION = 38.88
CHANNEL = 8.64
CHANNEL_LIMIT = 10.0
EAST_MARGIN = 10.8
SITE_WIDTH = 0.432
DIE_HEIGHT = 218.16
BUMP_PITCH = 50.0
BUMP_HALF = 8.0

# The specification gives no width for the west region inside the core, so
# it is the peer table (1.3 um from the core edge, 20.33 um wide, 1.08 um
# halo) and the 10.1 um that the west logic needs over the die height.
WEST_CORE_MINIMUM = 1.3 + 20.33 + 1.08 + 10.1

# The north strip depends on the slice height and has no fixed figure. It
# must hold the bypass macros, 16.8 um tall, with their halo on both sides.
BYPASS_HEIGHT = 16.8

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
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set kind tap
  } elseif { [string match FILLER* [$master getName]] } {
    set kind fill
  } else {
    set kind cell
  }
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
    members = []
    for number in chains:
        flops, ok = trace_chain(design, f"scan_in[{number}]", f"scan_out[{number}]")
        report.check(ok and len(flops) >= minimum, f"chain {number}: scan_in to scan_out through {len(flops)} flops")
        stitched.update(flops)
        lengths.append(len(flops))
        members.append(flops)
    return stitched, lengths, members


def utilization(design):
    groups = {kind: [0, 0.0] for kind in ("cell", "tap", "macro", "fill")}
    for inst in design["insts"].values():
        groups[inst["kind"]][0] += 1
        groups[inst["kind"]][1] += area(inst["box"])
    used = sum(groups[kind][1] for kind in ("cell", "tap", "macro"))
    core = area(design["core"])
    print(f"counted over the core of {core:,.1f} um2: {groups['cell'][0]:,} standard cells {groups['cell'][1]:,.1f} um2, "
          f"{groups['tap'][0]:,} taps {groups['tap'][1]:,.1f} um2, {groups['macro'][0]} macros "
          f"{groups['macro'][1]:,.1f} um2, not counted: {groups['fill'][0]:,} fill cells {groups['fill'][1]:,.1f} um2")
    return used / core


def check_slice(report, design, settings, derivation, final):
    core = design["core"]
    die = design["die"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(abs(height / width - ASPECT) <= 0.02 * ASPECT,
                 f"core {width:.3f} x {height:.3f} um, ratio 1:{height / width:.3f} (1:{ASPECT} within 2%)")

    target = float(settings["TARGET_UTILIZATION"]) / 100
    growth = float(settings["GROWTH_FACTOR"])
    if derivation:
        planned = (derivation["cell_area"] * growth + derivation["macro_area"]) / area(core)
        report.check(abs(target - UTILIZATION) < 1e-9 and abs(planned - target) <= 0.01,
                     f"utilization from synthesis x {growth}: {100 * planned:.1f}% (target {100 * target:.0f}%)")
    used = utilization(design)
    if final:
        low, high = UTILIZATION_BAND
        report.check(low <= used <= high,
                     f"final utilization {100 * used:.2f}% ({100 * low:.0f} to {100 * high:.0f}%)")
    else:
        report.check(used <= target + 0.02, f"placed utilization {100 * used:.1f}% leaves room for the tree and hold")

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

    stitched, lengths, _ = check_chains(report, design, [0, 1, 2, 3], 1)
    scan_flops = set(design["scan"])
    report.check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops on the chains")
    report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} balanced")
    plain = [n for n, i in design["insts"].items() if re.match(r"DFFHQN", i["master"])]
    report.check(not plain, f"no plain DFFHQN left ({len(plain)})")
    floating = [n for n, pins in design["scan"].items() if pins["SE"] == "-"]
    report.check(not floating, f"every scan enable connected ({len(floating)} not)")


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+rob_slice\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_bumps(report, design, settings, abstract, outline, row):
    width, height = abstract
    lowest = SLICE_ROW_Y - BUMP_PITCH / 2
    shortest = lowest + 3 * BUMP_PITCH + BUMP_HALF - SLICE_ROW_Y
    tallest = lowest + 4 * BUMP_PITCH - BUMP_HALF - SLICE_ROW_Y
    report.check(shortest - 1e-6 <= height <= tallest + 1e-6,
                 f"slice abstract {width:.3f} x {height:.3f} um, height within {shortest:.2f} to {tallest:.2f} um "
                 f"for bump rows at {lowest:.2f} um + {BUMP_PITCH:.0f} um steps")
    placed = {(round(b[2] - b[0], 3), round(b[3] - b[1], 3))
              for n, b in ((n, i["box"]) for n, i in design["insts"].items() if re.fullmatch(r"u_slice\d", n))}
    report.check(placed == {(round(width, 3), round(height, 3))},
                 f"placed slices {sorted(placed)} um match the abstract")

    pitch = float(settings["BUMP_PITCH"])
    origin = outline["bump_origin"][1]
    rows = []
    while origin + len(rows) * pitch + BUMP_HALF <= design["die"][3] + 1e-6:
        rows.append(origin + len(rows) * pitch)
    inside = [y for y in rows if y - BUMP_HALF >= row[1] - 1e-6 and y + BUMP_HALF <= row[3] + 1e-6]
    clear = [y for y in rows if y + BUMP_HALF <= row[1] + 1e-6 or y - BUMP_HALF >= row[3] - 1e-6]
    report.check(pitch == BUMP_PITCH and abs(origin - lowest) < 1e-3 and len(inside) == 3
                 and len(inside) + len(clear) == len(rows),
                 f"bump rows at {', '.join(f'{y:.2f}' for y in rows)} um: footprints of "
                 f"{', '.join(f'{y:.2f}' for y in inside)} inside the slice row ({row[1]:.2f} to {row[3]:.2f} um), "
                 f"{len(clear)} clear of it")


def check_channels(report, design, settings, slices, row):
    die = design["die"]
    core = design["core"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])

    between = [slices[k + 1][0][0] - slices[k][0][2] for k in range(3)]
    report.check(all(abs(c - CHANNEL) < 1e-3 and c <= CHANNEL_LIMIT for c in between),
                 f"channels between the slices {', '.join(f'{c:.3f}' for c in between)} um "
                 f"({CHANNEL}, at most {CHANNEL_LIMIT:.0f})")

    west = row[0] - die[0]
    west_core = row[0] - core[0]
    report.check(abs(west - WEST_REGION) < 1e-3 and west_core >= WEST_CORE_MINIMUM - 1e-3,
                 f"west region {west:.3f} um to the die edge ({WEST_REGION}), {west_core:.3f} um to the core edge "
                 f"(at least {WEST_CORE_MINIMUM:.2f})")

    # The floorplan rounds the die width up to the site grid in floating
    # point, which adds a whole site when the sum is already on the grid.
    east = die[2] - row[2]
    east_core = core[2] - row[2]
    report.check(EAST_MARGIN - 1e-3 <= east <= EAST_MARGIN + SITE_WIDTH + 1e-3 and east_core >= halo_x - 1e-3,
                 f"east margin {east:.3f} um to the die edge ({EAST_MARGIN} to {EAST_MARGIN + SITE_WIDTH:.3f}), "
                 f"{east_core:.3f} um to the core edge (at least the {halo_x} um halo)")

    south = row[1] - die[1]
    south_core = row[1] - core[1]
    report.check(abs(south - SLICE_ROW_Y) < 1e-3 and south_core >= halo_y - 1e-3,
                 f"south strip {south:.3f} um to the die edge ({SLICE_ROW_Y}), {south_core:.3f} um to the core edge "
                 f"(at least the {halo_y} um halo)")

    height = die[3] - die[1]
    north = die[3] - row[3]
    north_core = core[3] - row[3]
    north_minimum = BYPASS_HEIGHT + 2 * halo_y
    report.check(abs(height - DIE_HEIGHT) < 1e-3 and north_core >= north_minimum - 1e-3,
                 f"north strip {north:.3f} um to the die edge (die height {height:.2f} um, {DIE_HEIGHT} planned), "
                 f"{north_core:.3f} um to the core edge (at least {north_minimum:.2f} for the bypass macros)")


def check_top(report, design, settings, counts, abstract, outline):
    die = design["die"]
    insts = design["insts"]
    slices = sorted((insts[f"u_slice{s}"]["box"], f"u_slice{s}") for s in range(4))
    report.check([n for _, n in slices] == [f"u_slice{s}" for s in range(4)], "slices west to east")
    report.check(all(insts[n]["orient"] == "R0" for _, n in slices), "slices R0")
    report.check(len({round(b[1], 3) for b, _ in slices}) == 1, "slices in one row")
    row = [min(b[0] for b, _ in slices), min(b[1] for b, _ in slices),
           max(b[2] for b, _ in slices), max(b[3] for b, _ in slices)]
    check_channels(report, design, settings, slices, row)
    if abstract and outline:
        check_bumps(report, design, settings, abstract, outline, row)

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

    if counts:
        report.check(counts["rows_over_slices"] == 3 and counts["rows"] == 5,
                     f"{counts['rows_over_slices']} bump rows cross the slices, {counts['rows']} in all")
        for name in sorted(counts["slices"]):
            count = counts["slices"][name]
            report.check(count["VDDR"] >= 1 and count["VSS"] >= 1 and count["VDD"] == 0,
                         f"{name}: {count['VDDR']} VDDR and {count['VSS']} VSS sites, {count['VDD']} VDD")

    stitched, lengths, members = check_chains(report, design, [16, 17, 18, 19], 1)
    report.check(max(lengths[:3]) - min(lengths[:3]) <= 1, f"core_clk chains {lengths[:3]} balanced")
    for number in range(16):
        slice_net = design["pins"][f"scan_out[{number}]"][0]["net"]
        report.check(slice_net != "-", f"scan_out[{number}] driven from its slice")


def load(report, path, reader):
    content = reader(path) if os.path.exists(path) else None
    if content is None:
        report.check(False, f"could not read {path}")
    return content


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rob_slice", "rob_top"])
    parser.add_argument("--final", action="store_true",
                        help="check the routed database, final.odb, and its utilization")
    parser.add_argument("--odb", help="database to check (default: the level's placed.odb, or final.odb with --final)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder (default: build)")
    parser.add_argument("--slice-abstract", help="slice LEF for the top's bump rule (default: the build's rob_slice.lef)")
    args = parser.parse_args()

    build = os.path.join(args.build, level_folder(args.level))
    odb = args.odb or os.path.join(build, "final.odb" if args.final else "placed.odb")
    if not os.path.exists(odb):
        print(f"FAIL no database {odb}")
        return 1
    settings = read_config(os.path.join(ROOT, "flow", args.level, "config.mk"))
    limit_layer = read_limits(os.path.join(ROOT, "signoff", f"{args.level}.limits.toml"))
    print(f"{args.level}: {odb}")
    design = dump(odb)

    floorplan = build

    report = Report()
    check_common(report, design, settings, limit_layer)
    if args.level == "rob_slice":
        derivation = load(report, os.path.join(build, "outline.json"), read_json)
        check_slice(report, design, settings, derivation, args.final)
    else:
        counts = load(report, os.path.join(floorplan, "bump_counts.json"), read_json)
        outline = load(report, os.path.join(floorplan, "outline.json"), read_json)
        lef = args.slice_abstract or os.path.join(args.build, "rob_slice", "rob_slice.lef")
        abstract = load(report, lef, read_abstract)
        check_top(report, design, settings, counts, abstract, outline)
    print(f"{args.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
