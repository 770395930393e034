#!/usr/bin/env python3
# ------------------------------------------------------------------
# rename_spares.py    Taken spare flip-flops named as their registers
# ------------------------------------------------------------------
"""Writes a copy of a netlist in which each spare flip-flop that a change
took up as a register bears that register's name from synthesis.

Usage: rename_spares.py --netlist final.v --taken taken_spares.txt --synth synth.v --out FILE

The equivalence check pairs registers by name or by the synthesis
stages, and a spare keeps its own name in the layout. The record of
taken spares gives each such spare's register.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("netlist", "taken", "synth", "out"):
        parser.add_argument(f"--{option}", required=True)
    args = parser.parse_args()

    synth = open(args.synth).read()
    registers = {}
    for name in re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", synth, re.M):
        registers.setdefault(name.split("$")[0], []).append(name)

    renames = {}
    for line in open(args.taken):
        fields = line.split()
        if line.startswith("#") or len(fields) != 4 or not fields[1].startswith("SDF"):
            continue
        spare, register = fields[0], fields[3]
        found = registers.get(register, [])
        if len(found) != 1:
            sys.exit(f"rename_spares: register {register} of {spare} matches {len(found)} cells of {args.synth}")
        renames[spare] = found[0]
    if not renames:
        sys.exit(f"rename_spares: {args.taken} takes no spare flip-flop")

    text = open(args.netlist).read()
    for spare, register in renames.items():
        text, count = re.subn(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", rf"\g<1>\\{register} \g<2>", text, flags=re.M)
        if count != 1:
            sys.exit(f"rename_spares: {spare} found {count} times in {args.netlist}")
    with open(args.out, "w") as file:
        file.write(text)
    print(f"rename_spares: {len(renames)} spare flip-flops named as their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
