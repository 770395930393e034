#!/usr/bin/env python3
# ------------------------------------------------------------------
# readback_chains.py    Chain order view against the stitched order
# ------------------------------------------------------------------

import argparse
import subprocess
import sys
from pathlib import Path


def elements(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Read the chain order view back.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stitched", required=True)
    parser.add_argument("--settings", nargs="+", action="extend", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    lines = [f"{'chains:':18} {args.chains}"]
    failures = 0

    # The scan targets, by the project's own chain check
    check = subprocess.run([sys.executable, str(Path(__file__).with_name("scan_chains.py")),
                            "--chains", args.chains, "--settings", *args.settings],
                           capture_output=True, text=True)
    rules = [line for line in check.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    failures += check.returncode != 0 or not rules
    lines += [f"{'chain rules:':18} {line}" for line in rules] or [f"{'chain rules:':18} no result: {check.stderr.strip()}"]

    # Ends and lengths of every chain
    view = elements(args.chains)
    for words in view:
        if words[0] == "chain":
            chain, scan_in, scan_out, registers, latches, inverting = words[1:]
            lines.append(f"{'chain ' + chain + ':':18} {scan_in} to {scan_out}, {registers} registers, "
                         f"{latches} lockup latches, {'inverting' if inverting == '1' else 'not inverting'}")

    # Traced in the final database, the order must be the one stitched
    stitched = elements(args.stitched)
    same = view == stitched
    failures += not same
    summaries = sum(1 for words in view if words[0] == "chain")
    lines.append(f"{'chain order:':18} {len(view) - summaries} elements of {summaries} chains traced in the final "
                 f"database, {'equal to' if same else 'different from'} the stitched order  "
                 f"{'agrees' if same else 'differs'}")

    lines.append(f"chains: {'failed' if failures else 'passed'}")
    with open(args.record, "w") as record:
        record.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
