#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_key.py    One entry of a design description
# ------------------------------------------------------------------
"""Prints one entry of a design description for make.

Usage: design_key.py FILE KEY
KEY is a dotted path such as files or defines.MEMBERS. A list prints as
words on one line. A missing file or entry prints nothing and exits 1.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[2], file=sys.stderr)
        return 2
    try:
        value = json.load(open(sys.argv[1]))
        for key in sys.argv[2].split("."):
            value = value[key]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"design_key: {sys.argv[1]}: no {sys.argv[2]} ({error})", file=sys.stderr)
        return 1
    print(" ".join(map(str, value)) if isinstance(value, list) else value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
