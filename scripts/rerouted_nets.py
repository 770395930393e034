#!/usr/bin/env python3
# ------------------------------------------------------------------
# rerouted_nets.py    Nets whose wires an ECO drew again
# ------------------------------------------------------------------
"""Lists the signal nets whose wires or vias differ between two DEFs.

Usage: rerouted_nets.py --start start.def --final final.def --record record.txt --taken taken.txt
                        [--toml]

Each net is given its reason: a net of the ECO record (new pins, or a
taken spare's tie net), a hold buffer's net, or a net beside them that
the router took up again. With --toml the names are written as the
except list of a sign-off configuration, grouped by reason.
"""

import argparse
import re
import sys


def routed_nets(path):
    nets = {}
    inside = False
    current = None
    parts = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") and current is None:
            current = stripped.split()[1].replace("\\", "")
            parts = [stripped]
        elif current is not None:
            parts.append(stripped)
        if current is not None and stripped.endswith(";"):
            text = " ".join(parts)
            index = text.find("+ ROUTED")
            nets[current] = text[index:] if index >= 0 else ""
            current = None
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--toml", action="store_true")
    args = parser.parse_args()

    start = routed_nets(args.start)
    final = routed_nets(args.final)

    record_nets = set()
    for line in open(args.record):
        if line.startswith("spare "):
            fields = line.split()
            record_nets.update(pair.split("=", 1)[1] for pair in fields[5:])
            record_nets.add(f"{fields[1]}_tied")
        elif line.startswith("scan "):
            pass
    hold_nets = set()
    for line in open(args.taken):
        fields = line.split()
        if len(fields) == 4 and fields[3] == "hold":
            hold_nets.add(f"{fields[0]}_tied")

    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    groups = {"record": [], "hold": [], "router": []}
    for name in changed:
        if name in record_nets:
            groups["record"].append(name)
        elif name in hold_nets or name.startswith("eco2_hold"):
            groups["hold"].append(name)
        else:
            groups["router"].append(name)

    if args.toml:
        reasons = {
            "record": "nets of the ECO record: new nets, nets that gained or lost a pin, cut tie nets",
            "hold": "nets of the spare buffers put in series for hold",
            "router": "nets that the router drew again beside them, or whose pins moved to a new net",
        }
        print("except = [")
        for group, names in groups.items():
            if not names:
                continue
            print(f"    # {reasons[group]} ({len(names)})")
            for index in range(0, len(names), 6):
                print("    " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
        print("]")
    else:
        for group, names in groups.items():
            for name in names:
                print(f"{name} {group}")
    print(f"# {len(changed)} nets drawn again: " + ", ".join(f"{len(names)} {group}" for group, names in groups.items()),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
