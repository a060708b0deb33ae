#!/usr/bin/env python3
"""Vt mix, utilisation and channels of the final layouts"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITIONS = [f"u_partition_{index}" for index in range(4)]


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    with open(path) as file:
        in_components = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
                else:
                    words = line.split()
                    components.append((words[1], words[2], None, None, None))
    return units, rows, components


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else None


def vt_mix(level, components, limit):
    counts = Counter()
    skipped = 0
    for _, master, *_ in components:
        kind = flavour(master)
        if kind is None:
            continue
        if PHYSICAL.match(master):
            skipped += 1
            continue
        counts[kind] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL: {level}: no standard cells found")
        return False
    share = 100.0 * counts["SLVT"] / cells
    print(f"vt-mix: {level}: {cells} cells without {skipped} tap, fill and decap cells: "
          + ", ".join(f"{kind} {counts[kind]} ({100.0 * counts[kind] / cells:.1f}%)" for kind in FLAVOURS.values()))
    if share > limit:
        print(f"FAIL: {level}: SLVT is {share:.2f}% of cells, over {limit}%")
        return False
    print(f"PASS: {level}: SLVT is {share:.2f}% of cells, limit {limit}%")
    return True


def utilisation(components, rows, units, sizes):
    west = min(row[0] for row in rows) / units
    east = max(row[2] for row in rows) / units
    south = min(row[1] for row in rows) / units
    north = (max(row[1] for row in rows) / units) + row_height(rows, units)
    core = (east - west) * (north - south)
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for _, master, *_ in components:
        if PHYSICAL.match(master) and not master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram_"):
            macro_area += width * height
        else:
            cell_area += width * height
    return core, cell_area, macro_area, missing


def row_height(rows, units):
    heights = sorted({row[1] for row in rows})
    return (heights[1] - heights[0]) / units if len(heights) > 1 else 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    args = parser.parse_args()

    ok = True
    sizes = read_sizes(args.lef)

    # Vt mix of each level
    print(f"vt-mix: reading {args.part_def} and {args.engine_def}")
    part_units, part_rows, part_components = read_def(args.part_def)
    engine_units, engine_rows, engine_components = read_def(args.engine_def)
    ok &= vt_mix("obe_partition", part_components, args.slvt_limit)
    ok &= vt_mix("obe_engine top", engine_components, args.slvt_limit)

    # Utilisation of the partition
    core, cell_area, macro_area, missing = utilisation(part_components, part_rows, part_units, sizes)
    if missing:
        print(f"FAIL: obe_partition: no size for {', '.join(sorted(missing))}")
        ok = False
    print(f"vt-mix: obe_partition utilisation {100.0 * (cell_area + macro_area) / core:.1f}% "
          f"(cells {cell_area:.1f} um2 with taps, SRAMs {macro_area:.1f} um2, core {core:.1f} um2, "
          "fill and decap left out)")

    # Channels between the partitions
    places = {name: (x, y, orient) for name, master, x, y, orient in engine_components if name in PARTITIONS}
    if len(places) != 4 or "obe_partition" not in sizes:
        print("FAIL: obe_engine: four placed partitions and the partition's size are needed for the channels")
        return 1
    width, height = sizes["obe_partition"]
    boxes = {}
    for name, (x, y, orient) in places.items():
        turned = orient in ("E", "W", "FE", "FW")
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
    channels = {
        "west channel (u_partition_0 to u_partition_2)": (boxes["u_partition_2"], boxes["u_partition_0"]),
        "east channel (u_partition_1 to u_partition_3)": (boxes["u_partition_3"], boxes["u_partition_1"]),
    }
    for label, (lower, upper) in channels.items():
        gap = upper[1] - lower[3]
        verdict = "PASS" if gap <= args.channel_limit else "FAIL"
        ok &= verdict == "PASS"
        print(f"{verdict}: obe_engine: {label} {gap:.2f} um, limit {args.channel_limit} um")
    spine = min(boxes["u_partition_1"][0], boxes["u_partition_3"][0]) - max(boxes["u_partition_0"][2],
                                                                            boxes["u_partition_2"][2])
    print(f"vt-mix: obe_engine: spine between the west and east partitions {spine:.2f} um (holds the top logic)")
    for name, master, x, y, orient in engine_components:
        if master.startswith("fakeram_") and x is not None:
            sram_west, sram_east = x, x + sizes[master][0]
            gaps = [min(abs(sram_west - box[2]), abs(box[0] - sram_east)) for box in boxes.values()]
            print(f"vt-mix: obe_engine: {name} stands {min(gaps):.2f} um from the nearest partition edge")

    print("vt-mix: " + ("all checks passed" if ok else "some checks FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
