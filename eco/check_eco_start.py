#!/usr/bin/env python3
"""Check that the cells a change file rewires are the ones it means, in the routed netlist it starts from."""

import argparse
import re
import sys


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("buffers", nargs="+", help="CELL=PORT: a port buffer that must drive PORT from a tie")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    tie_nets = {pins.get("L") for master, pins in cells.values() if master.startswith("TIELO")}
    print(f"check: {len(cells)} cells in {args.netlist}, {len(tie_nets)} tie-low nets")

    # Each buffer must drive its port and take a tie-low net
    faults = 0
    for pair in args.buffers:
        name, port = pair.split("=")
        if name not in cells:
            print(f"check: FAIL {name} is not in the netlist")
            faults += 1
            continue
        master, pins = cells[name]
        driven = pins.get("Y")
        source = pins.get("A")
        if driven != port:
            print(f"check: FAIL {name} ({master}) drives {driven}, not {port}")
            faults += 1
        elif source not in tie_nets:
            print(f"check: FAIL {name} ({master}) takes {source}, which no tie-low cell drives")
            faults += 1
        else:
            print(f"check: {name} ({master}) drives {port} from the tie net {source}")
    if faults:
        print(f"check: {faults} of {len(args.buffers)} cells are not what the change means")
        return 1
    print(f"check: all {len(args.buffers)} cells are what the change means")
    return 0


if __name__ == "__main__":
    sys.exit(main())
