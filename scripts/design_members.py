#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_members.py    Design description at another member count
# ------------------------------------------------------------------
"""Writes a copy of a design description whose MEMBERS define differs.

Usage: design_members.py --design design.json --members N --out FILE
Paths stay relative to the project's root. N must lie in the range of
8 to 16 members that the specification accepts.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--members", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 8 <= args.members <= 16:
        print(f"design_members: {args.members} members is outside 8 to 16", file=sys.stderr)
        return 1
    design = json.load(open(args.design))
    if "MEMBERS" not in (design.get("defines") or {}):
        print(f"design_members: {args.design} defines no MEMBERS", file=sys.stderr)
        return 1
    design["defines"]["MEMBERS"] = args.members

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
