# ------------------------------------------------------------------
# test_clock_tree.py    Clock insertion delay and skew check
# ------------------------------------------------------------------

import os
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

SDC = """create_clock -name clk -period 1250 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
"""


def netlist(path, extra_stages):
    """Two branches of four flip-flops; the last flip-flop hangs behind a chain of buffers."""
    lines = ["module top (clk, d, q);", "  input clk, d;", "  output q;",
             "  wire root, left, right;",
             "  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(root));",
             "  BUFx4_ASAP7_75t_L u_left (.A(root), .Y(left));",
             "  BUFx4_ASAP7_75t_L u_right (.A(root), .Y(right));"]
    previous = "right"
    for stage in range(extra_stages):
        lines.append(f"  wire late{stage};")
        lines.append(f"  BUFx4_ASAP7_75t_L u_late{stage} (.A({previous}), .Y(late{stage}));")
        previous = f"late{stage}"
    clocks = ["left"] * 4 + ["right"] * 3 + [previous]
    data = "d"
    for index, clock in enumerate(clocks):
        output = "q" if index == len(clocks) - 1 else f"n{index}"
        if output != "q":
            lines.append(f"  wire {output};")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L u_flop{index} (.CLK({clock}), .D({data}), .QN({output}));")
        data = output
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, extra_stages):
    command = os.environ.get("CHECK_TIMING")
    if not command:
        pytest.fail("CHECK_TIMING is not set: run the tests through make")
    netlist(tmp_path / "top.v", extra_stages)
    (tmp_path / "top.sdc").write_text(SDC)
    environment = dict(os.environ, CLOCK_TREE_NETLIST=str(tmp_path / "top.v"), DESIGN="top",
                       CLOCK_TREE_SDC=str(tmp_path / "top.sdc"), CLOCK_TREE_PARASITICS="none",
                       CLOCK_TREE_DEF="")
    result = subprocess.run(shlex.split(command) + [str(ROOT / "scripts" / "clock_tree.tcl")],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def figure(output, name):
    for line in output.splitlines():
        if line.startswith(name):
            return float(line.split()[1])
    raise AssertionError(f"no {name} in the output:\n{output}")


def test_balanced_tree_passes(tmp_path):
    code, output = run(tmp_path, 0)
    assert code == 0, output
    assert "Sinks: 8, 8 flip-flops" in output
    assert figure(output, "clock_skew_ps") < 20


def test_late_branch_fails_on_skew(tmp_path):
    code, output = run(tmp_path, 5)
    assert code == 1, output
    assert figure(output, "clock_insertion_ps") <= 350
    assert figure(output, "clock_skew_ps") > 80
    assert "u_flop7/CLK late against" in output


def test_long_branch_fails_on_insertion(tmp_path):
    code, output = run(tmp_path, 24)
    assert code == 1, output
    assert figure(output, "clock_insertion_ps") > 350
