#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spares.py    Metal-only ECO mapped onto spare cells
# ------------------------------------------------------------------
"""Maps a functional change onto the spare cells of a routed release.

Usage: eco_spares.py --points FILE --new synth.v --start final.v --def final.def
                     --spares LIST --chains LIST --lib FILE... --mapper COMMAND
                     [--hold PORT=VALUE]... [--exclude-output PATTERN]...
                     --work DIR --edits FILE --record FILE --taken FILE

The endpoints where the patched synthesis (--new) differs from the
release's final netlist (--start) are found by simulation and then by
proof, registers being cut points and new registers free inputs. Each
of them must be an edit point of --points, which gives its next value
as an expression of release signals, of its own release net ('old') and
of the new registers. A differing endpoint without an edit point would
need its cone copied, and stops the script. The expressions of each
island group are mapped onto the spare kinds by --mapper, the gates and
new registers are given the nearest free spares of their kind in the
group's islands, long nets get spare buffers, and each new register
joins a scan chain between two core clock registers. The patched
netlist is then proved equal to --new between registers, and the edit
commands, the ECO record and the list of taken spares are written.
"""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

NET_PREFIX = "eco2_"
SPARE_KINDS = ("BUFx2_ASAP7_75t_L", "INVx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
               "AOI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
               "XOR2x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L")
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_BUFFER = "BUFx2_ASAP7_75t_L"

# A net of the change longer than this, driver to load, gets a chain of
# spare buffers to each cluster of far loads, one for each span
BUFFER_SPAN_UM = 32.0
CLUSTER_UM = 20.0

# Combinational depth that the mapping of each group is timed for, ps
MAPPING_PERIOD_PS = 300

# Passes that move each gate to the spare nearest the pins on its nets
PLACEMENT_PASSES = 4

# Loads that a spare gate or register drives itself
MAX_FANOUT = 4

# Release nets with more pins than this don't place the gates on them
WIDE_NET = 8

# Proof rounds that may each add differing endpoints
PROOF_ROUNDS = 8


def fail(message):
    print(f"eco_spares: {message}", file=sys.stderr)
    sys.exit(1)


# ==================================================================
# Edit points
# ==================================================================


class Points:
    def __init__(self):
        self.groups = {}
        self.kinds = {}
        self.signals = {}
        self.registers = {}
        self.defines = defaultdict(list)
        self.points = []


def expand(text, bit):
    return text.replace("[*]", f"[{bit}]") if bit is not None else text


def read_points(path):
    points = Points()
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "group":
            islands = words[2:words.index("kinds")] if "kinds" in words else words[2:]
            points.groups[words[1]] = [int(word) for word in islands]
            if "kinds" in words:
                points.kinds[words[1]] = tuple(words[words.index("kinds") + 1:])
        elif words[0] == "signal":
            if len(words) < 5 or words[3] not in ("register", "pin"):
                fail(f"{where}: signal NAME WIDTH register NAME | pin INSTANCE PIN")
            points.signals[words[1]] = (int(words[2]), words[3], words[4:])
        elif words[0] == "register":
            if len(words) != 5:
                fail(f"{where}: register NAME WIDTH SYNTHESIS_NAME GROUP")
            points.registers[words[1]] = (int(words[2]), words[3], words[4])
        elif words[0] == "define":
            match = re.match(r"define\s+(\w+)\s+(\w+)\s*=\s*(.+)$", line)
            if not match:
                fail(f"{where}: define GROUP NAME = EXPRESSION")
            points.defines[match.group(1)].append((match.group(2), match.group(3)))
        elif words[0] == "point":
            match = re.match(r"point\s+(\w+)\s+(\S+)\s+(\w+)\s+(\d+)(?::(\d+))?\s*=\s*(.+)$", line)
            if not match:
                fail(f"{where}: point GROUP INSTANCE PIN BITS|FIRST:END = EXPRESSION")
            group, instance, pin, first, end, expression = match.groups()
            bits = range(int(first), int(end)) if end else range(int(first))
            for bit in (bits if "[*]" in instance else [None]):
                points.points.append((group, expand(instance, bit), pin, expand(expression, bit)))
        else:
            fail(f"{where}: unparsed line")
    for group, *_ in points.points:
        if group not in points.groups:
            fail(f"point in unknown group {group}")
    return points


# ==================================================================
# Places and lists of the release
# ==================================================================


def unescape(name):
    return name.replace("\\", "")


def read_places(path):
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"{path}: no placed components")
    return places


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 6:
            fail(f"{path}: unparsed line: {line.rstrip()}")
        name, master, x, y, _, island = fields[:6]
        spares[name] = (master, float(x), float(y), int(island))
    return spares


def read_chains(path):
    chains = defaultdict(list)
    lengths = {}
    summary = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[4])
            summary[int(fields[1])] = fields[2:]
        elif len(fields) == 5:
            chains[int(fields[0])].append((fields[2], fields[3], unescape(fields[4])))
        else:
            fail(f"{path}: unparsed line: {line.rstrip()}")
    return chains, lengths, summary


def write_chains(path, chains, summary):
    with open(path, "w") as file:
        file.write("# Scan chains of boarfish_voq in shift order, written by scripts/eco_spares.py\n")
        file.write("# chain  scan_in  scan_out  registers  lockup_latches  inverting\n")
        for chain in sorted(summary):
            file.write(f"chain {chain} {' '.join(summary[chain])}\n")
        file.write("# chain  position  kind  clock  instance\n")
        for chain in sorted(chains):
            position = 0
            for kind, clock, name in chains[chain]:
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                if kind == "flop":
                    file.write(f"{chain} {position} {kind} {clock} {escaped}\n")
                    position += 1
                else:
                    file.write(f"{chain} - {kind} {clock} {escaped}\n")


# ==================================================================
# Differences between the release and the patched synthesis
# ==================================================================


def differing_endpoints(new, start, held, exclude, work):
    def states(name):
        return cones.random_value("state:" + name)

    after = new.simulate(held, states, new.order())
    before = start.simulate(held, states, start.order())
    new_points = cones.endpoints(new)
    start_points = cones.endpoints(start)
    differing = set()
    for key, net in new_points.items():
        if key[0] == "" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in exclude):
            continue
        if key in start_points and cones.value_of(after, net) != cones.value_of(before, start_points[key]):
            differing.add(key)
    print(f"eco_spares: {len(differing)} endpoints differ in simulation")

    # Rare differences: the proof names what simulation missed
    for round_number in range(PROOF_ROUNDS):
        pattern, failing = prove_except(new, start, held, exclude, differing, work)
        if pattern is None:
            print(f"eco_spares: every other shared endpoint proved equal ({failing} endpoints)")
            return differing
        if not failing:
            fail("the proof found a difference but named no endpoint")
        differing.update(failing)
        print(f"eco_spares: proof round {round_number + 1} adds {len(failing)} endpoints")
    fail(f"differing endpoints still grow after {PROOF_ROUNDS} proof rounds")


def prove_except(new, other, held, exclude, skipped, work):
    """cones.prove with some endpoints left out of the comparison."""
    saved = cones.endpoints
    cones.endpoints = lambda model, saved=saved: (
        {key: net for key, net in saved(model).items() if key not in skipped})
    try:
        return cones.prove(new, other, held, exclude, work)
    finally:
        cones.endpoints = saved


# ==================================================================
# Mapping onto the spare kinds
# ==================================================================


def map_group(group, inputs, defines, outputs, mapper, work, kinds):
    """Writes one module of the group's edits and maps it onto spare kinds."""
    lines = [f"module eco_{group} ("]
    ports = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, width, expression in defines:
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
        lines.append(f"  assign {name} = {expression};")
    for name, expression in outputs:
        lines.append(f"  assign {name} = {expression};")
    lines.append("endmodule")
    source = f"{work}/eco_{group}.sv"
    mapped = f"{work}/eco_{group}.v"
    constraints = f"{work}/eco_{group}.sdc"
    with open(source, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Timed from every input to every output, so that the logic is built
    # for depth and not for area
    with open(constraints, "w") as file:
        file.write(f"create_clock -name eco -period {MAPPING_PERIOD_PS}\n")
        file.write("set_input_delay 0 -clock eco [all_inputs]\n")
        file.write("set_output_delay 0 -clock eco [all_outputs]\n")
    result = subprocess.run(mapper.split() + [f"eco_{group}", source, mapped, " ".join(kinds), constraints],
                            capture_output=True, text=True)
    with open(f"{work}/eco_{group}.log", "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(mapped):
        fail(f"mapping of group {group} failed, log in {work}/eco_{group}.log")
    return read_mapped(mapped)


def read_mapped(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    gates = []
    aliases = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[match.group(1)] = match.group(2)
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in SPARE_KINDS:
            fail(f"{path}: the mapping used {master}, which is no spare kind")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]+)\s*\)", body))
        gates.append((name, master, pins))
    return gates, aliases


# ==================================================================
# Main
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("points", "new", "start", "def", "spares", "chains", "mapper", "work", "edits",
                   "record", "taken", "chains-out"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--exclude-output", action="append", default=[])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    points = read_points(args.points)
    cells = cones.read_liberty(args.lib)
    new = cones.Model(cones.read_netlist(args.new), cells)
    start_netlist = cones.read_netlist(args.start)
    start = cones.Model(start_netlist, cells)
    places = read_places(getattr(args, "def"))
    spares = read_spares(args.spares)
    chains, chain_lengths, chain_summary = read_chains(args.chains)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = cones.MASK if value == "1" else 0

    # ==============================================================
    # Differences and their edit points
    # ==============================================================

    added_registers = sorted(name for name in new.netlist.instances
                             if new.source(name) and name not in start.netlist.instances)
    register_of = {}
    for signal, (width, pattern, group) in points.registers.items():
        for bit in range(width):
            base = f"{pattern}[{bit}]" if width > 1 else pattern
            found = [name for name in added_registers if name.split("$")[0] == base]
            if len(found) != 1:
                fail(f"new register {base} is {'missing from' if not found else 'ambiguous in'} the patched synthesis")
            register_of[(signal, bit)] = found[0]
    unlisted = sorted(set(added_registers) - set(register_of.values()))
    if unlisted:
        fail(f"new registers without an entry: {' '.join(unlisted)}")

    # The differing endpoints depend on the two netlists alone, and their
    # proof takes minutes, so they are kept in the work folder by digest
    digest = hashlib.sha256()
    for path in (args.new, args.start):
        digest.update(open(path, "rb").read())
    digest.update(" ".join(sorted(args.hold + args.exclude_output)).encode())
    cache = f"{args.work}/differing.txt"
    differing = None
    if os.path.exists(cache):
        lines = open(cache).read().splitlines()
        if lines and lines[0] == digest.hexdigest():
            differing = {tuple(line.split("\t")) for line in lines[1:]}
            print(f"eco_spares: {len(differing)} differing endpoints from {cache}")
    if differing is None:
        differing = differing_endpoints(new, start, held, args.exclude_output, args.work)
        with open(cache, "w") as file:
            file.write(digest.hexdigest() + "\n")
            for name, pin in sorted(differing):
                file.write(f"{name}\t{pin}\n")
    endpoint_names = {}
    for group, instance, pin, expression in points.points:
        matches = [name for name in list(start.netlist.instances) + added_registers
                   if name == instance or name.split("$")[0] == instance]
        if len(matches) != 1:
            fail(f"edit point {instance} matches {len(matches)} cells")
        endpoint_names[(instance, pin)] = matches[0]
    edited = {(name, pin) for (instance, pin), name in endpoint_names.items() if name not in added_registers}
    uncovered = sorted(differing - edited)
    if uncovered:
        for name, pin in uncovered:
            print(f"eco_spares: {name or 'port'} {pin} differs from the release and has no single-point edit; "
                  f"it would need its cone copied", file=sys.stderr)
        fail(f"{len(uncovered)} differing endpoints have no edit point")
    idle = sorted(edited - differing)
    if idle:
        fail("edit points where the patched synthesis equals the release: "
             + " ".join(f"{name}/{pin}" for name, pin in idle))
    print(f"eco_spares: {len(differing)} differing endpoints, each with its edit point, "
          f"and {len(added_registers)} new registers")

    # ==============================================================
    # Release nets that the edits read
    # ==============================================================

    def register_net(name):
        """The release net of a register's value, and whether it is inverted.

        The kit's flip-flops give the complement of the stored value on QN."""
        found = [instance for instance in start.netlist.instances
                 if instance.split("$")[0] == name and start.source(instance)]
        if len(found) != 1:
            fail(f"signal register {name} matches {len(found)} registers of the release")
        master, pins = start.netlist.instances[found[0]]
        for pin in ("QN", "Q"):
            if pin in pins and pin in cells[master].functions:
                return pins[pin], pin == "QN", found[0]
        fail(f"register {found[0]} drives no net")

    def pin_net(instance, pin):
        found = [name for name in start.netlist.instances if name.split("$")[0] == instance]
        if len(found) != 1:
            fail(f"signal cell {instance} matches {len(found)} cells of the release")
        net = start.netlist.instances[found[0]][1].get(pin)
        if net is None:
            fail(f"{found[0]} has no net on {pin}")
        return net, False, found[0]

    bindings = {}
    for signal, (width, kind, words) in points.signals.items():
        for bit in range(width):
            if kind == "register":
                base = f"{words[0]}[{bit}]" if width > 1 else words[0]
                bindings[f"{signal}[{bit}]" if width > 1 else signal] = register_net(base)
            else:
                instance = words[0].replace("[*]", f"[{bit}]")
                bindings[f"{signal}[{bit}]" if width > 1 else signal] = pin_net(instance, words[1])

    # ==============================================================
    # Mapping of each group
    # ==============================================================

    # Module port names are plain; each carries a release net, a new
    # register's output or an endpoint's own net
    spare_used = {}
    net_loads = defaultdict(list)
    gate_records = []
    endpoint_nets = {}
    flop_of = {}

    # New registers take spare flip-flops once their group's logic is
    # placed; their outputs are new nets now
    new_register_net = {}
    for (signal, bit), name in register_of.items():
        key = f"{signal}[{bit}]" if points.registers[signal][0] > 1 else signal
        new_register_net[key] = (NET_PREFIX + re.sub(r"\W", "_", key) + "_n", name)

    gate_count = 0
    net_count = 0
    by_group = defaultdict(list)
    for index, (group, instance, pin, expression) in enumerate(points.points):
        by_group[group].append((index, instance, pin, expression))

    widths = {name: width for name, (width, _, _) in points.signals.items()}
    widths.update({name: width for name, (width, _, _) in points.registers.items()})

    def bit_key(name, bit):
        return f"{name}[{bit}]" if widths[name] > 1 else name

    def inverted(key):
        return key in new_register_net or bindings[key][1]

    mapped_groups = {}
    for group, items in by_group.items():
        inputs = {}
        body = []
        defines = points.defines.get(group, [])
        texts = [expression for _, expression in defines] + [expression for _, _, _, expression in items]
        used = sorted({word for text in texts for word in re.findall(r"\b[A-Za-z_]\w*", text)} & set(widths))

        # Each bit of a signal is a port of its own, in the polarity of
        # its release net
        for name in used:
            bits = []
            for bit in range(widths[name]):
                key = bit_key(name, bit)
                port = f"{name}_b{bit}" + ("_n" if inverted(key) else "")
                inputs[port] = ("signal", key)
                bits.append(f"~{port}" if inverted(key) else port)
            body.append((name, widths[name], "{" + ", ".join(reversed(bits)) + "}"))
        for name, expression in defines:
            body.append((name, 1, expression))
        outputs = []
        for index, instance, pin, expression in items:
            if re.search(r"\bold\b", expression):
                inputs[f"old_p{index}"] = ("old", f"p{index}")
                expression = re.sub(r"\bold\b", f"old_p{index}", expression)
            outputs.append((f"out_p{index}", expression))
        kinds = points.kinds.get(group, SPARE_KINDS)
        unknown = sorted(set(kinds) - set(SPARE_KINDS))
        if unknown:
            fail(f"group {group} names kinds that no spare has: {' '.join(unknown)}")
        gates, aliases = map_group(group, list(inputs), body, outputs, args.mapper, args.work, kinds)
        mapped_groups[group] = (inputs, gates, aliases, items)
        print(f"eco_spares: group {group}: {len(items)} edit points, {len(gates)} gates")

    # ==============================================================
    # Nets of the patched netlist
    # ==============================================================

    instances = {name: (master, dict(pins)) for name, (master, pins) in start.netlist.instances.items()}
    taken = {}

    def fresh_net():
        nonlocal net_count
        net_count += 1
        return f"{NET_PREFIX}n{net_count}"

    gate_nets = {}
    placements = {}
    gate_list = []
    for group, (inputs, gates, aliases, items) in mapped_groups.items():
        local = {}

        def resolve(name, local=local, inputs=inputs, aliases=aliases, items=items):
            while name in aliases:
                name = aliases[name]
            if name in inputs:
                kind, token = inputs[name]
                if kind == "old":
                    index = int(token[1:])
                    _, instance, pin, _ = points.points[index]
                    cell = endpoint_names[(instance, pin)]
                    return instances[cell][1][pin] if cell in instances else None
                if token in new_register_net:
                    return new_register_net[token][0]
                return bindings[token][0]
            if name not in local:
                local[name] = fresh_net()
            return local[name]

        for name, master, pins in gates:
            connections = {pin: resolve(net) for pin, net in pins.items()}
            gate_list.append((group, name, master, connections))
        for index, instance, pin, expression in items:
            endpoint_nets[(instance, pin)] = resolve(f"out_p{index}")

    # ==============================================================
    # Spares for the gates and registers
    # ==============================================================

    free = defaultdict(list)
    for name, (master, x, y, island) in spares.items():
        free[master].append(name)

    # Pins of the release on each net, for the gates' target places
    release_pins = defaultdict(list)
    for name, (master, pins) in start.netlist.instances.items():
        if name in spares or name.endswith("_tie"):
            continue
        for pin, net in pins.items():
            release_pins[net].append(name)

    def net_place(net):
        names = [name for name in release_pins.get(net, []) if name in places][:24]
        if not names:
            return None
        return (sum(places[name][0] for name in names) / len(names),
                sum(places[name][1] for name in names) / len(names))

    islands_of = points.groups
    targets = {}
    for group, name, master, connections in gate_list:
        xs, ys = [], []
        for net in connections.values():
            place = net_place(net)
            if place:
                xs.append(place[0])
                ys.append(place[1])
        targets[name + "@" + group] = (sum(xs) / len(xs), sum(ys) / len(ys)) if xs else None

    # Endpoints pull the gates that drive them
    for (instance, pin), net in endpoint_nets.items():
        cell = endpoint_names[(instance, pin)]
        if cell in places:
            for group, name, master, connections in gate_list:
                if net in connections.values():
                    targets[name + "@" + group] = places[cell]

    assignment = {}
    order = sorted(gate_list, key=lambda gate: (gate[0], targets.get(gate[1] + "@" + gate[0]) is None, gate[1]))
    for group, name, master, connections in order:
        target = targets.get(name + "@" + group)
        candidates = [spare for spare in free[master] if spares[spare][3] in islands_of[group]]
        if not candidates:
            fail(f"no free {master} left in the islands of group {group}")
        if target is None:
            island_places = [(spares[spare][1], spares[spare][2]) for spare in candidates]
            target = (sum(x for x, _ in island_places) / len(island_places),
                      sum(y for _, y in island_places) / len(island_places))
        best = min(candidates, key=lambda spare: abs(spares[spare][1] - target[0]) + abs(spares[spare][2] - target[1]))
        free[master].remove(best)
        assignment[(group, name)] = best
        places[best] = (spares[best][1], spares[best][2])

    # Registers: the spare flip-flop of the group nearest the gates on
    # its data and output nets
    for key, (net, register) in new_register_net.items():
        signal = key.split("[")[0]
        group = points.registers[signal][2]
        own = {net} | {endpoint_nets[point] for point, cell in endpoint_names.items() if cell == register}
        near = [assignment[(g, n)] for g, n, m, c in gate_list if own & set(c.values())]
        candidates = [spare for spare in free[SPARE_FLOP] if spares[spare][3] in islands_of[group]]
        if not candidates:
            fail(f"no free spare flip-flop left in the islands of group {group}")
        if near:
            target = (sum(spares[s][1] for s in near) / len(near), sum(spares[s][2] for s in near) / len(near))
        else:
            target = (spares[candidates[0]][1], spares[candidates[0]][2])
        best = min(candidates, key=lambda spare: abs(spares[spare][1] - target[0]) + abs(spares[spare][2] - target[1]))
        free[SPARE_FLOP].remove(best)
        flop_of[register] = best
        places[best] = (spares[best][1], spares[best][2])

    # Each gate, then each register, moves to the free spare of its kind
    # nearest the mean place of every other pin on its nets
    # A release net with many pins, such as the core reset's, spreads over
    # the die and would pull a gate away from its other nets
    def pin_places(net, own):
        release = release_pins.get(net, [])
        found = [places[name] for name in release if name in places and name != own] if len(release) <= WIDE_NET else []
        for (group_name, name), spare in assignment.items():
            if spare != own and net in gate_connections[(group_name, name)].values():
                found.append(places[spare])
        for register, spare in flop_of.items():
            if spare != own and net in register_nets[register]:
                found.append(places[spare])
        return found

    gate_connections = {(group, name): connections for group, name, master, connections in gate_list}
    register_nets = {}
    for key, (net, register) in new_register_net.items():
        register_nets[register] = {net} | {endpoint_nets[point] for point, cell in endpoint_names.items()
                                           if cell == register}

    # Each net counts once, by the mean place of its other pins, so that
    # a net with many pins can't outweigh the gate's other nets
    # A gate on the path from a release endpoint's old net to the
    # endpoint carries the latest arrival, so it stands by the endpoint
    anchors = defaultdict(list)
    for index, (group, instance, pin, expression) in enumerate(points.points):
        cell = endpoint_names[(instance, pin)]
        if cell in added_registers or cell not in places:
            continue
        anchors[endpoint_nets[(instance, pin)]].append(places[cell])
        if re.search(r"\bold\b", expression):
            anchors[start.netlist.instances[cell][1][pin]].append(places[cell])

    def move(current, master, nets, allowed):
        anchored = [place for net in nets for place in anchors.get(net, [])]
        found = [(sum(x for x, _ in anchored) / len(anchored), sum(y for _, y in anchored) / len(anchored))] \
            if anchored else []
        for net in nets if not anchored else []:
            others = pin_places(net, current)
            if others:
                found.append((sum(x for x, _ in others) / len(others), sum(y for _, y in others) / len(others)))
        if not found:
            return current
        target = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
        free[master].append(current)
        candidates = [spare for spare in free[master] if spares[spare][3] in allowed]
        best = min(candidates, key=lambda spare: abs(spares[spare][1] - target[0]) + abs(spares[spare][2] - target[1]))
        free[master].remove(best)
        places[best] = (spares[best][1], spares[best][2])
        return best

    for placement_pass in range(PLACEMENT_PASSES):
        for group, name, master, connections in gate_list:
            assignment[(group, name)] = move(assignment[(group, name)], master, set(connections.values()),
                                             islands_of[group])
        for register in list(flop_of):
            signal = next(k for k, (n, r) in new_register_net.items() if r == register).split("[")[0]
            flop_of[register] = move(flop_of[register], SPARE_FLOP, register_nets[register],
                                     islands_of[points.registers[signal][2]])

    # ==============================================================
    # Edits
    # ==============================================================

    edits = []
    touched = set()

    def connect(instance, pin, net):
        old = instances[instance][1].get(pin)
        if old == net:
            return
        if old is not None:
            touched.add(old)
        instances[instance][1][pin] = net
        touched.add(net)
        edits.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")

    created = set()

    def create(net):
        if net not in created and net.startswith(NET_PREFIX):
            created.add(net)
            edits.append(f"eco_net {{{net}}}")

    for group, name, master, connections in gate_list:
        spare = assignment[(group, name)]
        for pin, net in connections.items():
            create(net)
            connect(spare, pin, net)
        taken[spare] = (master, spares[spare][3], "logic")

    for register, spare in flop_of.items():
        key = next(k for k, (n, r) in new_register_net.items() if r == register)
        output = new_register_net[key][0]
        create(output)
        connect(spare, "QN", output)
        taken[spare] = (SPARE_FLOP, spares[spare][3], register.split("$")[0])

    # Endpoints move to their new nets
    for (instance, pin), net in endpoint_nets.items():
        cell = endpoint_names[(instance, pin)]
        target = flop_of.get(cell, cell)
        create(net)
        connect(target, pin, net)

    # ==============================================================
    # Long nets
    # ==============================================================

    # Drivers and loads of the nets that the change made or extended,
    # clocks and ties aside
    eco_cells = set(taken) | set(flop_of.values())
    for (instance, pin), net in endpoint_nets.items():
        eco_cells.add(flop_of.get(endpoint_names[(instance, pin)], endpoint_names[(instance, pin)]))
    pins_by_net = defaultdict(list)
    for instance in eco_cells:
        master = instances[instance][0]
        for pin, net in instances[instance][1].items():
            if pin in cells[master].clocks or net.endswith("_tied"):
                continue
            if instance not in taken and instance not in flop_of.values() and not net.startswith(NET_PREFIX):
                continue
            pins_by_net[net].append((instance, pin))
    buffers = []
    for net in sorted(pins_by_net):
        driver = start.driver.get(net)
        driver_cell = None
        if driver:
            driver_cell = driver[0]
        for instance, pin in pins_by_net[net]:
            master = instances[instance][0]
            if pin not in cells[master].inputs:
                driver_cell = instance
        if driver_cell is None or driver_cell not in places:
            continue
        dx, dy = places[driver_cell]
        far = [(instance, pin) for instance, pin in pins_by_net[net]
               if pin in cells[instances[instance][0]].inputs and instance in places
               and abs(places[instance][0] - dx) + abs(places[instance][1] - dy) > BUFFER_SPAN_UM]
        if not far:
            continue
        clusters = []
        for load in sorted(far, key=lambda item: places[item[0]]):
            x, y = places[load[0]]
            for cluster in clusters:
                cx, cy = places[cluster[0][0]]
                if abs(cx - x) + abs(cy - y) <= CLUSTER_UM:
                    cluster.append(load)
                    break
            else:
                clusters.append([load])
        for cluster in clusters:
            fx = sum(places[instance][0] for instance, _ in cluster) / len(cluster)
            fy = sum(places[instance][1] for instance, _ in cluster) / len(cluster)
            count = max(1, int((abs(fx - dx) + abs(fy - dy)) // BUFFER_SPAN_UM))
            stops = [(dx + (fx - dx) * step / count, dy + (fy - dy) * step / count) for step in range(1, count + 1)]
            feed = net
            for sx, sy in stops:
                candidates = free[SPARE_BUFFER]
                if not candidates:
                    fail("no free spare buffer left")
                best = min(candidates, key=lambda spare: abs(spares[spare][1] - sx) + abs(spares[spare][2] - sy))
                free[SPARE_BUFFER].remove(best)
                places[best] = (spares[best][1], spares[best][2])
                output = fresh_net()
                create(output)
                connect(best, "A", feed)
                connect(best, "Y", output)
                taken[best] = (SPARE_BUFFER, spares[best][3], "buffer")
                buffers.append((best, net))
                feed = output
            for instance, pin in cluster:
                connect(instance, pin, feed)
    print(f"eco_spares: {len(buffers)} spare buffers on long nets")

    # A new register's output is weak and also carries its scan chain, so
    # a spare buffer beside it drives every functional load
    fanout_buffers = 0
    for register, spare in sorted(flop_of.items()):
        net = instances[spare][1]["QN"]
        loads = [(instance, load_pin) for instance, (load_master, pins) in instances.items()
                 for load_pin, other in pins.items()
                 if other == net and load_pin in cells[load_master].inputs]
        candidates = free[SPARE_BUFFER]
        if not candidates:
            fail("no free spare buffer left")
        best = min(candidates, key=lambda other: abs(spares[other][1] - places[spare][0])
                   + abs(spares[other][2] - places[spare][1]))
        free[SPARE_BUFFER].remove(best)
        places[best] = (spares[best][1], spares[best][2])
        output = fresh_net()
        create(output)
        connect(best, "A", net)
        connect(best, "Y", output)
        taken[best] = (SPARE_BUFFER, spares[best][3], "buffer")
        buffers.append((best, net))
        fanout_buffers += 1
        for instance, load_pin in loads:
            connect(instance, load_pin, output)

    # A gate of the smallest size drives at most MAX_FANOUT loads; the
    # rest go in groups to spare buffers near each group
    for spare in sorted(taken):
        master = instances[spare][0]
        if master in (SPARE_BUFFER, SPARE_FLOP):
            continue
        for pin, net in list(instances[spare][1].items()):
            if pin in cells[master].inputs or net.endswith("_tied"):
                continue
            loads = sorted(((instance, load_pin) for instance, (load_master, pins) in instances.items()
                            for load_pin, other in pins.items()
                            if other == net and load_pin in cells[load_master].inputs and instance in places),
                           key=lambda item: (abs(places[item[0]][0] - places[spare][0])
                                             + abs(places[item[0]][1] - places[spare][1])))
            if len(loads) <= MAX_FANOUT:
                continue
            kept = loads[:MAX_FANOUT - 1]
            rest = loads[MAX_FANOUT - 1:]
            for start_index in range(0, len(rest), MAX_FANOUT):
                chunk = rest[start_index:start_index + MAX_FANOUT]
                cx = sum(places[instance][0] for instance, _ in chunk) / len(chunk)
                cy = sum(places[instance][1] for instance, _ in chunk) / len(chunk)
                candidates = free[SPARE_BUFFER]
                if not candidates:
                    fail("no free spare buffer left")
                best = min(candidates, key=lambda other: abs(spares[other][1] - cx) + abs(spares[other][2] - cy))
                free[SPARE_BUFFER].remove(best)
                places[best] = (spares[best][1], spares[best][2])
                output = fresh_net()
                create(output)
                connect(best, "A", net)
                connect(best, "Y", output)
                taken[best] = (SPARE_BUFFER, spares[best][3], "buffer")
                buffers.append((best, net))
                fanout_buffers += 1
                for instance, load_pin in chunk:
                    connect(instance, load_pin, output)
    print(f"eco_spares: {fanout_buffers} spare buffers for fanout")

    # ==============================================================
    # Scan chains
    # ==============================================================

    # At most two new registers on a chain, and no chain more than two
    # longer than the shortest
    lengths = dict(chain_lengths)
    shortest = min(lengths.values())
    per_chain = defaultdict(int)
    scan_rows = []
    for register, spare in sorted(flop_of.items()):
        fx, fy = places[spare]
        best = None
        for chain, elements in chains.items():
            if per_chain[chain] >= 2 or lengths[chain] + 1 > shortest + 2:
                continue
            for index in range(len(elements) - 1):
                kind, clock, name = elements[index]
                next_kind, next_clock, next_name = elements[index + 1]
                if kind != "flop" or next_kind != "flop" or clock != "clk" or next_clock != "clk":
                    continue
                if next_name not in places:
                    fail(f"chain register {next_name} is not placed")
                distance = abs(places[next_name][0] - fx) + abs(places[next_name][1] - fy)
                if best is None or distance < best[0]:
                    best = (distance, chain, index + 1, next_name)
        if best is None:
            fail(f"no chain place for {register}")
        distance, chain, position, successor = best
        scan_net = instances[successor][1]["SI"]
        enable_net = instances[successor][1]["SE"]
        output = instances[spare][1]["QN"]
        connect(spare, "SI", scan_net)
        connect(spare, "SE", enable_net)
        connect(successor, "SI", output)
        chains[chain].insert(position, ("flop", "clk", spare))
        lengths[chain] += 1
        scan_in, scan_out, registers, latches, inverting = chain_summary[chain]
        chain_summary[chain] = [scan_in, scan_out, str(int(registers) + 1), latches, str(1 - int(inverting))]
        per_chain[chain] += 1
        scan_rows.append((spare, register, chain, successor, distance))
        print(f"eco_spares: {spare} ({register.split('$')[0]}) into chain {chain} before {successor}, "
              f"{distance:.1f} um")

    # Every input of a taken spare is now off its tie
    for spare, (master, island, role) in taken.items():
        tie = f"{spare}_tied"
        for pin, net in instances[spare][1].items():
            if net == tie and pin != "CLK":
                fail(f"{spare} pin {pin} is left on its tie")

    # ==============================================================
    # Proof between registers
    # ==============================================================

    patched = cones.Netlist()
    patched.inputs = start_netlist.inputs
    patched.outputs = start_netlist.outputs
    rename = {spare: register for register, spare in flop_of.items()}
    patched.instances = {rename.get(name, name): (master, pins) for name, (master, pins) in instances.items()}
    patched_model = cones.Model(patched, cells)
    pattern, result = cones.prove(new, patched_model, held, args.exclude_output, args.work)
    if pattern is not None:
        fail("the mapped netlist differs from the patched synthesis at "
             + " ".join(f"{name or 'port'}/{pin}" for name, pin in result[:20]))
    print(f"eco_spares: mapped netlist proved equal to the patched synthesis at {result} endpoints")

    # ==============================================================
    # Edit commands, record and taken spares
    # ==============================================================

    write_chains(args.chains_out, chains, chain_summary)
    with open(args.edits, "w") as file:
        file.write("# ECO edits on the release's database, written by scripts/eco_spares.py\n")
        file.write("\n".join(edits) + "\n")

    by_island = defaultdict(lambda: defaultdict(int))
    for spare, (master, island, role) in taken.items():
        by_island[island][master] += 1
    touched_nets = sorted(net for net in touched if not net.endswith("_tied"))
    tie_nets = sorted(net for net in touched if net.endswith("_tied"))
    with open(args.record, "w") as file:
        file.write("# ECO record, written by scripts/eco_spares.py before the layout run\n")
        file.write(f"differing_endpoints {len(differing)}\n")
        file.write(f"new_registers {len(flop_of)}\n")
        file.write(f"spares_logic {sum(1 for _, (m, i, r) in taken.items() if r == 'logic')}\n")
        file.write(f"spares_flip_flops {len(flop_of)}\n")
        file.write(f"spares_buffers {len(buffers)}\n")
        file.write(f"nets_touched {len(touched_nets)}\n")
        file.write(f"tie_nets_cut {len(tie_nets)}\n")
        file.write("# island  spares taken by master\n")
        for island in sorted(by_island):
            file.write(f"island {island} " + " ".join(f"{master}={count}" for master, count
                                                     in sorted(by_island[island].items())) + "\n")
        file.write("# chain  spare  register  successor  distance_um\n")
        for spare, register, chain, successor, distance in scan_rows:
            file.write(f"scan {chain} {spare} {register.split('$')[0]} {successor} {distance:.1f}\n")
        file.write("# spare  master  island  use  pins\n")
        for spare in sorted(taken, key=lambda name: [int(part) for part in name.split("_")[1:]]):
            master, island, role = taken[spare]
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(instances[spare][1].items()))
            file.write(f"spare {spare} {master} {island} {role} {pins}\n")
    with open(args.taken, "w") as file:
        file.write("# Spare cells taken up by ECO 2, written by scripts/eco_spares.py\n")
        file.write("# instance  master  island  use\n")
        for spare in sorted(taken, key=lambda name: [int(part) for part in name.split("_")[1:]]):
            master, island, role = taken[spare]
            file.write(f"{spare:<14} {master:<22} {island:3d} {role}\n")
    print(f"eco_spares: {len(taken)} spares taken, {len(touched_nets)} nets touched, "
          f"{len(tie_nets)} ties cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
