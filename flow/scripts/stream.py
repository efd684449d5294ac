#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Writes a level's GDS from its DEF and the streams of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file naming the LEFs")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("streams", nargs="+", help="GDS files of the cells, kit libraries first")
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.tech)
    layout = kdb.Layout()
    layout.read(args.def_file, tech.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"[ERROR] {args.def_file} has no cell {args.top}")

    # Each macro of the DEF is emptied and marked as a ghost cell, which the
    # first stream that defines it fills. Later copies of a drawn cell are
    # skipped, because the default mode adds the slice's copy of every kit
    # cell and via to the one already there.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for stream in args.streams:
        print(f"[INFO] reading {stream}")
        layout.read(stream, options)

    # unfilled macros
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.match(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout and is written empty")
        else:
            print(f"[ERROR] cell {cell.name} has no layout in any stream")
            errors += 1
        # a ghost cell would be referenced without a structure of its own
        cell.ghost_cell = False

    # cells of the streams that the design does not place are left out
    save = kdb.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"[INFO] wrote {args.out}, {len(top.called_cells()) + 1} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
