#!/usr/bin/env python3
"""Print the engine's bump feed points as sign-off [power] sources.

The plan puts the bumps on M9: one array for VDD and one for VSS, each on a 50 um pitch, the two arrays offset by
half a pitch. The flow lays a bundle of each net's M9 straps under every bump column, so every bump sits on its
bundle. This script reads the straps from the routed DEF and gives each bump one feed point on every strap of its
bundle, at the bump's row, in rows 25 um + 50 um * k up the die. Points are the conservative model: a bump pad
feeds the straps over its whole width, which only lowers the drop.
"""

import argparse
import re
import sys


def straps(def_file, layer):
    """{net: [x of each vertical strap in um]} and the die height."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    height = int(die.group(4)) / units
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    net = None
    for line in section.split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for wire in re.finditer(rf"(?:NEW|ROUTED) {layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line):
            x0, y0 = int(wire.group(1)), int(wire.group(2))
            x1 = x0 if wire.group(3) == "*" else int(wire.group(3))
            if x1 != x0:
                continue
            found.setdefault(net, []).append(x0 / units)
    return found, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "VOLTS"),
                        help="write the net's feed points as a voltage source list (x, y, size, volts) instead")
    parser.add_argument("--size", type=float, default=1.6, help="size of a feed point in um, for --vsrc")
    args = parser.parse_args()
    found, height = straps(args.def_file, args.layer)
    rows = []
    y = args.pitch / 2
    while y < height:
        rows.append(y)
        y += args.pitch
    if args.vsrc:
        net, volts = args.vsrc
        columns = sorted(found.get(net, []))
        if not columns:
            print(f"bump_sources: no vertical {args.layer} strap on {net}", file=sys.stderr)
            return 1
        for x in columns:
            for y in rows:
                print(f"{x:.3f}, {y:.1f}, {args.size:.3f}, {volts}")
        return 0
    print(f"# Bump feed points, written by scripts/bump_sources.py from the routed engine: one on each strap under "
          f"a bump, {len(rows)} rows 50 um apart")
    for net in args.nets:
        columns = sorted(found.get(net, []))
        if not columns:
            print(f"bump_sources: no vertical {args.layer} strap on {net}", file=sys.stderr)
            return 1
        points = [f'["{args.layer}", {x:.3f}, {y:.1f}]' for x in columns for y in rows]
        print(f"sources.{net} = [" + ", ".join(points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
