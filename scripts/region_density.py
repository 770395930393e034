#!/usr/bin/env python3
# ------------------------------------------------------------------
# region_density.py    Cell density by floorplan region
# ------------------------------------------------------------------
"""Density of each floorplan region and utilization of the whole core.

Usage: region_density.py --def FILE --lef FILE... --regions regions.txt --settings flow/settings.tcl [OVERLAY]
A region's density is the area of the cells centred in it over its free
area, which is what macros and their halos leave. Fill and decap cells
are left out, taps are counted. Exits 1 when a region is over the limit.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import read_def, read_lef  # noqa: E402

# Specification limit: about 60% of each region's free area
REGION_MAX_PERCENT = 60.0


def read_settings(paths):
    """Values of 'set NAME VALUE' lines, later files over earlier ones."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    lines = [line for path in paths for line in open(path)]
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_regions(path):
    regions = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise ValueError(f"{path}: bad region line: {line.strip()}")
        regions[words[0]] = tuple(float(value) for value in words[1:])
    if not regions:
        raise ValueError(f"{path}: no regions")
    return regions


def covered(box, rectangles):
    """Area of box covered by the union of rectangles; abutted macros'
    halos overlap, so a plain sum would count the overlaps twice."""
    clipped = []
    for rectangle in rectangles:
        x0, y0 = max(box[0], rectangle[0]), max(box[1], rectangle[1])
        x1, y1 = min(box[2], rectangle[2]), min(box[3], rectangle[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        height, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                height += upper - bottom
                top = upper
            elif upper > top:
                height += upper - top
                top = upper
        area += (right - left) * height
    return area


def footprint(component, master):
    width, height = master.width, master.height
    if component.orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--settings", nargs="+", action="extend", required=True)
    parser.add_argument("--max-percent", type=float, default=REGION_MAX_PERCENT)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    halo = float(settings["macro_halo"])
    margin = float(settings["core_margin"])
    regions = read_regions(args.regions)
    masters = read_lef(args.lef)
    design = read_def(args.def_path)

    unknown = sorted({component.master for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"region density: no LEF for {len(unknown)} masters, first {unknown[0]}")
        return 1
    unplaced = [component.name for component in design["components"].values() if component.x is None]
    if unplaced:
        print(f"region density: {len(unplaced)} components unplaced, first {unplaced[0]}")
        return 1

    # Keep-outs and cells
    keepouts = []
    cells = []
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component.master]
        box = footprint(component, master)
        if master.is_block:
            macro_area += master.area
            keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        elif not master.is_filler:
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, master.area))

    # Density by region
    print(f"{'region':<8} {'free_um2':>10} {'cells_um2':>10} {'density':>8}")
    failures = []
    counted = 0
    for name, box in regions.items():
        free = (box[2] - box[0]) * (box[3] - box[1]) - covered(box, keepouts)
        used = 0.0
        for x, y, area in cells:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                used += area
                counted += 1
        density = 100 * used / free if free > 0 else float("inf")
        print(f"{name:<8} {free:>10.1f} {used:>10.1f} {density:>7.1f}%")
        if density > args.max_percent:
            failures.append(f"{name} {density:.1f}%")

    # Whole core: cells, taps and macros, as the outline was set
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    cell_area = sum(area for _, _, area in cells)
    print(f"core_utilization_pct {100 * (cell_area + macro_area) / core:.1f} "
          f"(cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core:.1f} um2)")
    if counted != len(cells):
        failures.append(f"{len(cells) - counted} cells outside every region")

    passed = not failures
    print(f"region_density (limit {args.max_percent:g}% of free area): "
          f"{'PASS' if passed else 'FAIL ' + ', '.join(failures)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
