#!/usr/bin/env python3
# ------------------------------------------------------------------
# readback_gds.py    GDS top cell and outline against the database
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def read_facts(path):
    facts = {}
    for line in open(path):
        words = line.split()
        if words:
            facts.setdefault(words[0], []).append(words[1:])
    return facts


def main():
    parser = argparse.ArgumentParser(description="Read the GDS view back and compare it with the database.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    die_width, die_height = (float(value) for value in facts["die"][0])
    macro_words = facts["macros"][0]
    macros = {macro_words[index]: int(macro_words[index + 1]) for index in range(0, len(macro_words), 2)}

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines = [f"{'gds:':18} {args.gds}"]
    failures = 0

    # Top cell and outline
    top = layout.cell(args.top)
    box = top.dbbox() if top else db.DBox()
    outline_agrees = top is not None and tops == [args.top] \
        and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
        and abs(box.right - die_width) < 1e-3 and abs(box.top - die_height) < 1e-3
    failures += not outline_agrees
    lines.append(f"{'gds:':18} top cell {', '.join(tops) or 'none'}, bounding box ({box.left:.3f}, {box.bottom:.3f}) "
                 f"to ({box.right:.3f}, {box.top:.3f}) um, die {die_width:.3f} x {die_height:.3f} um  "
                 f"{'agrees' if outline_agrees else 'differs'}")

    # Cells without a layout, and where they are placed
    if top is not None:
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        boxes_agree = empty == sorted(macros) and all(placed.get(name, 0) == count for name, count in macros.items())
        failures += not boxes_agree
        counts = ", ".join(f"{name} {placed.get(name, 0)}" for name in empty) or "none"
        expected = ", ".join(f"{name} {count}" for name, count in sorted(macros.items()))
        lines.append(f"{'gds black boxes:':18} {counts}; macros of the database {expected}  "
                     f"{'agrees' if boxes_agree else 'differs'}")
        lines.append(f"{'gds cells:':18} {layout.cells()} cells, {sum(placed.values())} placements in the top cell")

    lines.append(f"gds: {'failed' if failures else 'passed'}")
    with open(args.record, "w") as record:
        record.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
