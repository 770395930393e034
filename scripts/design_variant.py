#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_variant.py    Design description with a clock or define changed
# ------------------------------------------------------------------
"""Writes a copy of a design description with a clock period or defines changed.

Usage: design_variant.py --design design.json --out FILE
                         [--clock clk --period NS] [--define NAME=VALUE]...
A changed clock takes the period as both period_ns and target_ns. A define
must already stand in the description, and its value is taken as text.
Paths stay relative to the project's root.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock")
    parser.add_argument("--period", type=float)
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()

    design = json.load(open(args.design))

    if (args.clock is None) != (args.period is None):
        print("design_variant: --clock and --period go together", file=sys.stderr)
        return 1
    if args.clock is not None:
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
        if len(clocks) != 1 or args.period <= 0:
            print(f"design_variant: {args.design} has no clock {args.clock} to set to {args.period} ns",
                  file=sys.stderr)
            return 1
        clocks[0]["period_ns"] = args.period
        clocks[0]["target_ns"] = args.period

    defines = design.get("defines") or {}
    for text in args.define:
        name, equals, value = text.partition("=")
        if not equals or name not in defines:
            print(f"design_variant: {args.design} defines no {name}", file=sys.stderr)
            return 1
        defines[name] = value

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
