#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")

MODES = {
    "rob_slice": ["func", "scan_shift", "mbist"],
    "rob_top": ["func", "slices_off", "scan_shift", "mbist"],
}
CORNERS = ["slow", "typical", "fast"]
SLICES = 4

# the SRAM macros have a typical Liberty only, so every timing view is an estimate
ESTIMATED_VIEWS = {"liberty", "sdc"}
COLUMNS = ["file", "level", "view", "corner_or_mode", "run_folder", "commit", "estimate", "bytes", "sha256"]


class CheckError(Exception):
    pass


def expected_views(level):
    views = [(f"{level}.gds", "gds", "-"), (f"{level}.lef", "lef", "-")]
    views += [(f"{level}_{corner}.lib", "liberty", corner) for corner in CORNERS]
    views += [(f"{level}.v", "netlist", "-"), (f"{level}_physical.v", "physical netlist", "-")]
    views += [(f"{level}_{corner}.spef", "spef", corner) for corner in CORNERS]
    views += [(f"{level}_{mode}.sdc", "sdc", mode) for mode in MODES[level]]
    views.append(("rob.upf", "upf", "-"))
    return views


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "flow",
                                  "scripts/handoff_manifest.py"], cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"no git commit for the checkout: {error}")
    return head.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# The top's stream must carry the slice's own layout under the slice's name,
# not the outline that the top was placed with.
def check_merged(top_gds, slice_gds):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout Python module is not installed")
    top = kdb.Layout()
    top.read(top_gds)
    own = kdb.Layout()
    own.read(slice_gds)
    merged = top.cell("rob_slice")
    expected = own.cell("rob_slice")
    if expected is None:
        raise CheckError(f"{slice_gds} has no rob_slice cell")
    if merged is None:
        raise CheckError(f"{top_gds} has no rob_slice cell")
    placed = sum(1 for instance in top.cell("rob_top").each_inst() if instance.cell.name == "rob_slice")
    found = (merged.bbox().to_s(), shape_count(top, merged), merged.child_instances())
    wanted = (expected.bbox().to_s(), shape_count(own, expected), expected.child_instances())
    print(f"rob_slice in the top's GDS: {placed} placed, box {found[0]}, {found[1]} shapes, {found[2]} instances")
    print(f"rob_slice in its own GDS: box {wanted[0]}, {wanted[1]} shapes, {wanted[2]} instances")
    if placed != SLICES:
        raise CheckError(f"the top's GDS places rob_slice {placed} times, not {SLICES}")
    if found != wanted:
        raise CheckError("the rob_slice cell in the top's GDS differs from the slice's own GDS")


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views of both levels in MANIFEST.tsv.")
    parser.add_argument("--handoff", default=os.path.join(BUILD, "handoff"), help="folder of the views")
    parser.add_argument("--build", default=BUILD, help="folder of the runs that made them")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        revision = commit()
    except CheckError as error:
        failures.append(str(error))
        revision = "unknown"
    for level in MODES:
        run_folder = os.path.realpath(os.path.join(args.build, level))
        for name, view, setting in expected_views(level):
            path = os.path.join(args.handoff, level, name)
            if not os.path.isfile(path):
                failures.append(f"{level}/{name} is missing")
                continue
            size = os.path.getsize(path)
            if size == 0:
                failures.append(f"{level}/{name} is empty")
                continue
            estimate = "yes" if view in ESTIMATED_VIEWS else "no"
            rows.append([f"{level}/{name}", level, view, setting, run_folder, revision, estimate, str(size),
                         sha256(path)])

    top_gds = os.path.join(args.handoff, "rob_top", "rob_top.gds")
    slice_gds = os.path.join(args.handoff, "rob_slice", "rob_slice.gds")
    if all(os.path.isfile(path) and os.path.getsize(path) > 0 for path in (top_gds, slice_gds)):
        try:
            check_merged(top_gds, slice_gds)
        except (CheckError, RuntimeError) as error:
            failures.append(str(error))

    print(f"{'file':<34} {'view':<17} {'corner/mode':<11} {'estimate':<8} {'bytes':>11}")
    for row in rows:
        print(f"{row[0]:<34} {row[2]:<17} {row[3]:<11} {row[6]:<8} {int(row[7]):>11,}")

    manifest = os.path.join(args.handoff, "MANIFEST.tsv")
    if failures:
        if os.path.exists(manifest):
            os.remove(manifest)
        for failure in failures:
            print(f"FAIL {failure}")
        print("handoff_manifest: FAIL")
        return 1
    with open(manifest, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{len(rows)} views listed in {manifest}")
    print("handoff_manifest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
