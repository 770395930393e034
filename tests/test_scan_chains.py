# ------------------------------------------------------------------
# test_scan_chains.py    Chain order file checks
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

SETTINGS = """set scan_chains 16
set sync_first *stage1*
"""


def chain_file(path, lengths, last_names=None, clocks=None):
    """Summary lines, then the registers of every chain in shift order."""
    last_names = last_names or {}
    clocks = clocks or {}
    summary, rows = [], []
    for chain, length in enumerate(lengths):
        latches = 0
        previous = None
        for position in range(length):
            clock = clocks.get((chain, position), "clk")
            if previous is not None and clock != previous and (chain, position, "latch") in clocks:
                rows.append(f"{chain} - lockup {previous} scan_lockup_{chain}_{latches}")
                latches += 1
            name = last_names.get(chain) if position == length - 1 and chain in last_names \
                else f"u_unit.data\\[{position}\\]$_DFF_P_"
            rows.append(f"{chain} {position} flop {clock} c{chain}.{name}")
            previous = clock
        summary.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {length} {latches} {length % 2}")
    path.write_text("# chain  scan_in  scan_out  registers  lockup_latches  inverting\n"
                    + "\n".join(summary) + "\n# chain  position  kind  clock  instance\n" + "\n".join(rows) + "\n")


def run(tmp_path, *extra):
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_chains.py"),
                             "--chains", str(tmp_path / "chains.txt"),
                             "--settings", str(tmp_path / "settings.tcl"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_balanced_chains_pass(tmp_path):
    chain_file(tmp_path / "chains.txt", [100] * 8 + [101] * 8)
    code, output = run(tmp_path, "--lengths", str(tmp_path / "lengths.txt"))
    assert code == 0, output
    lines = (tmp_path / "lengths.txt").read_text().split("\n")
    assert lines[0] == "0 100 0" and lines[15] == "15 101 1"


def test_unbalanced_chains_fail(tmp_path):
    chain_file(tmp_path / "chains.txt", [100] * 15 + [103])
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  balance" in output


def test_fifteen_chains_fail(tmp_path):
    chain_file(tmp_path / "chains.txt", [100] * 15)
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  chain count" in output


def test_chain_ending_on_a_first_stage_fails(tmp_path):
    chain_file(tmp_path / "chains.txt", [100] * 16, last_names={4: "u_sync.stage1$_DFF_P_"})
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  chain ends" in output


def test_first_stage_before_a_lockup_latch_fails(tmp_path):
    clocks = {(3, position): "hclk" for position in range(60, 100)}
    clocks[(3, 60, "latch")] = True
    chain_file(tmp_path / "chains.txt", [100] * 16, clocks=clocks)
    text = (tmp_path / "chains.txt").read_text()
    (tmp_path / "chains.txt").write_text(text.replace("c3.u_unit.data\\[59\\]$_DFF_P_", "c3.u_sync.stage1$_DFF_P_"))
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  chain ends" in output and "before scan_lockup_3_0" in output


def test_clock_change_without_latch_fails(tmp_path):
    clocks = {(2, position): "hclk" for position in range(50, 100)}
    chain_file(tmp_path / "chains.txt", [100] * 16, clocks=clocks)
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  lockup latches" in output

    clocks[(2, 50, "latch")] = True
    chain_file(tmp_path / "chains.txt", [100] * 16, clocks=clocks)
    code, output = run(tmp_path)
    assert code == 0, output


def test_summary_that_disagrees_fails(tmp_path):
    chain_file(tmp_path / "chains.txt", [100] * 16)
    text = (tmp_path / "chains.txt").read_text().replace("chain 7 scan_in[7] scan_out[7] 100",
                                                         "chain 7 scan_in[7] scan_out[7] 99")
    (tmp_path / "chains.txt").write_text(text)
    code, output = run(tmp_path)
    assert code == 1, output
    assert "FAIL  chain contents" in output
