#!/usr/bin/env python3
import argparse
import glob
import os
import sys
from collections import Counter

from scan_shift import PLATFORM, MACROS, CheckError, level_dir, require

SHOWN = ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R", "VIA_VIA12"] \
    + MACROS + ["rob_slice"]


def read(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(require(path, "GDS"))
    return layout


def shape_key(shape):
    if shape.is_text():
        return "text " + shape.text.to_s()
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    return "polygon " + shape.polygon.to_s()


def definition(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape_key(shape))] += 1
    instances = Counter((instance.cell.name, instance.cplx_trans.to_s(), instance.a.to_s(), instance.b.to_s(),
                         instance.na, instance.nb) for instance in cell.each_inst())
    return shapes, instances


def references(slice_gds):
    found = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "*.gds"))):
        layout = read(path)
        for cell in layout.each_cell():
            if cell.name in found:
                raise CheckError(f"{cell.name} is defined in two kit streams")
            found[cell.name] = (layout, cell, "kit")
    if not found:
        raise CheckError(f"no kit GDS under {PLATFORM}/gds")
    layout = read(slice_gds)
    top = layout.cell("rob_slice")
    if top is None:
        raise CheckError(f"{slice_gds} has no rob_slice cell")
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        found.setdefault(cell.name, (layout, cell, "slice"))
    return found


def main():
    parser = argparse.ArgumentParser(description="Each cell of a top GDS against the kit's and the slice's own.")
    parser.add_argument("--gds", default=os.path.join(level_dir("rob_top"), "final.gds"), help="the top's GDS")
    parser.add_argument("--slice-gds", default=os.path.join(level_dir("rob_slice"), "final.gds"),
                        help="the slice's GDS")
    args = parser.parse_args()

    failures = []
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("FAIL the klayout Python module is not installed")
        return 1
    try:
        checked = read(args.gds)
        reference = references(args.slice_gds)
        if checked.cell("rob_slice") is None:
            raise CheckError(f"{args.gds} has no rob_slice cell")
        rows = {}
        compared = 0
        for cell in checked.each_cell():
            shapes, instances = definition(checked, cell)
            if cell.name in reference:
                layout, own, source = reference[cell.name]
                if layout.dbu != checked.dbu:
                    raise CheckError(f"{cell.name}: database unit {checked.dbu} against {layout.dbu} in the {source}")
                wanted_shapes, wanted_instances = definition(layout, own)
                wanted = str(sum(wanted_shapes.values()))
                compared += 1
                if (shapes, instances) != (wanted_shapes, wanted_instances):
                    failures.append(f"{cell.name}: {sum(shapes.values())} shapes and {sum(instances.values())} "
                                    f"instances, the {source} has {wanted} and {sum(wanted_instances.values())}")
            elif cell.name in MACROS:
                # the kit ships no layout for its memories, so they stay empty
                source, wanted = "no GDS", "0"
                compared += 1
                if shapes or instances:
                    failures.append(f"{cell.name}: {sum(shapes.values())} shapes where the kit has no layout")
            else:
                source, wanted = "none", "-"
            rows[cell.name] = (sum(shapes.values()), source, wanted)
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'cell':28} {'shapes':>8} {'reference':>9} {'shapes':>8}")
    for name in SHOWN:
        count, source, wanted = rows.get(name, ("absent", "-", "-"))
        print(f"{name:28} {count:>8} {source:>9} {wanted:>8}")
    print(f"{len(rows)} cells, {compared} checked against the kit or the slice, {len(failures)} wrong, "
          f"{len(rows) - compared} drawn from the top's DEF alone and not checked")
    for failure in failures:
        print(f"FAIL {failure}")
    print("gds_cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
