#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py    Functional ECO cones from a resynthesized netlist
# ------------------------------------------------------------------
"""Derives a functional ECO from a resynthesized netlist.

Usage: eco_cones.py --new synth.v --start final.v --lib FILE... [--neutral PATTERN=VALUE]...
                    [--hold PORT=VALUE]... [--exclude-output PATTERN]... --edits FILE --record FILE
                    --work DIR

Both netlists are simulated with the same random values on every port,
register and macro output, matched by name. A net of the new netlist
whose values equal those of a start net, and are not nearly constant,
is reused from the start netlist. New registers that the start netlist
lacks take random values, and in a second simulation the value given by
--neutral, under which the new logic behaves as the old. A changed net
that equals a start net d under the neutral values is rebuilt as d AND,
OR or XOR a net x that depends on the new registers, x copied from the
new netlist, and the loads of d move to the rebuilt net. Such points are
taken greedily, the one that mends most differing endpoints first, and
one that breaks an endpoint is undone. Endpoints that still differ get
their whole cones copied. Gates of the start netlist that lose every
load are swept.

The patched netlist is then proved equal to the new one between
registers (yosys-abc cec) at every register, clock gate and macro input
and every output port. A counterexample becomes a simulation lane of its
own and the derivation starts again; the script fails when no proof is
reached. --edits gets the edit commands for the layout script, --record
the figures of the ECO, --work the proof's files.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

# Random patterns, then lanes for the counterexamples of the proof
RANDOM_WIDTH = 2048
LANES = 64
WIDTH = RANDOM_WIDTH + LANES
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"

# Nets whose values are this close to a constant are never reused, since
# a rare difference would not show in them
RARE = 32

counterexamples = []

# ==================================================================
# Liberty
# ==================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.clocks = set()
        self.functions = {}
        self.state = None
        self.sequential = False
        self.black_box = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return names, eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        direction = None
        for line in open_text(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                if cell.inputs or cell.functions:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                if match.group(1) == "bus":
                    cell.black_box = True
                continue
            if re.match(r"(memory|statetable)\b", line):
                cell.black_box = True
            match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell.sequential = True
                cell.state = (match.group(2), match.group(3))
            if line.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
            if pin is None:
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
            if re.match(r"clock\s*:\s*true", line):
                cell.clocks.add(pin)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and direction == "output":
                cell.functions[pin] = match.group(1)
    for cell in cells.values():
        cell.outputs = {}
        for pin, text in cell.functions.items():
            cell.outputs[pin] = compile_function(text)
    return cells


# ==================================================================
# Netlists
# ==================================================================


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.escaped = set()
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def normal_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip(), True
    return token.replace(" ", ""), False


def read_netlist(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in match.group(5).split(","):
                name, escaped = normal_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if words[0] == "input" else netlist.outputs).extend(bits)
            continue
        if words[0] in ("wire", "tri", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left, _ = normal_name(left)
            right, _ = normal_name(right)
            netlist.alias[left] = right
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unreadable statement: {statement[:120]}")
        master = match.group(1)
        name, escaped = normal_name(match.group(2))
        if escaped:
            netlist.escaped.add(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [part for part in net.strip("{} \n").split(",")]
                for bit, part in enumerate(reversed(parts)):
                    bit_net, escaped_net = normal_name(part)
                    if escaped_net:
                        netlist.escaped.add(bit_net)
                    pins[f"{pin}[{bit}]"] = bit_net
                continue
            net, escaped_net = normal_name(net)
            if escaped_net:
                netlist.escaped.add(net)
            pins[pin] = net
        netlist.instances[name] = (master, pins)
    for name, (master, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = netlist.net(pins[pin])
    netlist.outputs = [(port, netlist.net(port)) for port in netlist.outputs]
    return netlist


# ==================================================================
# Simulation
# ==================================================================


def random_value(key):
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    value = int.from_bytes(digest, "little")
    for lane, pattern in enumerate(counterexamples):
        if key in pattern:
            bit = 1 << (RANDOM_WIDTH + lane)
            value = value | bit if pattern[key] else value & ~bit
    return value


def balanced(value):
    ones = bin(value & ((1 << RANDOM_WIDTH) - 1)).count("1")
    return RARE <= ones <= RANDOM_WIDTH - RARE


def constant(net):
    if re.fullmatch(r"\d+'b0", net):
        return 0
    if re.fullmatch(r"\d+'b1", net):
        return MASK
    return None


class Model:
    """Drivers, loads and a topological order of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = (name, pin)
        for port, net in netlist.outputs:
            self.loads[net].append(("", port))

    def source(self, name):
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        return cell.sequential or cell.black_box

    def order(self):
        pending = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            if self.source(name):
                continue
            cell = self.cells[master]
            count = sum(1 for pin in cell.inputs if pin in pins and pins[pin] in self.driver
                        and not self.source(self.driver[pins[pin]][0]))
            pending[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            master, pins = self.netlist.instances[name]
            for pin in self.cells[master].outputs:
                for load, _ in self.loads.get(pins.get(pin), []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(result) != len(pending):
            raise ValueError(f"combinational loop: {len(pending) - len(result)} gates never become ready")
        return result

    def simulate(self, held, states, order):
        values = {}
        for port in self.netlist.inputs:
            values[port] = held.get(port, random_value("port:" + port))
        for name, (master, pins) in self.netlist.instances.items():
            if not self.source(name):
                continue
            cell = self.cells[master]
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    continue
                text = cell.functions.get(pin, "")
                if cell.state and text in cell.state:
                    state = states(name)
                    values[net] = state if text == cell.state[0] else ~state & MASK
                else:
                    values[net] = random_value(f"output:{name}:{pin}")
        for name in order:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            for pin, (names, function) in cell.outputs.items():
                if pin not in pins:
                    continue
                inputs = {}
                for input_name in names:
                    net = pins.get(input_name)
                    if net is None:
                        raise ValueError(f"{name} ({master}) has no net on {input_name}")
                    value = constant(net)
                    inputs[input_name] = value if value is not None else values[net]
                values[pins[pin]] = function(inputs)
        return values


def endpoints(model):
    """Data inputs of registers, clock gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in model.netlist.instances.items():
        if not model.source(name):
            continue
        cell = model.cells[master]
        for pin, net in pins.items():
            if pin.split("[")[0] in cell.inputs and pin not in cell.clocks:
                result[(name, pin)] = net
    for port, net in model.netlist.outputs:
        result[("", port)] = net
    return result


def value_of(values, net):
    value = constant(net)
    return value if value is not None else values.get(net)


# ==================================================================
# Proof
# ==================================================================

covers = {}


def cover(cell, pin):
    """Rows of the on-set of an output, in the order of its inputs."""
    key = (cell.name, pin)
    if key not in covers:
        names, function = cell.outputs[pin]
        rows = []
        for combination in range(1 << len(names)):
            values = {name: MASK if combination >> index & 1 else 0 for index, name in enumerate(names)}
            if function(values):
                rows.append("".join("1" if combination >> index & 1 else "0" for index in range(len(names))))
        covers[key] = (names, rows)
    return covers[key]


def write_blif(model, held, path, inputs, outputs, exclude):
    """The logic between registers as BLIF: sources in, endpoints out."""
    names = {}

    def net_name(net):
        value = constant(net)
        if value is not None:
            return "constant_one" if value else "constant_zero"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model logic", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs.values()),
             ".names constant_zero", ".names constant_one", "1"]
    for port in model.netlist.inputs:
        if port in held:
            lines += [f".names {net_name(port)}"] + (["1"] if held[port] else [])
        else:
            lines += [f".names {inputs['port:' + port]} {net_name(port)}", "1 1"]
    for name, (master, pins) in model.netlist.instances.items():
        cell = model.cells[master]
        for pin, net in pins.items():
            if model.driver.get(net) != (name, pin):
                continue
            if model.source(name):
                text = cell.functions.get(pin, "")
                if cell.state and text in cell.state:
                    row = "1 1" if text == cell.state[0] else "0 1"
                    lines += [f".names {inputs['state:' + name]} {net_name(net)}", row]
                else:
                    lines += [f".names {inputs[f'output:{name}:{pin}']} {net_name(net)}", "1 1"]
            elif pin in cell.outputs:
                order, rows = cover(cell, pin)
                lines.append(".names " + " ".join([net_name(pins[input_name]) for input_name in order] + [net_name(net)]))
                lines += [f"{row} 1" for row in rows]
    for key, net in endpoints(model).items():
        if key in outputs:
            lines += [f".names {net_name(net)} {outputs[key]}", "1 1"]
    driven = set()
    for line in lines:
        if line.startswith(".names"):
            driven.add(line.split()[-1])
    for net, name in names.items():
        if name not in driven:
            lines += [f".names {name}"]
    lines.append(".end")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def source_keys(model):
    keys = set("port:" + port for port in model.netlist.inputs)
    for name, (master, pins) in model.netlist.instances.items():
        if not model.source(name):
            continue
        cell = model.cells[master]
        for pin, net in pins.items():
            if model.driver.get(net) != (name, pin):
                continue
            text = cell.functions.get(pin, "")
            keys.add("state:" + name if cell.state and text in cell.state else f"output:{name}:{pin}")
    return keys


def prove(new, patched, held, exclude, folder):
    """Combinational equivalence of the two at every shared endpoint.

    Returns None when they are equal, else a counterexample as values of
    source keys."""
    keys = sorted(source_keys(new) | source_keys(patched))
    inputs = {key: f"i{index}" for index, key in enumerate(keys)}
    new_points = endpoints(new)
    shared = sorted(key for key in endpoints(patched) if key in new_points
                    and not (key[0] == "" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in exclude)))
    outputs = {key: f"o{index}" for index, key in enumerate(shared)}
    write_blif(new, held, f"{folder}/new.blif", inputs, outputs, exclude)
    write_blif(patched, held, f"{folder}/patched.blif", inputs, outputs, exclude)
    result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/new.blif {folder}/patched.blif"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None, len(shared)
    if "NOT EQUIVALENT" not in text:
        raise ValueError(f"the equivalence proof gave no verdict:\n{text[-2000:]}")
    match = re.search(r"Input pattern:\s*(.*)", text)
    if not match:
        raise ValueError(f"the equivalence proof gave no counterexample:\n{text[-2000:]}")
    by_name = {name: key for key, name in inputs.items()}
    pattern = {}
    for item in match.group(1).split():
        name, value = item.split("=")
        pattern[by_name[name]] = value == "1"
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
    output_names = {name: key for key, name in outputs.items()}
    failing = [output_names.get(name, name) for name in failed.group(1).split()] if failed else []
    return pattern, failing


# ==================================================================
# ECO
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--neutral", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--exclude-output", action="append", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    new = Model(read_netlist(args.new), cells)
    start = Model(read_netlist(args.start), cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    neutral = [item.split("=") for item in args.neutral]

    # New registers and their values
    added_registers = sorted(name for name in new.netlist.instances
                             if new.source(name) and name not in start.netlist.instances)
    for name in added_registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern, _ in neutral):
            raise ValueError(f"new register {name} has no --neutral value")
    missing = sorted(name for name in start.netlist.instances
                     if start.source(name) and name not in new.netlist.instances
                     and not cells[start.netlist.instances[name][0]].name.startswith(("DLL", "ICG")))
    removed_registers = missing

    def random_states(name):
        return random_value("state:" + name)

    def neutral_states(name):
        for pattern, value in neutral:
            if fnmatch.fnmatchcase(name, pattern):
                master = new.netlist.instances[name][0]
                inverted = cells[master].functions.get("QN") is not None
                bit = MASK if value == "1" else 0
                return ~bit & MASK if inverted else bit
        return random_states(name)

    def derive():
        new_order = new.order()
        start_order = start.order()
        varied = new.simulate(held, random_states, new_order)
        calm = new.simulate(held, neutral_states, new_order)
        before = start.simulate(held, random_states, start_order)

        # Start nets by their values
        def nets_by_value(values):
            table = defaultdict(list)
            for net, value in values.items():
                if balanced(value):
                    table[value].append(net)
            return table

        by_value = nets_by_value(before)

        def buffer_input(model, net):
            driver = model.driver.get(net)
            if driver is None:
                return None
            master, pins = model.netlist.instances[driver[0]]
            if re.match(r"(BUF|HB)", master) and "A" in pins:
                return pins["A"]
            return None

        def roots(model, nets):
            members = set(nets)
            found = [net for net in nets if buffer_input(model, net) not in members]
            return found or list(nets)

        new_register_nets = {net for net, (name, pin) in new.driver.items() if name in added_registers}
        depends = {net for net, value in varied.items() if calm.get(net) != value}
        position = {}
        for index, name in enumerate(new_order):
            for pin, net in new.netlist.instances[name][1].items():
                if new.driver.get(net) == (name, pin):
                    position[net] = index
        for net in new_register_nets:
            position[net] = -1

        # ==============================================================
        # Patch of the start netlist
        # ==============================================================

        instances = {name: (master, dict(pins)) for name, (master, pins) in start.netlist.instances.items()}
        added_cells = {}
        added_nets = set()
        copies = {}
        cone_sizes = {}
        rewired = []
        gate_count = [0]

        def new_net(net):
            name = PREFIX + re.sub(r"[^\w]", "_", net)
            added_nets.add(name)
            return name

        def copy(net, table, counter):
            """The net in the patched netlist that carries a net of the new one."""
            if net in copies:
                return copies[net]
            if constant(net) is not None:
                return net
            if net not in new_register_nets and net not in depends:
                found = table.get(varied.get(net))
                if found:
                    return found[0]
            driver = new.driver.get(net)
            if driver is None:
                if net in new.netlist.inputs:
                    return net
                raise ValueError(f"net {net} of the new netlist has no driver")
            name, pin = driver
            master, pins = new.netlist.instances[name]
            cell = cells[master]
            if name in added_registers:
                target = name
            elif cell.sequential or cell.black_box:
                found = table.get(varied.get(net))
                if found:
                    return found[0]
                raise ValueError(f"changed net {net} is driven by the start register {name}")
            else:
                target = PREFIX + name.strip("_")
                counter.append(target)
            for output_pin, output_net in pins.items():
                if output_pin.split("[")[0] not in cell.inputs:
                    copies[output_net] = new_net(output_net)
            if target not in added_cells:
                connections = {}
                added_cells[target] = (master, connections)
                for input_pin in cell.inputs:
                    if input_pin in pins and input_pin not in cell.clocks:
                        connections[input_pin] = copy(pins[input_pin], table, counter)
                for output_pin in pins:
                    if pins[output_pin] in copies:
                        connections[output_pin] = copies[pins[output_pin]]
            return copies[net]

        def copy_cost(net, table, seen, limit):
            if len(seen) > limit or net in seen or net in copies or constant(net) is not None:
                return
            if net not in new_register_nets and net not in depends and table.get(varied.get(net)):
                return
            driver = new.driver.get(net)
            if driver is None or driver[0] in added_registers:
                return
            seen.add(net)
            master, pins = new.netlist.instances[driver[0]]
            for pin in cells[master].inputs:
                if pin in pins:
                    copy_cost(pins[pin], table, seen, limit)

        def patched_netlist():
            netlist = Netlist()
            netlist.inputs = start.netlist.inputs
            netlist.outputs = start.netlist.outputs
            netlist.instances = dict(instances)
            for name, (master, connections) in added_cells.items():
                netlist.instances[name] = (master, dict(connections))
            return netlist

        new_points = endpoints(new)

        def evaluate():
            model = Model(patched_netlist(), cells)
            after = model.simulate(held, random_states, model.order())
            differing = set()
            points = endpoints(model)
            for key, net in points.items():
                if key[0] == "" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.exclude_output):
                    continue
                if key in new_points and value_of(after, net) != value_of(varied, new_points[key]):
                    differing.add(key)
            return model, after, differing, points

        def move_loads(model, nets, replacement):
            moved = 0
            for net in roots(model, nets):
                for name, pin in list(model.loads.get(net, [])):
                    if not name:
                        raise ValueError(f"a rectified net drives the port {pin}")
                    if name in added_cells:
                        continue
                    instances[name][1][pin] = replacement
                    rewired.append((name, pin, replacement))
                    moved += 1
            return moved

        # New registers and their data cones
        for name in added_registers:
            counter = []
            master, pins = new.netlist.instances[name]
            for pin, net in pins.items():
                if pin in cells[master].inputs and pin not in cells[master].clocks:
                    added_cells.setdefault(name, (master, {}))
                    added_cells[name][1][pin] = copy(net, by_value, counter)
            for pin, net in pins.items():
                if pin in cells[master].functions:
                    copies[net] = new_net(net)
                    added_cells[name][1][pin] = copies[net]
            cone_sizes[name] = len(counter)

        # Rectification: a changed net n of the new netlist that equals the
        # start net d under the neutral values is rebuilt as d AND, OR or
        # XOR a net x that depends on the new registers. The candidate that
        # mends the most differing endpoints is taken first, and one that
        # breaks an endpoint is undone.
        forms = (("AND2x2_ASAP7_75t_L", lambda d, x: d & x), ("OR2x2_ASAP7_75t_L", lambda d, x: d | x),
                 ("XOR2x1_ASAP7_75t_L", lambda d, x: d ^ x))
        dependents = sorted((net for net in depends if net in position and net not in new_register_nets),
                            key=lambda net: position[net])
        cheap = []
        for net in dependents + sorted(new_register_nets):
            seen = set()
            copy_cost(net, by_value, seen, 24)
            if len(seen) <= 24:
                cheap.append((len(seen), net))
        cheap.sort()
        candidates = []
        for net in dependents:
            target = calm.get(net)
            if target in (None, 0, MASK) or target not in by_value:
                continue
            value = varied[net]
            for cost, other in cheap:
                if position.get(other, -1) >= position[net]:
                    continue
                found = None
                for master, form in forms:
                    for inverted in (False, True):
                        operand = varied[other] if not inverted else ~varied[other] & MASK
                        if form(target, operand) == value:
                            found = (master, inverted)
                            break
                    if found:
                        break
                if found:
                    candidates.append((net, other, found[0], found[1], cost))
                    break

        model, after, differing, points = evaluate()
        initial_differing = len(differing)
        applied = []
        refused = set()
        while differing:
            index = {key: number for number, key in enumerate(sorted(differing))}
            reach = defaultdict(int)
            for key, net in points.items():
                if key in index:
                    reach[net] |= 1 << index[key]
            for name in reversed(model.order()):
                master, pins = model.netlist.instances[name]
                cell = cells[master]
                total = 0
                for pin in cell.outputs:
                    if pin in pins:
                        total |= reach.get(pins[pin], 0)
                if total:
                    for pin in cell.inputs:
                        if pin in pins:
                            reach[pins[pin]] |= total
            best = None
            for candidate in candidates:
                net = candidate[0]
                if net in refused:
                    continue
                members = [member for member in by_value[calm[net]] if after.get(member) == before.get(member)]
                if not members:
                    continue
                covered = 0
                for member in roots(model, members):
                    covered |= reach.get(member, 0)
                count = bin(covered).count("1")
                if count and (best is None or count > best[0]):
                    best = (count, candidate, members)
            if best is None:
                break
            count, (net, other, master, inverted, cost), members = best
            saved = ({name: (entry[0], dict(entry[1])) for name, entry in instances.items()},
                     dict(added_cells), dict(copies), set(added_nets), list(rewired))
            counter = []
            operand = copy(other, by_value, counter)
            if inverted:
                inverter = f"{PREFIX}not_{len(applied)}"
                added_cells[inverter] = ("INVx1_ASAP7_75t_L", {"A": operand, "Y": new_net(inverter)})
                operand = added_cells[inverter][1]["Y"]
                counter.append(inverter)
            gate = f"{PREFIX}fix_{len(applied)}"
            output = new_net(gate)
            base = roots(model, members)[0]
            added_cells[gate] = (master, {"A": base, "B": operand, "Y": output})
            counter.append(gate)
            moved = move_loads(model, members, output)
            trial_model, trial_after, trial_differing, trial_points = evaluate()
            if not trial_differing < differing:
                instances.clear()
                instances.update(saved[0])
                added_cells.clear()
                added_cells.update(saved[1])
                copies.clear()
                copies.update(saved[2])
                added_nets.clear()
                added_nets.update(saved[3])
                rewired[:] = saved[4]
                refused.add(net)
                continue
            applied.append((net, gate, master, inverted, len(counter), moved, len(differing) - len(trial_differing)))
            cone_sizes[gate] = len(counter)
            model, after, differing, points = trial_model, trial_after, trial_differing, trial_points

        # Endpoints left: their whole cones from the new netlist
        fallback = []
        for key in sorted(differing):
            counter = []
            table = nets_by_value(after)
            replacement = copy(new_points[key], table, counter)
            name, pin = key
            if name in added_cells:
                added_cells[name][1][pin] = replacement
            else:
                instances[name][1][pin] = replacement
                rewired.append((name, pin, replacement))
            fallback.append((key, len(counter)))

        # ==============================================================
        # Sweep and check
        # ==============================================================

        removed_cells = []
        while True:
            model = Model(patched_netlist(), cells)
            dead = []
            for name, (master, pins) in instances.items():
                cell = cells[master]
                if model.source(name) or not cell.outputs:
                    continue
                outputs = [pins[pin] for pin in cell.outputs if pin in pins]
                if any(start.loads.get(net) for net in outputs) and not any(model.loads.get(net) for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                del instances[name]
            removed_cells.extend(dead)

        model, after, differing, points = evaluate()
        if differing:
            raise ValueError(f"{len(differing)} endpoints differ in simulation after the patch, "
                             f"first {sorted(differing)[:5]}")
        return {"instances": instances, "added_cells": added_cells, "added_nets": added_nets, "rewired": rewired,
                "removed_cells": removed_cells, "applied": applied, "fallback": fallback,
                "initial_differing": initial_differing, "cone_sizes": cone_sizes, "model": model}

    # Derivation, then a proof; each counterexample becomes a lane of
    # the simulation and the derivation starts again
    for attempt in range(LANES + 1):
        result = derive()
        pattern, failing = prove(new, result["model"], held, args.exclude_output, args.work)
        if pattern is None:
            print(f"eco_cones: proved equal at {failing} endpoints after {attempt} counterexamples")
            proved_endpoints = failing
            break
        if attempt == LANES:
            print(f"eco_cones: still not equal after {LANES} counterexamples, failing {failing[:5]}", file=sys.stderr)
            return 1
        print(f"eco_cones: counterexample {attempt + 1}, failing {failing[:3]}")
        counterexamples.append(pattern)
    instances = result["instances"]
    added_cells = result["added_cells"]
    added_nets = result["added_nets"]
    rewired = result["rewired"]
    removed_cells = result["removed_cells"]
    applied = result["applied"]
    fallback = result["fallback"]
    initial_differing = result["initial_differing"]
    cone_sizes = result["cone_sizes"]

    # ==============================================================
    # Output
    # ==============================================================

    escaped = new.netlist.escaped | start.netlist.escaped

    def database_name(name):
        if name in escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    live_nets = set()
    for master, connections in added_cells.values():
        live_nets.update(connections.values())
    for name, pin, net in rewired:
        if name in instances:
            live_nets.add(net)
    nets = sorted(net for net in added_nets if net in live_nets)
    with open(args.edits, "w") as file:
        file.write(f"# ECO edits generated by scripts/eco_cones.py from {args.new} and {args.start}\n")
        for net in nets:
            file.write(f"eco_net {{{database_name(net)}}}\n")
        for name, (master, connections) in sorted(added_cells.items()):
            kind = "register" if name in added_registers else "gate"
            file.write(f"eco_cell {kind} {{{database_name(name)}}} {master}\n")
            for pin, net in sorted(connections.items()):
                file.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(net)}}}\n")
        for name, pin, net in rewired:
            if name in instances:
                file.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(net)}}}\n")
        for name in removed_cells:
            file.write(f"eco_remove {{{database_name(name)}}}\n")

    masters = defaultdict(int)
    for master, _ in added_cells.values():
        masters[master] += 1
    with open(args.record, "w") as file:
        file.write(f"# ECO record generated by scripts/eco_cones.py\n")
        file.write(f"new_netlist {args.new}\nstart_netlist {args.start}\n")
        file.write(f"endpoints_differing_before {initial_differing}\n")
        file.write(f"rectification_points {len(applied)}\n")
        for net, gate, master, inverted, size, moved, mended in applied:
            form = master.split("x")[0] + (" with inverted operand" if inverted else "")
            file.write(f"point {net} gate {gate} {form} cells {size} loads_moved {moved} endpoints_mended {mended}\n")
        for name in added_registers:
            file.write(f"register {name} cone {cone_sizes.get(name, 0)}\n")
        for (name, pin), size in fallback:
            file.write(f"endpoint {name}/{pin} cone {size}\n")
        file.write(f"registers_added {len(added_registers)}\n")
        file.write(f"registers_removed {len(removed_registers)}\n")
        file.write(f"cells_added {len(added_cells)}\n")
        file.write(f"cells_removed {len(removed_cells)}\n")
        file.write(f"pins_rewired {sum(1 for name, _, _ in rewired if name in instances)}\n")
        file.write(f"nets_added {len(nets)}\n")
        touched = set(nets)
        for master, connections in added_cells.values():
            touched.update(net for net in connections.values() if constant(net) is None)
        for name, pin, net in rewired:
            if name in instances:
                touched.add(net)
                touched.add(start.netlist.instances[name][1].get(pin))
        for name in removed_cells:
            touched.update(start.netlist.instances[name][1].values())
        touched.discard(None)
        file.write(f"nets_touched {len(touched)}\n")
        # Bounds for the sign-off goals: repair may add one buffer for each
        # added cell, start cells are neither resized nor moved, and each new
        # register touches three more nets (clock leaf, scan input, scan enable)
        file.write(f"bound cells_added {2 * len(added_cells)}\n")
        file.write(f"bound cells_removed {len(removed_cells)}\n")
        file.write("bound cells_resized 0\n")
        file.write("bound cells_moved 0\n")
        file.write(f"bound nets_rerouted {2 * (len(touched) + 3 * len(added_registers))}\n")
        for master in sorted(masters):
            file.write(f"master {master} {masters[master]}\n")
        for name in removed_cells:
            file.write(f"removed {name} {start.netlist.instances[name][0]}\n")
        file.write(f"proof: equal at {proved_endpoints} endpoints between registers after "
                   f"{len(counterexamples)} counterexamples\n")
    print(f"eco_cones: {len(applied)} rectification points, {len(fallback)} whole cones, "
          f"{len(added_registers)} registers and "
          f"{len(added_cells) - len(added_registers)} gates added, {len(removed_cells)} gates removed, "
          f"{sum(1 for name, _, _ in rewired if name in instances)} pins rewired")
    if removed_registers:
        print(f"eco_cones: registers of the start netlist missing from the new one: {removed_registers[:10]}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
