#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_cells.py    Synthesized cells counted by unit
# ------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter, deque

# Units in the order of the specification's cell budget. A named
# instance belongs to the first unit whose pattern matches its name.
UNITS = [
    ("scheduler", "Scheduler (deficits, credits, member arbiters)"),
    ("registers", "Registers, AHB-Lite slave and crossing"),
    ("pending", "Pending counts"),
    ("memory", "Memory wrappers and BIST collars"),
    ("backpressure", "Backpressure"),
    ("engine", "Enqueue, dequeue and hazard stage"),
    ("test", "TAP, BIST controller, clock gates, synchronizers"),
    ("buffers", "Buffers from synthesis"),
]

NAME_RULES = [
    ("memory", r"(^|\.)(g_descriptor\[\d+\]\.u_descriptor|u_head_state|u_tail_state|g_bank\[\d+\]\.u_bank)\."),
    ("test", r"(^|\.)u_\w+_gate\.|(^|\.)u_\w*sync\.|^u_tap\.|^u_bist_controller\.|^g_scan_out\["),
    ("pending", r"^u_scheduler\.u_pending_counts\."),
    ("scheduler", r"^u_scheduler\."),
    ("registers", r"^u_registers\.|^u_ahb_slave\."),
    ("backpressure", r"^u_backpressure\."),
    ("engine", r"^u_queue_engine\."),
]

# Synthesis names the cells that it builds itself by number alone
ANONYMOUS = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^BUF")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def pin_directions(libraries):
    """{cell: {pin: direction}} from the Liberty files."""
    directions = {}
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in libraries:
        with open_text(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in group.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
                directions[cell] = {}
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell and pin:
                directions[cell].setdefault(pin, direction)
                pin = None
    return directions


def read_netlist(path):
    """Instances as (name, cell, {pin: [nets]}) of the flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")
    instances = []
    for match in header.finditer(text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        end = text.index(");", match.end())
        pins = {}
        for pin, value in connection.findall(text[match.end():end]):
            nets = [token.replace(" ", "") for token in net.findall(value.strip("{}"))]
            pins[pin] = [token for token in nets if "'" not in token]
        instances.append((name.lstrip("\\"), cell, pins))
    return instances


def unit_of_name(name):
    for unit, pattern in NAME_RULES:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lib)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"unit cells: no instances in {args.netlist}")

    # Drivers and loads of every net
    drivers, loads = {}, {}
    for index, (name, cell, pins) in enumerate(instances):
        if cell not in directions:
            sys.exit(f"unit cells: no Liberty view of {cell} ({name})")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"unit cells: {cell} has no pin {pin} ({name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    loads.setdefault(net, []).append(index)

    # Named instances take the unit of their name
    unit = [None] * len(instances)
    for index, (name, cell, pins) in enumerate(instances):
        if not ANONYMOUS.match(name):
            unit[index] = unit_of_name(name)
            if unit[index] is None:
                sys.exit(f"unit cells: no unit matches {name}")

    def inputs(index):
        cell, pins = instances[index][1], instances[index][2]
        return [net for pin, nets in pins.items() if directions[cell][pin] != "output" for net in nets]

    def outputs(index):
        cell, pins = instances[index][1], instances[index][2]
        return [net for pin, nets in pins.items() if directions[cell][pin] == "output" for net in nets]

    # Each other cell goes with the nearest named instance that it feeds,
    # by a search backwards from the inputs of all named instances at once
    seeds = sorted((index for index in range(len(instances)) if unit[index]), key=lambda i: instances[i][0])
    queue = deque(seeds)
    while queue:
        index = queue.popleft()
        for net in inputs(index):
            driver = drivers.get(net)
            if driver is not None and unit[driver] is None:
                unit[driver] = unit[index]
                queue.append(driver)

    # Cells that feed only ports go with the nearest named instance that
    # drives them, by a search forwards from the named outputs
    fed_forward = 0
    queue = deque(seeds)
    while queue:
        index = queue.popleft()
        for net in outputs(index):
            for load in loads.get(net, []):
                if unit[load] is None:
                    unit[load] = unit[index]
                    fed_forward += 1
                    queue.append(load)

    unassigned = [instances[index][0] for index in range(len(instances)) if unit[index] is None]
    if unassigned:
        sys.exit(f"unit cells: {len(unassigned)} cells belong to no unit, first {unassigned[0]}")

    # Synthesis buffers count on their own
    for index, (name, cell, pins) in enumerate(instances):
        if ANONYMOUS.match(name) and BUFFER.match(cell):
            unit[index] = "buffers"

    macros = [index for index in range(len(instances)) if instances[index][1] in args.macros]
    counts = Counter(unit[index] for index in range(len(instances)) if instances[index][1] not in args.macros)
    named = Counter(unit[index] for index in range(len(instances))
                    if instances[index][1] not in args.macros and not ANONYMOUS.match(instances[index][0]))
    total = sum(counts.values())
    if total + len(macros) != len(instances):
        sys.exit(f"unit cells: rows hold {total + len(macros)} of {len(instances)} instances")

    lines = [f"{'unit':<50} {'named':>7} {'cells':>7}"]
    for key, title in UNITS:
        lines.append(f"{title:<50} {named[key]:>7} {counts[key]:>7}")
    lines.append(f"{'Total':<50} {sum(named.values()):>7} {total:>7}")
    lines.append(f"macros {len(macros)}, instances {len(instances)}, "
                 f"{fed_forward} cells that feed only ports placed forwards")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
