#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py    Bump feed points on the top straps
# ------------------------------------------------------------------
"""Writes the sign-off [power] table of feed points from a placed DEF.

Usage: bump_sources.py --def placed.def (--out FILE | --toml CONFIG) [--pitch 50 --offset 25 --pad 16]
With --toml the sources of the configuration's [power] table are
replaced and its other keys kept. Bumps stand on a square grid from the die origin, VDD where the sum of
the column and row numbers is even. Each bump feeds its rail's M9 straps
that lie whole under its pad, at their crossings with the rail's M8
straps under the pad. Exits 1 when a bump finds no strap of its rail.
"""

import argparse
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")


def read_straps(path):
    """Die box and the M8 and M9 stripes of each rail, in um."""
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no special nets")
    straps = {rail: defaultdict(list) for rail in RAILS}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or name.group(1) not in RAILS:
            continue
        pattern = r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            if layer == "M9" and x0 == x1:
                straps[name.group(1)]["M9"].append((x0 / units, float(width) / units))
            elif layer == "M8" and y0 == y1:
                straps[name.group(1)]["M8"].append((y0 / units, float(width) / units))
    return die, straps


def under_pad(stripes, centre, pad):
    return sorted({position for position, width in stripes
                   if position - width / 2 >= centre - pad / 2 and position + width / 2 <= centre + pad / 2})


MARK = "# Feed points written by scripts/bump_sources.py from"


def replace_sources(path, generated):
    """Puts the generated lines at the end of the [power] table in place of its sources."""
    with open(path) as file:
        lines = file.read().splitlines()
    if "[power]" not in lines:
        raise ValueError(f"{path}: no [power] table")
    start = lines.index("[power]") + 1
    end = start
    while end < len(lines) and not lines[end].startswith(("[", "# ====")):
        end += 1
    kept, skipping = [], False
    for line in lines[start:end]:
        if skipping:
            skipping = not line.startswith("]")
        elif line.startswith("sources."):
            skipping = not line.rstrip().endswith("]")
        elif not line.startswith((MARK, "# (die ")):
            kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    lines[start:end] = kept + generated + [""]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out")
    target.add_argument("--toml")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    die, straps = read_straps(args.def_path)
    for rail in RAILS:
        for layer in ("M8", "M9"):
            if not straps[rail][layer]:
                print(f"bump sources: no {layer} straps of {rail} in {args.def_path}")
                return 1

    sources = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    faults = []
    column = 0
    while args.offset + column * args.pitch < die[2]:
        row = 0
        while args.offset + row * args.pitch < die[3]:
            x = die[0] + args.offset + column * args.pitch
            y = die[1] + args.offset + row * args.pitch
            rail = RAILS[(column + row) % 2]
            columns = under_pad(straps[rail]["M9"], x, args.pad)
            rows = under_pad(straps[rail]["M8"], y, args.pad)
            if not columns or not rows:
                faults.append(f"{rail} bump at {x:.2f} {y:.2f}")
            sources[rail] += [(strap_x, strap_y) for strap_x in columns for strap_y in rows]
            bumps[rail] += 1
            row += 1
        column += 1

    lines = [f"{MARK} {args.def_path}",
             f"# (die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, bumps on a {args.pitch:g} um pitch"
             f" from {args.offset:g} um, {args.pad:g} um pads)"]
    for rail in RAILS:
        points = [f'["M9", {x:7.2f}, {y:7.2f}]' for x, y in sources[rail]]
        rows = [", ".join(points[index:index + 3]) for index in range(0, len(points), 3)]
        lines.append(f"sources.{rail} = [")
        lines += [f"    {row}," if index < len(rows) - 1 else f"    {row}" for index, row in enumerate(rows)]
        lines.append("]")
    if args.out:
        with open(args.out, "w") as file:
            file.write("\n".join(["[power]"] + lines) + "\n")
    else:
        replace_sources(args.toml, lines)

    for rail in RAILS:
        print(f"{rail}: {bumps[rail]} bumps, {len(sources[rail])} feed points")
    if faults:
        print(f"bump sources: {len(faults)} bumps reach no strap of their rail, first {faults[0]}")
        return 1
    print(f"bump sources: written to {args.out or args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
