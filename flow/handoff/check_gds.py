#!/usr/bin/env python3
"""Hand-off layout check."""

import argparse
import re
import sys

import klayout.db as db


def read_geometry(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) \{?([-0-9. ]+)\}?", line)
            if match:
                values[match.group(1)] = [float(value) for value in match.group(2).split()]
    return values


def read_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([0-9.]+) BY ([0-9.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--geometry", required=True, help="the top layout's geometry record")
    parser.add_argument("--block", required=True, help="the hardened block's name")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-count", type=int, required=True)
    args = parser.parse_args()
    name = args.name
    faults = []

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{name}: no cell {args.top} in {args.gds}")
    print(f"{name}: read {args.gds}, {layout.cells()} cells")
    dbu = layout.dbu

    # Compare the extent with the die
    geometry = read_geometry(args.geometry)
    width = geometry["die_width"][0]
    height = geometry["die_height"][0]
    notch_x = geometry["notch_x"][0]
    notch_y = geometry["notch_y"][0]
    extent = top.dbbox()
    print(f"{name}: extent {extent.left:.3f} {extent.bottom:.3f} {extent.right:.3f} {extent.top:.3f} um")
    if abs(extent.left) > 0.05 or abs(extent.bottom) > 0.05 or abs(extent.right - width) > 0.05 or abs(extent.top - height) > 0.05:
        faults.append(f"extent differs from the die of {width:.3f} x {height:.3f} um by more than 0.05 um")

    # Look for any shape inside the notch.
    # The notch is shrunk by 0.05 um, so that shapes on its edges do not count.
    notch = db.DBox(notch_x + 0.05, notch_y + 0.05, width + 1.0, height + 1.0).to_itype(dbu)
    inside = 0
    for layer in layout.layer_indexes():
        found = db.Region(top.begin_shapes_rec_overlapping(layer, notch)) & db.Region(notch)
        if not found.is_empty():
            inside += found.count()
            print(f"{name}: {layout.get_info(layer)} has {found.count()} shapes in the notch, first at {found.bbox().to_dtype(dbu)}")
    print(f"{name}: {inside} shapes in the notch")
    if inside:
        faults.append(f"{inside} shapes lie in the notch")

    # Count the hardened blocks and compare their extent with their abstract
    block = layout.cell(args.block)
    block_width, block_height = read_size(args.block_lef, args.block)
    placed = []
    if block is not None:
        for instance in top.each_inst():
            if instance.cell_index == block.cell_index():
                placed.append(instance.dbbox())
    print(f"{name}: {len(placed)} instances of {args.block}, {args.block_count} expected")
    if len(placed) != args.block_count:
        faults.append(f"{len(placed)} instances of {args.block}")
    for box in placed:
        if abs(box.width() - block_width) > 0.05 or abs(box.height() - block_height) > 0.05:
            faults.append(f"{args.block} at {box} is not {block_width} x {block_height} um as its abstract")
        if box.right > width + 0.05 or box.top > height + 0.05 or (box.right > notch_x + 0.05 and box.top > notch_y + 0.05):
            faults.append(f"{args.block} at {box} leaves the outline")

    for fault in faults:
        print(f"{name}: {fault}")
    if faults:
        sys.exit(f"{name}: FAIL")
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
