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
    # A release that takes spares up adds a use column, used or free
    spares = {}
    used = set()
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 7 and fields[6] in ("used", "free"):
                if fields.pop() == "used":
                    used.add(fields[0])
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            name, master, x, y, orientation, island = fields
            spares[name] = (master, float(x), float(y), orientation, int(island))
    return spares, used


def read_taken(path):
    # The change's record: instance, master, island, use
    taken = {}
    with open(path) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[2].isdigit():
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            name, master, island, use = fields
            if name in taken:
                sys.exit(f"{path}: {name} is listed twice")
            taken[name] = (master, int(island), use)
    return taken


def read_lef(paths):
    # Signal pins and their directions of every cell
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    pins[macro][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[:2] == ["END", pin]:
                    pin = None
    return pins


def read_chains(path):
    # Flip-flops on a chain, and the spares listed as unchained
    chained = {}
    unchained = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["#", "unchained"] and len(words) == 4:
                unchained.add(words[3])
            elif words and not line.startswith("#") and words[0] != "chain" and len(words) == 5:
                chained[words[4]] = int(words[0])
    return chained, unchained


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
    return instances, missing, text


def pin_counts(text):
    # Instance pins on each net of the netlist
    counts = {}
    for net in re.findall(r"\.\w+\(\s*([^)\s]+)\s*\)", text):
        counts[net] = counts.get(net, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taken")
    parser.add_argument("--chains")
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    if args.taken and not args.lef:
        parser.error("--taken needs the cell LEF (--lef) for the pins of each spare")

    spares, used = read_list(args.spares)
    components, units = read_def(args.def_file)
    instances, missing, text = read_netlist(args.netlist, spares)
    taken = read_taken(args.taken) if args.taken else {}
    cell_pins = read_lef(args.lef)
    chained, unchained = read_chains(args.chains) if args.chains else (None, set())
    counts = pin_counts(text) if taken else {}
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

    # The change's record against the list
    for name, (master, island, _) in taken.items():
        if name not in spares:
            problems.append(f"{name}: on the record, not a listed spare")
            continue
        if spares[name][0] != master:
            problems.append(f"{name}: {master} on the record, {spares[name][0]} listed")
        if spares[name][4] != island:
            problems.append(f"{name}: island {island} on the record, {spares[name][4]} listed")
    for name in spares:
        if name in taken and name not in used:
            problems.append(f"{name}: taken, not marked used in the list")
        elif name in used and name not in taken:
            problems.append(f"{name}: marked used in the list, not on the record")

    # Connections against the netlist: a free spare has its inputs on its
    # own tie, its clock on a tree net and nothing else connected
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

        # A taken spare has every pin wired and its output loaded. Unused
        # logic inputs may stay on the tie, a flip-flop's data and scan
        # pins may not.
        if name in taken:
            if len(tied) > 1:
                problems.append(f"{name}_tie: drives {len(tied)} nets")
            if master not in cell_pins:
                problems.append(f"{name}: {master} not in the LEF")
                continue
            for pin, direction in sorted(cell_pins[master].items()):
                net = pins.get(pin, "")
                if not net:
                    problems.append(f"{name}: pin {pin} on nothing")
                elif direction == "OUTPUT" and counts.get(net, 0) < 2:
                    problems.append(f"{name}: pin {pin} on {net}, which has no load")
                elif pin == "CLK" and not net.startswith("clknet_"):
                    problems.append(f"{name}: pin CLK on {net}, not on a clock leaf")
                elif master.startswith("SDF") and pin in ("D", "SI", "SE") and net in tied:
                    problems.append(f"{name}: pin {pin} still on its tie")
            if master.startswith("SDF"):
                if chained is None:
                    problems.append(f"{name}: taken flip-flop, no chain view to find it in")
                elif name not in chained:
                    problems.append(f"{name}: on no chain of {args.chains}")
                elif name in unchained:
                    problems.append(f"{name}: on chain {chained[name]}, also listed as unchained")
            continue

        if any(net and net not in tied and not (pin == "CLK" and net.startswith("clknet_"))
               for pin, net in pins.items()):
            problems.append(f"{name}: taken but not on the record")
        if len(tied) != 1:
            problems.append(f"{name}_tie: drives {len(tied)} nets")
        for pin, net in pins.items():
            if pin == "CLK" and net.startswith("clknet_"):
                continue
            if net not in tied:
                problems.append(f"{name}: pin {pin} on {net or 'nothing'}, not on its tie")

    # Free spare flip-flops stay off the chains, listed as unchained
    if chained is not None:
        for name, (master, *_) in spares.items():
            if not master.startswith("SDF") or name in taken:
                continue
            if name in chained:
                problems.append(f"{name}: on chain {chained[name]} of {args.chains}, not on the record")
            elif name not in unchained:
                problems.append(f"{name}: not listed as unchained in {args.chains}")

    masters = {}
    for master, *_ in spares.values():
        masters[master] = masters.get(master, 0) + 1
    with open(args.record, "w") as record:
        record.write(f"{'spares:':18} {args.spares}\n")
        record.write(f"{'spares:':18} {len(spares)} listed, "
                     + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "\n")
        if args.taken:
            record.write(f"{'spares:':18} {len(taken)} taken in {args.taken}, {len(used)} marked used in the list\n")
        if args.chains:
            record.write(f"{'spares:':18} flip-flops against {args.chains}\n")
        record.write(f"{'spares:':18} {len(unlisted)} unlisted in the DEF, "
                     f"{len(problems)} differences in placement or connection\n")
        for problem in problems[:20]:
            record.write(f"{'spares:':18} {problem}  differs\n")
        passed = bool(spares) and not problems
        record.write(f"spares: {'passed' if passed else 'failed'}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
