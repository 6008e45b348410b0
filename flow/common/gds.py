#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed by the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # LEF files are given by full path, since the technology file names them
    # relative to a folder that the run does not stand in.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty every cell that the LEF drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cell layouts over the emptied cells
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Put each flipped block back on its DEF place.
    # The DEF reader takes a block's abstract as a cell without extent, so a
    # mirrored block is turned about its DEF point instead of being shifted
    # back into its own box. The block's layout starts at its origin, so the
    # turned outline must start at the DEF point again.
    for name in args.blocks:
        block = layout.cell(name)
        if block is None:
            sys.exit(f"gds: no block {name} in the layout")
        outline = block.bbox()
        moved = 0
        for instance in top.each_inst():
            if instance.cell_index != block.cell_index():
                continue
            trans = instance.trans
            placed = outline.transformed(trans)
            shift = db.Vector(trans.disp.x - placed.left, trans.disp.y - placed.bottom)
            if shift.x != 0 or shift.y != 0:
                instance.transform(db.Trans(shift))
                moved += 1
        print(f"gds: {moved} mirrored instances of {name} shifted onto their DEF places")

    # Copy the design's tree alone into the output
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Fail on a cell without layout, unless it is a known black box
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if empty and empty.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
