# ------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check on a good and damaged DEF
# ------------------------------------------------------------------

import contextlib
import io
import os
import re
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import check_floorplan  # noqa: E402

ROOT = os.path.join(os.path.dirname(__file__), "..")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram7_2048x39.lef", "fakeregfile_128x64.lef")]

RAM = (20.33, 166.6)
REGFILE = (8.36, 33.6)
CHAINS = 16


def small_design(settings):
    """A die with the twelve macros placed by the rules, a pin on each side and short scan chains."""
    margin = float(settings["core_margin"])
    south = float(settings["south_band"])
    east_band = float(settings["east_band"])
    loop = float(settings["loop_channel"])
    escape = float(settings["escape_channel"])
    west_band = 20.0
    core_width = west_band + 2 * REGFILE[0] + loop + escape + 2 * RAM[0] + east_band
    core_height = south + 5 * REGFILE[1] + 40.0
    die = (core_width + 2 * margin, core_height + 2 * margin)

    base = margin + south
    link_west = margin + west_band
    link_east = link_west + REGFILE[0] + loop
    ram_west = link_east + REGFILE[0] + escape
    macros = []
    for bank in range(4):
        macros.append((f"u_link_{bank}", "fakeregfile_128x64", link_west, base + bank * REGFILE[1], "FN"))
        macros.append((f"u_link_{bank + 4}", "fakeregfile_128x64", link_east, base + bank * REGFILE[1], "N"))
    macros.append(("u_tail_state", "fakeregfile_128x64", link_west, base + 4 * REGFILE[1], "FN"))
    macros.append(("u_head_state", "fakeregfile_128x64", link_east, base + 4 * REGFILE[1], "N"))
    macros.append(("u_desc_0", "fakeram7_2048x39", ram_west, base, "N"))
    macros.append(("u_desc_1", "fakeram7_2048x39", ram_west + RAM[0], base, "FN"))

    cells = []
    nets = {"clk": [("PIN", "clk")], "scan_mode": [("PIN", "scan_mode")]}
    for chain in range(CHAINS):
        first, second, gate = f"chain_{chain}_a", f"chain_{chain}_b", f"scan_out_{chain}"
        y = margin + 1.08 + 0.27 * 2 * (chain % 4)
        x = margin + 4 + 6 * (chain // 4)
        cells += [(first, "SDFHx1_ASAP7_75t_L", x, y), (second, "SDFHx1_ASAP7_75t_L", x + 2, y),
                  (gate, "AND2x2_ASAP7_75t_L", x + 4, y)]
        nets["clk"] += [(first, "CLK"), (second, "CLK")]
        nets["scan_mode"].append((gate, "A"))
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (first, "SI")]
        nets[f"link_{chain}"] = [(first, "QN"), (second, "SI")]
        nets[f"tail_{chain}"] = [(second, "QN"), (gate, "B")]
        nets[f"scan_out[{chain}]"] = [(gate, "Y"), ("PIN", f"scan_out[{chain}]")]

    pins = [("clk", "INPUT", "M4", 0.0, die[1] / 2), ("enq_valid", "INPUT", "M4", 0.0, 20.0),
            ("deq_valid", "OUTPUT", "M4", die[0], 20.0), ("ahb_hsel", "INPUT", "M5", die[0] / 2, die[1]),
            ("scan_mode", "INPUT", "M5", 2.0, 0.0)]
    for chain in range(CHAINS):
        pins.append((f"scan_in[{chain}]", "INPUT", "M5", 4.0 + 2 * chain, 0.0))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "M5", 40.0 + 2 * chain, 0.0))
    nets["enq_valid"] = [("PIN", "enq_valid")]
    nets["deq_valid"] = [("PIN", "deq_valid")]
    nets["ahb_hsel"] = [("PIN", "ahb_hsel")]
    return {"die": die, "macros": macros, "cells": cells, "pins": pins, "nets": nets}


def write_def(design, path):
    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(design['die'][0])} {dbu(design['die'][1])} ) ;",
             f"COMPONENTS {len(design['macros']) + len(design['cells']) + len(design.get('fixed', []))} ;"]
    for name, master, x, y, orient in design["macros"]:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for name, master, x, y in design["cells"]:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for name, master, x, y in design.get("fixed", []):
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(design['pins'])} ;"]
    for name, direction, layer, x, y in design["pins"]:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n"
                     f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END PINS", f"NETS {len(design['nets'])} ;"]
    for name, terminals in design["nets"].items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terminals) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


class CheckFloorplanTest(unittest.TestCase):

    def setUp(self):
        for lef in LEFS:
            self.assertTrue(os.path.isfile(lef), f"missing {lef}")
        self.folder = tempfile.TemporaryDirectory()
        self.settings = os.path.join(self.folder.name, "settings.tcl")
        with open(os.path.join(ROOT, "flow", "settings.tcl")) as file:
            text = file.read()
        self.base = check_floorplan.read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
        self.design = small_design(self.base)
        masters = check_floorplan.read_lef(LEFS)
        area = sum(masters[m]["size"][0] * masters[m]["size"][1] for _, m, *_ in self.design["macros"])
        area += sum(masters[m]["size"][0] * masters[m]["size"][1] for _, m, *_ in self.design["cells"])
        margin = float(self.base["core_margin"])
        core = (self.design["die"][0] - 2 * margin) * (self.design["die"][1] - 2 * margin)
        text = re.sub(r"(?m)^set utilization\s+\S+", f"set utilization {area / core:.4f}", text)
        text = re.sub(r"(?m)^set frozen_die\s+\{[^}]*\}",
                      f"set frozen_die {{{self.design['die'][0]:.3f} {self.design['die'][1]:.3f}}}", text)
        with open(self.settings, "w") as file:
            file.write(text)

    def tearDown(self):
        self.folder.cleanup()

    def failures(self, design):
        path = os.path.join(self.folder.name, "small.def")
        write_def(design, path)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            count = check_floorplan.check(path, self.settings, LEFS)
        failed = [line.split()[1] for line in output.getvalue().splitlines() if line.startswith("FAIL")]
        return count, failed, output.getvalue()

    def test_good_design_passes(self):
        count, failed, text = self.failures(self.design)
        self.assertEqual(count, 0, text)

    def test_grown_outline_fails(self):
        design = dict(self.design, die=(self.design["die"][0] + 2.16, self.design["die"][1]))
        count, failed, text = self.failures(design)
        self.assertIn("outline", failed, text)

    def test_mirrored_descriptor_macro_fails(self):
        self.design["macros"][-1] = self.design["macros"][-1][:4] + ("N",)
        count, failed, text = self.failures(self.design)
        self.assertIn("descriptor", failed, text)

    def test_crowded_loop_channel_fails(self):
        name, master, x, y, orient = self.design["macros"][0]
        middle = x + REGFILE[0] + float(self.base["loop_channel"]) / 2
        for index in range(2500):
            self.design["cells"].append((f"crowd_{index}", "ICGx4DC_ASAP7_75t_L", middle, y + 1.0 + index % 160))
        count, failed, text = self.failures(self.design)
        self.assertIn("region", failed, text)

    def test_cell_in_halo_fails(self):
        name, master, x, y, orient = self.design["macros"][0]
        self.design["cells"].append(("intruder", "BUFx2_ASAP7_75t_L", x - 1.0, y + 5.0))
        count, failed, text = self.failures(self.design)
        self.assertIn("macro", failed, text)

    def test_pin_on_wrong_edge_fails(self):
        self.design["pins"] = [(n, d, l, 0.0 if n == "deq_valid" else x, y) for n, d, l, x, y in self.design["pins"]]
        count, failed, text = self.failures(self.design)
        self.assertIn("pin", failed, text)

    def test_broken_chain_fails(self):
        self.design["nets"]["link_3"] = [("chain_3_a", "QN")]
        count, failed, text = self.failures(self.design)
        self.assertIn("scan", failed, text)

    def with_spares(self):
        """A spare flop on the core clock and a spare gate, each with its tie cell, and an overlay naming them."""
        margin = float(self.base["core_margin"])
        y = margin + 0.27 * 12
        self.design["fixed"] = [("spare_0_0", "SDFHx1_ASAP7_75t_L", margin + 30.0, y),
                                ("spare_0_0_tie", "TIELOx1_ASAP7_75t_L", margin + 29.838, y),
                                ("spare_0_1", "NAND2x1_ASAP7_75t_L", margin + 32.0, y),
                                ("spare_0_1_tie", "TIELOx1_ASAP7_75t_L", margin + 31.838, y)]
        self.design["nets"]["clk"].append(("spare_0_0", "CLK"))
        self.design["nets"]["spare_0_0_tie"] = [("spare_0_0_tie", "L"), ("spare_0_0", "D"), ("spare_0_0", "SI"),
                                                ("spare_0_0", "SE")]
        self.design["nets"]["spare_0_1_tie"] = [("spare_0_1_tie", "L"), ("spare_0_1", "A"), ("spare_0_1", "B")]
        overlay = os.path.join(self.folder.name, "overlay.tcl")
        with open(overlay, "w") as file:
            file.write("set spare_pattern spare_*\nset spare_clock leaf\n")
        self.settings = [self.settings, overlay]

    def test_tied_spares_pass(self):
        self.with_spares()
        count, failed, text = self.failures(self.design)
        self.assertEqual(count, 0, text)

    def test_spare_input_from_logic_fails(self):
        self.with_spares()
        self.design["nets"]["spare_0_1_tie"].remove(("spare_0_1", "B"))
        self.design["nets"]["link_0"].append(("spare_0_1", "B"))
        count, failed, text = self.failures(self.design)
        self.assertIn("spare", failed, text)


if __name__ == "__main__":
    unittest.main()
