#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py    Design description of a patched source copy
# ------------------------------------------------------------------
"""Writes the design description of an ECO's patched copy.

Usage: eco_design.py --design design.json --source DIR --out FILE
Every RTL, bench and include path of the copy's design.json that exists
under DIR is rewritten to point there, so the sign-off command and make
read the patched files from the project's root. Other paths are kept.
"""

import argparse
import json
import os
import sys


def rebase(path, source):
    candidate = os.path.join(source, path)
    if os.path.exists(candidate):
        return candidate
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    missing = [path for path in design["files"] if not os.path.exists(os.path.join(args.source, path))]
    if missing:
        print(f"eco_design: not in {args.source}: {' '.join(missing)}", file=sys.stderr)
        return 1

    design["files"] = [rebase(path, args.source) for path in design["files"]]
    design["inc"] = [rebase(path, args.source) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [rebase(path, args.source) for path in bench.get(key, [])]

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
