#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan rules
# ------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --def placed.def --settings flow/settings.tcl [OVERLAY] --lef FILE...
Prints one line for each rule and exits 1 if any fails. A later settings
file overrides an earlier one, as a layout overlay does in the flow.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Placement and repair add cells after the outline is set from the
# netlist, so the placed figure may stand a little above the target
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.06
POSITION_TOLERANCE = 0.5
CHAIN_BALANCE = 0.02

# Cells of each region over its area less the macros and their halos
REGION_DENSITY_MAX = 0.60


# ==================================================================
# Readers
# ==================================================================

def read_settings(paths):
    """Scalar and list values of 'set NAME VALUE' lines, later files last."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.*?)\s*(;#.*)?$")
    lines = []
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as file:
            lines += file.read().splitlines()
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as file:
            lines = file.read().splitlines()
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and net connections of a DEF file."""
    with open(path) as file:
        text = file.read()
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "wire_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": float(x) / units, "y": float(y) / units, "orient": ORIENT.get(orient, orient),
                "status": status}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = {"master": match.group(2), "x": None,
                                                                   "y": None, "orient": None}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        name = unescape(match.group(1))
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None}

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        head = entry.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            design["nets"][net].append((unescape(inst), unescape(pin)))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wire_layers"].add(layer)
    return design


# ==================================================================
# Rules
# ==================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return x0 + margin, y0 + margin, x1 - margin, y1 - margin


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_utilization(report, design, settings, masters):
    x0, y0, x1, y1 = core_box(design, settings)
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["utilization"])
    frozen = settings.get("frozen_die") or []
    if not frozen:
        report.rule("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                    f"{100 * utilization:.1f}% of the core (target {100 * target:.0f}%)")
        return

    # The frozen outline was sized from a final database, so a placed
    # design stands below the target and is held only to the ceiling
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    frozen_width, frozen_height = (float(value) for value in frozen)
    report.rule("outline", abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
                f"die {width:.3f} x {height:.3f} um (frozen {frozen_width:.3f} x {frozen_height:.3f} um)")
    report.rule("utilization", utilization <= target + UTILIZATION_ABOVE,
                f"{100 * utilization:.1f}% of the core (frozen at {100 * target:.0f}%)")


def macros_by_class(design, settings, masters):
    rams, links, head, tail = [], [], [], []
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        if component["master"] == settings["descriptor_master"]:
            rams.append(name)
        elif fnmatch.fnmatchcase(name, settings["head_pattern"]):
            head.append(name)
        elif fnmatch.fnmatchcase(name, settings["tail_pattern"]):
            tail.append(name)
        else:
            links.append(name)
    return rams, links, head, tail


def near(a, b):
    return abs(a - b) <= POSITION_TOLERANCE


def check_macros(report, design, settings, masters):
    components = design["components"]
    rams, links, head, tail = macros_by_class(design, settings, masters)
    counts = (len(rams), len(links), len(head), len(tail))
    report.rule("macro count", counts == (2, 8, 1, 1),
                "descriptor, link, head and tail macros: %d, %d, %d, %d" % counts)
    if counts != (2, 8, 1, 1):
        return

    x0, y0, x1, y1 = core_box(design, settings)
    boxes = {name: box_of(components[name], masters) for name in rams + links + head + tail}
    outside = [name for name, box in boxes.items()
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6]
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] - 1e-6 and boxes[b][0] < boxes[a][2] - 1e-6
                and boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    report.rule("macro legality", not outside and not overlaps,
                f"outside the core: {outside or 'none'}, overlaps: {overlaps or 'none'}")

    base = y0 + float(settings["south_band"])
    west_ram, east_ram = sorted(rams, key=lambda name: boxes[name][0])
    report.rule("descriptor macros",
                components[west_ram]["orient"] == "R0" and components[east_ram]["orient"] == "MY"
                and near(boxes[west_ram][2], boxes[east_ram][0])
                and near(boxes[east_ram][2], x1 - float(settings["east_band"]))
                and near(boxes[west_ram][1], base) and near(boxes[east_ram][1], base),
                f"{west_ram} {components[west_ram]['orient']}, {east_ram} {components[east_ram]['orient']}, "
                f"back to back at x {boxes[west_ram][2]:.2f}")

    regfiles = links + head + tail
    middle = sorted(boxes[name][0] for name in regfiles)[len(regfiles) // 2]
    west = sorted((name for name in regfiles if boxes[name][0] < middle), key=lambda name: boxes[name][1])
    east = sorted((name for name in regfiles if boxes[name][0] >= middle), key=lambda name: boxes[name][1])
    stacked = len(west) == 5 and len(east) == 5
    for column in (west, east):
        for lower, upper in zip(column, column[1:]):
            stacked = stacked and near(boxes[lower][0], boxes[upper][0]) and near(boxes[lower][3], boxes[upper][1])
        stacked = stacked and bool(column) and near(boxes[column[0]][1], base)
    report.rule("link columns", stacked
                and all(components[name]["orient"] == "MY" for name in west)
                and all(components[name]["orient"] == "R0" for name in east)
                and west[-1] in tail and east[-1] in head,
                f"west column MY capped by {west[-1] if west else '-'}, "
                f"east column R0 capped by {east[-1] if east else '-'}")
    if not stacked:
        return
    loop = boxes[east[0]][0] - boxes[west[0]][2]
    escape = boxes[west_ram][0] - boxes[east[0]][2]
    report.rule("channels", near(loop, float(settings["loop_channel"]))
                and near(escape, float(settings["escape_channel"])),
                f"loop channel {loop:.2f} um, pin escape channel {escape:.2f} um")


def union_area(boxes):
    """Area of the union of boxes, swept strip by strip in x."""
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def floorplan_regions(design, settings, masters):
    """The five regions, cut at the macro columns as the floorplan script cuts them."""
    components = design["components"]
    rams, links, head, tail = macros_by_class(design, settings, masters)
    regfiles = links + head + tail
    if not rams or not regfiles:
        return {}
    x0, y0, x1, y1 = core_box(design, settings)
    boxes = [box_of(components[name], masters) for name in regfiles]
    base = min(box[1] for box in boxes)
    top = max(box[3] for box in boxes)
    link_west = min(box[0] for box in boxes)
    ram_west = min(box_of(components[name], masters)[0] for name in rams)
    return {"south": (x0, y0, x1, base), "west": (x0, base, link_west, top),
            "link": (link_west, base, ram_west, top), "east": (ram_west, base, x1, top),
            "north": (x0, top, x1, y1)}


def check_region_density(report, design, settings, masters):
    regions = floorplan_regions(design, settings, masters)
    if not regions:
        report.rule("region density", False, "no macro columns to cut the regions at")
        return
    halo = float(settings["macro_halo"])
    keepouts, cells = [], []
    for component in design["components"].values():
        if component["x"] is None:
            continue
        master = masters[component["master"]]
        box = box_of(component, masters)
        if master["class"].startswith("BLOCK"):
            keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        elif not master["class"].startswith("CORE SPACER"):
            width, height = master["size"]
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width * height))
    densities = {}
    for name, (x0, y0, x1, y1) in regions.items():
        clipped = [(max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3])) for box in keepouts]
        clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
        free = (x1 - x0) * (y1 - y0) - union_area(clipped)
        used = sum(area for x, y, area in cells if x0 <= x < x1 and y0 <= y < y1)
        densities[name] = used / free if free > 0 else float("inf")
    over = [name for name, density in densities.items() if density > REGION_DENSITY_MAX]
    report.rule("region density", not over,
                ", ".join(f"{name} {100 * density:.1f}%" for name, density in densities.items())
                + f" (limit {100 * REGION_DENSITY_MAX:.0f}%)")


def check_halos(report, design, settings, masters):
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = box_of(component, masters)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    intruders = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0, x1, y1 = box_of(component, masters)
        for box in keepouts:
            if x0 < box[2] - 1e-6 and box[0] < x1 - 1e-6 and y0 < box[3] - 1e-6 and box[1] < y1 - 1e-6:
                intruders.append(name)
                break
    report.rule("macro halos", not intruders,
                f"{len(intruders)} cells inside the {halo} um halos" + (f", first {intruders[0]}" if intruders else ""))


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    groups = [("pins_west_middle", "west", True), ("pins_north_middle", "north", True),
              ("pins_west", "west", False), ("pins_east", "east", False), ("pins_south", "south", False)]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        bus = name.split("[")[0]
        for key, side, middle in groups:
            if any(fnmatch.fnmatchcase(bus, pattern) or fnmatch.fnmatchcase(name, pattern)
                   for pattern in settings[key]):
                break
        else:
            wrong.append(f"{name} has no side")
            continue
        if side_of(pin, design["die"]) != side:
            wrong.append(f"{name} not on the {side} edge")
        elif middle:
            along, length = (pin["y"] - y0, y1 - y0) if side == "west" else (pin["x"] - x0, x1 - x0)
            if not length / 3 - 1 <= along <= 2 * length / 3 + 1:
                wrong.append(f"{name} not in the middle of the {side} edge")
    report.rule("pin sides", not wrong, f"{len(design['pins'])} ports" + (f", {wrong[:3]}" if wrong else ""))


def check_layers(report, design, settings):
    top = layer_number(settings["signal_layers"].split("-")[-1])
    layers = {pin["layer"] for pin in design["pins"].values()} | design["wire_layers"]
    above = sorted(layer for layer in layers if layer_number(layer) is None or layer_number(layer) > 7)
    report.rule("signal layers", top is not None and top <= 7 and not above,
                f"signal routing up to M{top}, pins and wires on {sorted(layers)}")


def check_scan(report, design, settings, masters):
    components = design["components"]
    drivers, loads, pins_of = {}, defaultdict(list), defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            pins_of[inst][pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst != "PIN" else ""

    def scan_sinks(net, seen=None):
        """Scan inputs reached from a net through buffers and inverters."""
        seen = seen or set()
        found = []
        for inst, pin in loads.get(net, []):
            kind = master(inst)
            if inst == "PIN":
                found.append(("PIN", pin))
            elif kind.startswith("SDF") and pin == "SI":
                found.append((inst, pin))
            elif kind.startswith(settings["lockup_latch"].split("x")[0]) and pin == "D":
                found.append((inst, pin))
            elif re.match(r"(BUF|HB)", kind) and pin == "A" and inst not in seen:
                seen.add(inst)
                found += scan_sinks(pins_of[inst].get("Y"), seen)
            elif kind.startswith("AND2"):
                found.append((inst, pin))
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    spares = {name for name in flops if is_spare(name, settings)}
    flops -= spares
    count = int(settings["scan_chains"])
    lengths, faults, visited = [], [], set()
    for chain in range(count):
        net = None
        for candidate, terminals in design["nets"].items():
            if ("PIN", f"{settings['scan_in_bus']}[{chain}]") in terminals:
                net = candidate
        length, steps = 0, 0
        while net is not None and steps < len(flops) + 16:
            steps += 1
            sinks = [sink for sink in scan_sinks(net) if sink[0] == "PIN" or master(sink[0]).startswith(("SDF", "DLL", "AND2"))]
            sinks = [sink for sink in sinks if not (sink[0] != "PIN" and master(sink[0]).startswith("AND2")
                                                    and not any(s == ("PIN", f"{settings['scan_out_bus']}[{chain}]")
                                                                for s in scan_sinks(pins_of[sink[0]].get("Y"))))]
            chain_sinks = [sink for sink in sinks if sink[0] != "PIN"]
            if len(chain_sinks) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops")
                break
            inst, pin = chain_sinks[0]
            if master(inst).startswith("AND2"):
                break
            if master(inst).startswith("SDF"):
                length += 1
                visited.add(inst)
                net = pins_of[inst].get("QN")
            else:
                net = pins_of[inst].get("Q")
        else:
            faults.append(f"chain {chain} has no scan input or no end")
        lengths.append(length)
    unchained = len(flops - visited)
    balanced = bool(lengths) and min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths)
    report.rule("scan chains", not faults and unchained == 0 and balanced and not spares & visited,
                f"{count} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
                f"{unchained} scan flops off the chains"
                + (f", {len(spares & visited)} of {len(spares)} spare flops on them" if spares else "")
                + (f", {faults[:2]}" if faults else ""))

    plain = [name for name, component in components.items()
             if re.match(r"DFF[HL]QN", component["master"]) and settings["test_clock"] not in clock_ports(
                 name, components, pins_of, drivers)]
    report.rule("scan flops", not plain, f"{len(flops)} scan flops, {len(plain)} plain core or fabric flops"
                + (f", first {plain[0]}" if plain else ""))


def is_spare(name, settings):
    pattern = settings.get("spare_pattern")
    return isinstance(pattern, str) and fnmatch.fnmatchcase(name, pattern)


def check_spares(report, design, settings, masters):
    """Spare cells are fixed, every input is on a tie net and no output is read."""
    if not isinstance(settings.get("spare_pattern"), str):
        return
    components = design["components"]
    drivers, loads, pins_of = {}, defaultdict(int), defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                loads[net] += 1
                continue
            pins_of[inst][pin] = net
            if masters[components[inst]["master"]]["pins"].get(pin, "INPUT") == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net] += 1

    def tied(net):
        return net in drivers and components[drivers[net][0]]["master"].startswith(("TIELO", "TIEHI"))

    def clocked(inst):
        ports = clock_ports(inst, components, pins_of, drivers)
        return settings.get("spare_clock") == "leaf" and bool(ports) and None not in ports \
            and settings["test_clock"] not in ports

    spares = sorted(name for name, component in components.items()
                    if is_spare(name, settings) and not component["master"].startswith(("TIELO", "TIEHI")))
    faults = []
    for name in spares:
        component = components[name]
        pins = masters[component["master"]]["pins"]
        if component.get("status") != "FIXED":
            faults.append(f"{name} not fixed")
        for pin, direction in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if pin in ("VDD", "VSS"):
                continue
            if direction == "OUTPUT":
                if net is not None and loads[net] > 0:
                    faults.append(f"{name}/{pin} is read")
            elif pin == "CLK" and component["master"].startswith("SDF") and clocked(name):
                continue
            elif net is None or not tied(net):
                faults.append(f"{name}/{pin} is not tied")
    flops = sum(1 for name in spares if components[name]["master"].startswith("SDF"))
    report.rule("spare cells", bool(spares) and not faults,
                f"{len(spares)} spare cells, {flops} of them flops" + (f", {faults[:3]}" if faults else ""))


def clock_ports(inst, components, pins_of, drivers):
    """Ports from which a register's clock comes, through buffers and clock gates."""
    net = pins_of[inst].get("CLK")
    for _ in range(32):
        if net is None or net not in drivers:
            return {net}
        cell, pin = drivers[net]
        kind = components[cell]["master"]
        if re.match(r"(BUF|INV|HB|CKINV)", kind):
            net = pins_of[cell].get("A")
        elif kind.startswith("ICG"):
            net = pins_of[cell].get("CLK")
        else:
            return set()
    return set()


# ==================================================================
# Main
# ==================================================================

def check(def_path, settings_path, lef_paths):
    settings = read_settings(settings_path)
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    report = Report()
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        report.rule("masters", False, f"no LEF for {missing[:3]}")
        return report.failures
    check_utilization(report, design, settings, masters)
    check_macros(report, design, settings, masters)
    check_halos(report, design, settings, masters)
    check_region_density(report, design, settings, masters)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_scan(report, design, settings, masters)
    check_spares(report, design, settings, masters)
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", action="extend", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    failures = check(args.def_path, args.settings, args.lef)
    print(f"floorplan check: {'failed' if failures else 'passed'} ({failures} rules failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
