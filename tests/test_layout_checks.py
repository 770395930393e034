# ------------------------------------------------------------------
# test_layout_checks.py    Threshold, hold buffer and density checks
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO RAM
  CLASS BLOCK ;
  SIZE 4.0 BY 4.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END RAM
END LIBRARY
"""

SETTINGS = """set core_margin 1.0
set macro_halo 0.5
set scan_chains 16
set sync_first *stage1*
"""

# Two regions of a 10 x 20 um core, split at y = 11
REGIONS = """# region llx lly urx ury (um)
south 1.0 1.0 11.0 11.0
north 1.0 11.0 11.0 21.0
"""


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 12000 22000 ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def base_components():
    components = [("ram", "RAM", 6.0, 2.0)]
    for index in range(20):
        components.append((f"flop{index}", "DFFHQNx1_ASAP7_75t_L", 1.5 + (index % 4) * 1.1, 1.5 + index // 4))
    for index in range(10):
        components.append((f"buf{index}", "BUFx2_ASAP7_75t_L", 2.0 + index * 0.4, 14.0))
    components += [("tap0", "TAPCELL_ASAP7_75t_L", 1.0, 1.0), ("fill0", "FILLER_ASAP7_75t_L", 1.0, 12.0)]
    return components


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def setup(tmp_path, components):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "regions.txt").write_text(REGIONS)
    write_def(tmp_path / "design.def", components)
    return tmp_path / "design.def", tmp_path / "cells.lef"


# ==================================================================
# SLVT share
# ==================================================================

def test_vt_share_passes(tmp_path):
    components = base_components() + [("fast0", "BUFx2_ASAP7_75t_SL", 3.0, 15.0)]
    design, lef = setup(tmp_path, components)
    code, output = run("vt_share.py", "--def", design, "--lef", lef)
    assert code == 0, output
    assert "slvt_share_pct 3.2" in output


def test_vt_share_fails_over_the_cap(tmp_path):
    components = base_components() + [(f"fast{index}", "BUFx2_ASAP7_75t_SL", 3.0, 15.0 + index * 0.27)
                                      for index in range(16)]
    design, lef = setup(tmp_path, components)
    code, output = run("vt_share.py", "--def", design, "--lef", lef)
    assert code == 1, output
    assert "FAIL" in output


def test_vt_share_fails_on_an_unknown_master(tmp_path):
    design, lef = setup(tmp_path, base_components() + [("odd", "NAND9_ASAP7_75t_SL", 3.0, 15.0)])
    code, output = run("vt_share.py", "--def", design, "--lef", lef)
    assert code == 1, output


# ==================================================================
# Hold buffers
# ==================================================================

def test_hold_buffers_pass(tmp_path):
    design, lef = setup(tmp_path, base_components() + [("hold1", "BUFx2_ASAP7_75t_L", 3.0, 16.0)])
    code, output = run("hold_buffers.py", "--def", design, "--lef", lef)
    assert code == 0, output
    assert "1 buffers" in output


def test_hold_buffers_fail_over_the_limit(tmp_path):
    holds = [(f"hold{index}", "BUFx2_ASAP7_75t_L", 3.0, 16.0 + index * 0.27) for index in range(12)]
    design, lef = setup(tmp_path, base_components() + holds)
    code, output = run("hold_buffers.py", "--def", design, "--lef", lef)
    assert code == 1, output
    assert "12 buffers" in output


def test_hold_buffers_by_added_name(tmp_path):
    holds = [(f"eco_hold_{index}", "BUFx2_ASAP7_75t_L", 3.0, 16.0 + index * 0.27) for index in range(12)]
    design, lef = setup(tmp_path, base_components() + holds)
    assert run("hold_buffers.py", "--def", design, "--lef", lef)[0] == 0
    code, output = run("hold_buffers.py", "--def", design, "--lef", lef, "--name", r"eco_hold_\d+")
    assert code == 1, output


# ==================================================================
# Region density
# ==================================================================

def density_arguments(design, lef, tmp_path):
    return ["--def", design, "--lef", lef, "--regions", tmp_path / "regions.txt",
            "--settings", tmp_path / "settings.tcl"]


def test_region_density_passes(tmp_path):
    design, lef = setup(tmp_path, base_components())
    code, output = run("region_density.py", *density_arguments(design, lef, tmp_path))
    assert code == 0, output
    assert "core_utilization_pct" in output


def test_region_density_fails_on_a_crowded_region(tmp_path):
    crowd = [(f"crowd{index}", "DFFHQNx1_ASAP7_75t_L", 1.0 + (index % 9) * 1.08, 11.0 + (index // 9) * 0.27)
             for index in range(9 * 25)]
    design, lef = setup(tmp_path, base_components() + crowd)
    code, output = run("region_density.py", *density_arguments(design, lef, tmp_path))
    assert code == 1, output
    assert "FAIL north" in output


def test_region_density_fails_on_a_cell_outside_the_regions(tmp_path):
    design, lef = setup(tmp_path, base_components() + [("stray", "BUFx2_ASAP7_75t_L", 0.2, 0.2)])
    code, output = run("region_density.py", *density_arguments(design, lef, tmp_path))
    assert code == 1, output
    assert "outside every region" in output
