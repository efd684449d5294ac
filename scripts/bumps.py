#!/usr/bin/env python3
"""Bump sites of rob_top on a 50 um checkerboard, as signoff power sources."""

import argparse
import json
import sys

FOOTPRINT = 16.0
POINT_STEP = 4.0


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def channels(outline):
    boxes = sorted(outline["slices"].values())
    return [(boxes[k][2], boxes[k + 1][0]) for k in range(len(boxes) - 1)]


def column_origin(outline, pitch):
    """Column offset that keeps every footprint off the channels, which carry no M9 strap."""
    half = FOOTPRINT / 2
    best = None
    for step in range(int(pitch * 4)):
        x0 = step / 4
        columns = []
        x = x0
        while x + half <= outline["die"][2]:
            columns.append(x)
            x += pitch
        clearance = min(min(abs(c - low), abs(c - high)) - half if not low - half < c < high + half else -1.0
                        for c in columns for low, high in channels(outline))
        if x0 >= half and (best is None or clearance > best[0]):
            best = (clearance, x0)
    return best[1]


def sites(outline, pitch):
    x0 = column_origin(outline, pitch)
    y0 = outline["bump_origin"][1]
    die = outline["die"]
    half = FOOTPRINT / 2
    result = []
    column = 0
    while x0 + column * pitch + half <= die[2]:
        row = 0
        while y0 + row * pitch + half <= die[3]:
            x = x0 + column * pitch
            y = y0 + row * pitch
            if x - half >= die[0] and y - half >= die[1]:
                if (column + row) % 2:
                    net = "VSS"
                elif inside(x, y, outline["slice_row"]):
                    net = "VDDR"
                else:
                    net = "VDD"
                result.append({"x": x, "y": y, "net": net, "column": column, "row": row})
            row += 1
        column += 1
    return result


def feed_points(site, straps):
    half = FOOTPRINT / 2
    points = []
    for box in straps.get(site["net"], []):
        if box[2] < site["x"] - half or box[0] > site["x"] + half:
            continue
        if box[3] < site["y"] - half or box[1] > site["y"] + half:
            continue
        x = round((box[0] + box[2]) / 2, 3)
        low = max(box[1], site["y"] - half)
        high = min(box[3], site["y"] + half)
        y = low
        while y <= high + 1e-6:
            points.append([x, round(y, 3)])
            y += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outline", help="outline.json written by the top floorplan")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--toml", required=True, help="power sources for signoff")
    parser.add_argument("--counts", required=True, help="site counts per slice and net")
    args = parser.parse_args()

    with open(args.outline) as handle:
        outline = json.load(handle)

    layer = outline["bump_layer"]
    sources = {"VDD": [], "VDDR": [], "VSS": []}
    counts = {}
    failed = False
    for site in sites(outline, args.pitch):
        points = feed_points(site, outline["straps"])
        if not points:
            print(f"bump {site['net']} at {site['x']}, {site['y']} lands on no {layer} strap of its net")
            failed = True
        sources[site["net"]] += [[layer] + point for point in points]
        for name, box in outline["slices"].items():
            if inside(site["x"], site["y"], box):
                counts.setdefault(name, {"VDDR": 0, "VSS": 0, "VDD": 0})[site["net"]] += 1

    rows = sorted({site["row"] for site in sites(outline, args.pitch)})
    print(f"bump columns start at x {column_origin(outline, args.pitch)} um")
    row_box = outline["slice_row"]
    y0 = outline["bump_origin"][1]
    crossing = [row for row in rows if row_box[1] <= y0 + row * args.pitch <= row_box[3]]

    with open(args.toml, "w") as handle:
        handle.write("# bump footprints of rob_top, written by scripts/bumps.py from the floorplan\n")
        handle.write("[power.sources]\n")
        for net in ("VDD", "VDDR", "VSS"):
            items = ",\n  ".join(f'["{p[0]}", {p[1]}, {p[2]}]' for p in sources[net])
            handle.write(f"{net} = [\n  {items}\n]\n")

    with open(args.counts, "w") as handle:
        json.dump({"slices": counts, "rows_over_slices": len(crossing), "rows": len(rows)}, handle, indent=2)

    print("slice    VDDR  VSS  VDD")
    for name in sorted(counts):
        count = counts[name]
        print(f"{name:8} {count['VDDR']:4} {count['VSS']:4} {count['VDD']:4}")
    print(f"{len(crossing)} of {len(rows)} bump rows cross the slice row")
    for net in sources:
        print(f"{net}: {len(sources[net])} feed points")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
