#!/usr/bin/env python3
"""Placement picture with chosen cells marked"""

import argparse
import re
import struct
import zlib

GREY = (150, 150, 150)
MACRO = (190, 230, 150)
NEW = (220, 30, 30)
SECOND = (60, 140, 255)
BACKGROUND = (20, 20, 20)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2),
                                  int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", help="mark the cells that an ECO patch adds")
    parser.add_argument("--prefix", help="mark the cells whose names begin so")
    parser.add_argument("--second", help="mark in a second colour the cells whose names hold this")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    added = set()
    if arguments.patch:
        with open(arguments.patch) as handle:
            for line in handle:
                if line.startswith("add "):
                    added.add(line.split()[1])
    if arguments.prefix:
        added |= {name for name, *_ in cells if name.startswith(arguments.prefix)}
    second = {name for name, *_ in cells if arguments.second and arguments.second in name}
    if not added:
        raise SystemExit(f"placement picture: no cell to mark in {arguments.def_file}")
    width = int(die[0] * arguments.scale) + 1
    height = int(die[1] * arguments.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x, y, w, h, colour, grow=0):
        x0 = max(0, int(x * arguments.scale) - grow)
        x1 = min(width, int((x + w) * arguments.scale) + grow)
        y0 = max(0, int(y * arguments.scale) - grow)
        y1 = min(height, int((y + h) * arguments.scale) + grow)
        for row in range(y0, y1):
            flipped = height - 1 - row
            start = (flipped * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    marked = 0
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name not in added and name not in second:
            fill(x, y, w, h, MACRO if master.startswith(("fakeram", "jpe_engine")) else GREY)
    for name, master, x, y, orient in cells:
        if name in added or name in second:
            w, h = sizes[master]
            fill(x, y, w, h, SECOND if name in second else NEW, grow=2)
            marked += name in added
    if marked != len(added):
        raise SystemExit(f"placement picture: {marked} of {len(added)} cells found in {arguments.def_file}")
    write_png(arguments.out, width, height, pixels)
    print(f"placement picture: {marked} cells marked, {len(second)} in the second colour, in {arguments.out}")


if __name__ == "__main__":
    main()
