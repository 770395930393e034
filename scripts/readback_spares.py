#!/usr/bin/env python3
# ------------------------------------------------------------------
# readback_spares.py    Spare cell list against the final layout
# ------------------------------------------------------------------

import argparse
import re
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
SPARE_NAME = re.compile(r"spare_[0-9]+_[0-9]+$")


def read_list(path):
    spares = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            name, master, x, y, orientation, island = fields
            spares[name] = (master, float(x), float(y), orientation, int(island))
    return spares


def read_def(path):
    components = {}
    units = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    components[name] = (master, status, int(x), int(y), orientation)
                elif SPARE_NAME.match(line.split()[1]):
                    sys.exit(f"{path}: unparsed spare component: {line.rstrip()}")
    if units is None or not inside:
        sys.exit(f"{path}: no units or no components")
    return components, units


def read_netlist(path, names):
    # Spare and tie instances only: 'MASTER NAME (.PIN(NET), ...);'
    instances = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*(\w+)\s+(spare_[0-9]+_[0-9]+(?:_tie)?)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body))
        instances[name] = (master, pins)
    missing = [name for name in names if name not in instances]
    return instances, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    spares = read_list(args.spares)
    components, units = read_def(args.def_file)
    instances, missing = read_netlist(args.netlist, spares)
    problems = []

    # Placement against the DEF
    for name, (master, x, y, orientation, island) in spares.items():
        if name not in components:
            problems.append(f"{name}: not in the DEF")
            continue
        def_master, status, def_x, def_y, def_orientation = components[name]
        if def_master != master:
            problems.append(f"{name}: {def_master} in the DEF, {master} listed")
        if status != "FIXED":
            problems.append(f"{name}: {status} in the DEF, not FIXED")
        if abs(def_x / units - x) > 0.0005 or abs(def_y / units - y) > 0.0005:
            problems.append(f"{name}: at {def_x / units:.3f} {def_y / units:.3f} in the DEF, "
                            f"{x:.3f} {y:.3f} listed")
        if ORIENTATIONS.get(orientation) != def_orientation:
            problems.append(f"{name}: {def_orientation} in the DEF, {orientation} listed")
        if not re.search(rf"_{island}_[0-9]+$", name):
            problems.append(f"{name}: listed in island {island}")
    unlisted = [name for name, (master, *_) in components.items()
                if SPARE_NAME.match(name) and name not in spares]
    problems += [f"{name}: spare in the DEF, not listed" for name in unlisted]

    # Connections against the netlist: inputs on the own tie, clock on a
    # tree net, nothing else connected
    for name in missing:
        problems.append(f"{name}: not in the netlist")
    for name, (master, *_) in spares.items():
        if name not in instances:
            continue
        net_master, pins = instances[name]
        if net_master != master:
            problems.append(f"{name}: {net_master} in the netlist, {master} listed")
        tie = instances.get(f"{name}_tie")
        if tie is None:
            problems.append(f"{name}: no tie cell {name}_tie in the netlist")
            continue
        tied = set(tie[1].values())
        if len(tied) != 1:
            problems.append(f"{name}_tie: drives {len(tied)} nets")
        for pin, net in pins.items():
            if pin == "CLK" and net.startswith("clknet_"):
                continue
            if net not in tied:
                problems.append(f"{name}: pin {pin} on {net or 'nothing'}, not on its tie")

    masters = {}
    for master, *_ in spares.values():
        masters[master] = masters.get(master, 0) + 1
    with open(args.record, "w") as record:
        record.write(f"{'spares:':18} {args.spares}\n")
        record.write(f"{'spares:':18} {len(spares)} listed, "
                     + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "\n")
        record.write(f"{'spares:':18} {len(unlisted)} unlisted in the DEF, "
                     f"{len(problems)} differences in placement or connection\n")
        for problem in problems[:20]:
            record.write(f"{'spares:':18} {problem}  differs\n")
        passed = bool(spares) and not problems
        record.write(f"spares: {'passed' if passed else 'failed'}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
