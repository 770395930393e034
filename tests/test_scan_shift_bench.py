# ------------------------------------------------------------------
# test_scan_shift_bench.py    Scan shift testbench on a small netlist
# ------------------------------------------------------------------

import os
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

PORTS = [("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "enq_valid"), ("output", "", "enq_ready"),
         ("input", "[63:0]", "enq_data"), ("output", "", "enq_refuse_valid"),
         ("output", "[38:0]", "enq_refuse_data"), ("output", "[1:0]", "enq_refuse_reason"),
         ("output", "", "deq_valid"), ("output", "[47:0]", "deq_data"), ("input", "", "deq_credit"),
         ("input", "", "deq_tx_empty"), ("input", "", "bp_valid"), ("input", "[31:0]", "bp_data"),
         ("input", "", "hclk"), ("input", "", "ahb_hresetn"), ("input", "", "ahb_hsel"),
         ("input", "[11:0]", "ahb_haddr"), ("input", "[1:0]", "ahb_htrans"), ("input", "", "ahb_hwrite"),
         ("input", "[2:0]", "ahb_hsize"), ("input", "[31:0]", "ahb_hwdata"), ("input", "", "ahb_hready"),
         ("output", "", "ahb_hreadyout"), ("output", "", "ahb_hresp"), ("output", "[31:0]", "ahb_hrdata"),
         ("input", "", "tck"), ("input", "", "trst_n"), ("input", "", "tms"), ("input", "", "tdi"),
         ("output", "", "tdo"), ("output", "", "tdo_en"), ("input", "", "scan_en"), ("input", "", "scan_mode"),
         ("input", "[15:0]", "scan_in"), ("output", "[15:0]", "scan_out")]


def stitched_netlist(path, lengths, skip_chain=None):
    """Sixteen chains of scan flip-flops; chain 15 crosses to hclk through a lockup latch."""
    lines = [f"module boarfish_voq ({', '.join(name for _, _, name in PORTS)});"]
    for direction, width, name in PORTS:
        lines.append(f"  {direction} {width} {name};")
    for direction, width, name in PORTS:
        if direction == "output" and not name.startswith("scan_out"):
            lines.append(f"  assign {name} = 0;")
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            clock = "hclk" if chain == 15 and position >= length // 2 else "clk"
            if chain == 15 and position == length // 2:
                lines.append(f"  wire lockup_{chain};")
                lines.append(f"  DLLx1_ASAP7_75t_L scan_lockup_{chain} (.CLK(clk), .D({previous}), .Q(lockup_{chain}));")
                previous = f"lockup_{chain}"
            output = f"q_{chain}_{position}"
            lines.append(f"  wire {output};")
            lines.append(f"  SDFHx1_ASAP7_75t_L r_{chain}_{position} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                         f".SI({previous}), .QN({output}));")
            if not (chain == skip_chain and position == 1):
                previous = output
        lines.append(f"  AND2x2_ASAP7_75t_L u_out_{chain} (.A(scan_mode), .B({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, lengths, declared, skip_chain=None):
    command = os.environ.get("CHECK_SIMULATION")
    cells = os.environ.get("CHECK_CELL_LIST")
    if not command or not cells:
        pytest.fail("CHECK_SIMULATION and CHECK_CELL_LIST are not set: run the tests through make")
    stitched_netlist(tmp_path / "stitched.v", lengths, skip_chain)
    (tmp_path / "lengths.txt").write_text("".join(f"{chain} {length} {length % 2}\n"
                                                  for chain, length in enumerate(declared)))
    (tmp_path / "files.f").write_text("\n".join([f"-f {cells}", str(ROOT / "tb" / "scan_shift_macros.sv"),
                                                 str(tmp_path / "stitched.v"),
                                                 str(ROOT / "tb" / "scan_shift_tb.sv")]) + "\n")
    result = subprocess.run(shlex.split(command) + ["-f", str(tmp_path / "files.f"), "--top", "scan_shift_tb",
                                                    f"+chain_lengths={tmp_path / 'lengths.txt'}"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


LENGTHS = [5] * 8 + [6] * 8


def test_intact_chains_pass(tmp_path):
    code, output = run(tmp_path, LENGTHS, LENGTHS)
    assert code == 0, output
    assert "SCAN PASS: 16 chains" in output


def test_wrong_length_fails(tmp_path):
    declared = LENGTHS[:3] + [LENGTHS[3] + 1] + LENGTHS[4:]
    code, output = run(tmp_path, LENGTHS, declared)
    assert code != 0, output
    assert "chain 3" in output


def test_broken_chain_fails(tmp_path):
    code, output = run(tmp_path, LENGTHS, LENGTHS, skip_chain=9)
    assert code != 0, output
    assert "chain 9" in output
