#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_lef_pins.py    Pins and outline of two abstract views
# ------------------------------------------------------------------
"""Compares the outline and pins of two abstract LEF views.

Usage: compare_lef_pins.py --before OLD.lef --after NEW.lef
Each pin's direction, use and shapes (layer and rectangle), the pin
order and the macro's size must be equal. Obstructions are not
compared. Exits 1 on any difference or on a view without pins.
"""

import argparse
import re
import sys


def read_view(path):
    size = None
    pins = []
    shapes = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins.append(pin)
            shapes[pin] = {"shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and not in_obstruction:
            if words[0] in ("DIRECTION", "USE"):
                shapes[pin][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                shapes[pin]["shapes"].append((layer, tuple(numbers)))
    for pin in shapes:
        shapes[pin]["shapes"].sort()
    return size, pins, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    size_before, pins_before, shapes_before = read_view(args.before)
    size_after, pins_after, shapes_after = read_view(args.after)
    differences = []
    if not pins_before or not pins_after or size_before is None or size_after is None:
        differences.append("a view has no size or no pins")
    if size_before != size_after:
        differences.append(f"size {size_before} against {size_after}")
    if pins_before != pins_after:
        differences.append("pin names or pin order differ")
    for pin in pins_before:
        if pin in shapes_after and shapes_before[pin] != shapes_after[pin]:
            differences.append(f"pin {pin} differs")

    for difference in differences[:20]:
        print(f"differs: {difference}")
    if differences:
        print(f"lef pins: failed ({len(differences)} differences)")
        return 1
    print(f"lef pins: passed, {len(pins_after)} pins and the outline "
          f"{size_after[0]} x {size_after[1]} um equal to {args.before}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
