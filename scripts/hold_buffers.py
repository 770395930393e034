#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_buffers.py    Hold-repair buffer area against cell area
# ------------------------------------------------------------------
"""Sums the area of the hold-repair buffers in a DEF or netlist.

Usage: hold_buffers.py (--def FILE | --netlist FILE) --lef FILE... [--name REGEX]... [--max-percent 8]
Hold repair names its buffers hold1, hold2 and so on; --name adds the
names that scripted repairs give theirs. Exits 1 when the share of the
standard-cell area is at or over the limit.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import read_def, read_lef, read_netlist_cells  # noqa: E402

# Specification limit: hold buffers under 8% of the cell area
HOLD_MAX_PERCENT = 8.0

REPAIR_NAMES = [r"hold\d+"]
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", action="append", default=[])
    parser.add_argument("--max-percent", type=float, default=HOLD_MAX_PERCENT)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    if args.def_path:
        components = read_def(args.def_path)["components"]
        source = args.def_path
    else:
        components = read_netlist_cells(args.netlist, masters)
        source = args.netlist

    unknown = sorted({component.master for component in components.values()} - set(masters))
    if unknown:
        print(f"hold buffers: no LEF for {len(unknown)} masters, first {unknown[0]}")
        return 1

    names = re.compile("|".join(f"(?:{pattern})" for pattern in REPAIR_NAMES + args.name) + "$")
    cell_area = 0.0
    hold_area = 0.0
    by_master = Counter()
    for component in components.values():
        master = masters[component.master]
        if not master.is_logic:
            continue
        cell_area += master.area
        leaf = re.split(r"[/.]", component.name)[-1]
        if names.match(leaf) and BUFFER_MASTERS.match(master.name):
            hold_area += master.area
            by_master[master.name] += 1

    if cell_area == 0.0:
        print(f"hold buffers: {source} holds no standard cells")
        return 1

    print(f"Standard-cell area in {source}: {cell_area:.1f} um2")
    for name, count in sorted(by_master.items()):
        print(f"  {name:<28} {count:>7}  {count * masters[name].area:>9.1f} um2")
    share = 100 * hold_area / cell_area
    passed = share < args.max_percent
    print(f"hold_buffer_area_pct {share:.2f} ({sum(by_master.values())} buffers, {hold_area:.1f} um2; "
          f"limit under {args.max_percent:g}): {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
