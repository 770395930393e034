#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py    Scan chain count, balance and chain ends
# ------------------------------------------------------------------
"""Holds the chain order file to the scan targets.

Usage: scan_chains.py --chains scan_chains.txt --settings flow/settings.tcl [OVERLAY] [--lengths FILE]
The file has one summary line a chain ('chain N scan_in scan_out registers
lockup_latches inverting') and one line an element in shift order
('N position kind clock instance'). --lengths writes 'chain registers
inverting' for the scan shift testbench. Exits 1 when a rule fails.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Specification: 16 chains, the longest within 2% of the shortest
CHAIN_BALANCE = 0.02


def read_settings(paths):
    """Values of 'set NAME VALUE' lines, later files over earlier ones."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    lines = [line for path in paths for line in open(path)]
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    summary = {}
    elements = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 7:
                raise ValueError(f"{path}:{number}: summary needs 7 fields: {line.strip()}")
            chain, scan_in, scan_out, registers, latches, inverting = words[1:]
            summary[int(chain)] = {"scan_in": scan_in, "scan_out": scan_out, "registers": int(registers),
                                   "latches": int(latches), "inverting": int(inverting)}
        elif len(words) == 5:
            chain, position, kind, clock, instance = words
            elements[int(chain)].append({"position": position, "kind": kind, "clock": clock,
                                         "instance": instance.replace("\\", "")})
        else:
            raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    return summary, elements


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", action="extend", required=True)
    parser.add_argument("--lengths")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    expected = int(settings["scan_chains"])
    sync_first = settings["sync_first"]
    summary, elements = read_chains(args.chains)
    report = Report()

    # Count
    chains = sorted(set(summary) | set(elements))
    report.rule("chain count", chains == list(range(expected)),
                f"{len(chains)} chains, {expected} expected" + ("" if chains == list(range(expected))
                                                                 else f", numbered {chains[:3]}..."))

    # Each chain against its summary
    faults = []
    lengths = {}
    for chain in chains:
        flops = [element for element in elements[chain] if element["kind"] == "flop"]
        latches = [element for element in elements[chain] if element["kind"] == "lockup"]
        lengths[chain] = len(flops)
        line = summary.get(chain)
        if line is None:
            faults.append(f"chain {chain} has no summary")
            continue
        if line["registers"] != len(flops) or line["latches"] != len(latches):
            faults.append(f"chain {chain} lists {len(flops)} registers and {len(latches)} latches, "
                          f"its summary {line['registers']} and {line['latches']}")
        if line["inverting"] != len(flops) % 2:
            faults.append(f"chain {chain} inverting {line['inverting']} with {len(flops)} inverting registers")
        if [element["position"] for element in flops] != [str(index) for index in range(len(flops))]:
            faults.append(f"chain {chain} positions out of order")
    report.rule("chain contents", not faults, faults[0] if faults else "every chain matches its summary")

    # Balance
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = (longest - shortest) / shortest if shortest else float("inf")
        report.rule("balance", shortest > 0 and spread <= CHAIN_BALANCE,
                    f"{shortest} to {longest} registers, {100 * spread:.2f}% "
                    f"(limit {100 * CHAIN_BALANCE:.0f}%)")

    # Registers on one chain only
    seen = defaultdict(list)
    for chain in chains:
        for element in elements[chain]:
            seen[element["instance"]].append(chain)
    repeated = sorted(name for name, where in seen.items() if len(where) > 1)
    report.rule("unique registers", not repeated,
                f"{len(seen)} elements" + (f", {len(repeated)} repeated, first {repeated[0]}" if repeated else ""))

    # A lockup latch wherever the clock changes
    missing = []
    for chain in chains:
        previous = None
        for element in elements[chain]:
            if element["kind"] == "lockup":
                previous = None
                continue
            if previous is not None and previous != element["clock"]:
                missing.append(f"chain {chain} at position {element['position']}")
            previous = element["clock"]
    report.rule("lockup latches", not missing,
                f"{sum(line['latches'] for line in summary.values())} latches"
                + (f", clock changes without one: {missing[:2]}" if missing else ""))

    # No synchronizer's first stage drives a scan output or a lockup latch
    ends = []
    for chain in chains:
        for index, element in enumerate(elements[chain]):
            if element["kind"] != "flop" or not fnmatch.fnmatchcase(element["instance"], sync_first):
                continue
            following = elements[chain][index + 1:index + 2]
            if not following:
                ends.append(f"chain {chain} ends on {element['instance']}")
            elif following[0]["kind"] == "lockup":
                ends.append(f"chain {chain} has {element['instance']} before {following[0]['instance']}")
    report.rule("chain ends", not ends,
                ends[0] if ends else f"no chain ends on {sync_first} or passes from it to a lockup latch")

    if args.lengths:
        with open(args.lengths, "w") as file:
            for chain in chains:
                file.write(f"{chain} {lengths[chain]} {lengths[chain] % 2}\n")

    print(f"scan chains: {'failed' if report.failures else 'passed'} ({report.failures} rules failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
