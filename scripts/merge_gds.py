#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                        help="hardened blocks: the cell NAME takes the top cell of the same name from GDS")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251, help="datatype of the DEF pin shapes")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the DEF with the platform's layer map and the LEFs given here
    # The technology file names its LEF relative to the flow's folder, so those paths are replaced.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader takes a relative LEF path from the DEF's folder, so every path is made absolute.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {layout.cells()} cells")

    # Empty the cells that the LEFs made, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the cell layouts
    for gds in args.gds:
        print(f"merge_gds: reading {gds}")
        layout.read(gds)

    # Fill each hardened block from its own layout
    # The block's cells are taken by name where the layout already holds them with content (the library cells and
    # the vias), so that none is drawn twice; the rest of its tree is copied in.
    for block in args.block:
        name, _, gds = block.partition("=")
        if not gds or not layout.has_cell(name):
            print(f"merge_gds: ERROR: block {block!r} names no cell of the design")
            return 1
        print(f"merge_gds: reading block {name} from {gds}")
        source = db.Layout()
        source.read(gds)
        if not source.has_cell(name):
            print(f"merge_gds: ERROR: {gds} has no cell {name}")
            return 1
        if abs(source.dbu - layout.dbu) > 1e-12:
            print(f"merge_gds: ERROR: {gds} has a database unit of {source.dbu}, the design {layout.dbu}")
            return 1
        mapped = {}

        def import_cell(cell, target_index=None):
            if cell.cell_index() in mapped:
                return mapped[cell.cell_index()]
            cell_name = cell.name
            if target_index is None and layout.has_cell(cell_name) and not layout.cell(cell_name).is_empty():
                # A cell of the same name but another outline, such as a via of other cuts, gets a name of its own
                if layout.cell(cell_name).bbox() == cell.bbox():
                    mapped[cell.cell_index()] = layout.cell(cell_name).cell_index()
                    return mapped[cell.cell_index()]
                cell_name = f"{name}_{cell_name}"
                print(f"merge_gds: {cell.name} of {name} differs from the design's and becomes {cell_name}")
            if target_index is None:
                target = layout.cell(cell_name) if layout.has_cell(cell_name) else layout.create_cell(cell_name)
            else:
                target = layout.cell(target_index)
            mapped[cell.cell_index()] = target.cell_index()
            for index in source.layer_indexes():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    target.shapes(layout.layer(source.get_info(index))).insert(shapes)
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = import_cell(source.cell(instance.cell_index))
                target.insert(array)
            return target.cell_index()

        block_cell = layout.cell(name)
        import_cell(source.cell(name), block_cell.cell_index())
        print(f"merge_gds: block {name} filled, {len(mapped)} cells of its tree")

    # Keep the design's own tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Every instantiated cell needs a layout unless it is allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    for name in empty:
        print(f"merge_gds: {name} has no layout and stays an empty cell")
    for name in missing:
        print(f"merge_gds: ERROR: {name} has no layout")
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    for name in orphans:
        print(f"merge_gds: ERROR: {name} is not under {top.name}")
    if missing or orphans:
        return 1

    # Copy the port shapes onto the drawn metal
    # The DEF reader puts the ports on the pin datatype alone, where KLayout's DRC and a parent's wires do not see them.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = merged.layer(info.layer, 0)
        shapes = merged_top.shapes(index)
        merged_top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"merge_gds: copied {copied} pin shapes to datatype 0")

    # Write the GDS with its date fields zeroed
    # KLayout stamps the library and every cell with the time of writing by default, so that no rebuild would give
    # the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"merge_gds: wrote {args.out} without timestamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
