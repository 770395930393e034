#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_gds.py    Final DEF streamed with the cells' GDS
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the library cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the library cells")
    parser.add_argument("--black-box", default="", help="masters without a layout, kept as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF files are named in full, since the technology file counts its
    # own from the DEF's folder and vias would be lost without a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Cells from LEF abstracts are emptied and filled from the GDS files.
    # Vias and fill that the DEF itself defines stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    boxes = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.append(cell.name)
            else:
                print(f"merge_gds: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, no GDS written")

    result.write(args.out)
    instances = sum(1 for _ in result_top.each_inst())
    print(f"merge_gds: {args.out}: {instances} instances, {result.cells()} cells, "
          f"black boxes: {', '.join(sorted(boxes)) or 'none'}")


if __name__ == "__main__":
    main()
