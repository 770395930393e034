#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_share.py    SLVT share of the placed standard cells
# ------------------------------------------------------------------
"""Counts the standard cells of a DEF or netlist by threshold voltage.

Usage: vt_share.py (--def FILE | --netlist FILE) --lef FILE... [--max-percent 32]
Fill, decap and tap cells are left out, and so are macros. Exits 1 when the
SLVT share of the cells is over the limit.
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import read_def, read_lef, read_netlist_cells, vt_of  # noqa: E402

# Specification limit on SLVT cells, in percent of the standard cells
SLVT_MAX_PERCENT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-percent", type=float, default=SLVT_MAX_PERCENT)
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
        print(f"vt share: no LEF for {len(unknown)} masters, first {unknown[0]}")
        return 1

    counts = Counter()
    areas = Counter()
    for component in components.values():
        master = masters[component.master]
        if not master.is_logic:
            continue
        vt = vt_of(master.name)
        counts[vt] += 1
        areas[vt] += master.area

    total = sum(counts.values())
    if total == 0:
        print(f"vt share: {source} holds no standard cells")
        return 1

    print(f"Standard cells in {source}: {total}")
    print(f"{'Vt':<6} {'cells':>8} {'share':>8} {'area_um2':>10} {'share':>8}")
    total_area = sum(areas.values())
    for vt in sorted(counts):
        print(f"{vt:<6} {counts[vt]:>8} {100 * counts[vt] / total:>7.1f}% "
              f"{areas[vt]:>10.1f} {100 * areas[vt] / total_area:>7.1f}%")

    share = 100 * counts["SLVT"] / total
    passed = share <= args.max_percent
    print(f"slvt_share_pct {share:.1f} (limit {args.max_percent:g}): {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
