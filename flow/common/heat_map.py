#!/usr/bin/env python3
"""Congestion map picture."""

import struct
import sys
import zlib

SCALE = 2.0

# Colours from free to full, then over capacity
STEPS = [
    (0.0, (20, 30, 90)),
    (0.5, (30, 150, 90)),
    (0.8, (230, 210, 40)),
    (1.0, (230, 60, 30)),
]
OVER = (255, 0, 255)
OUTSIDE = (0, 0, 0)
EDGE = (255, 255, 255)


def colour(use):
    if use > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if use <= high:
            share = (use - low) / (high - low)
            return tuple(round(a + (b - a) * max(0.0, share)) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


def inside(polygon, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            result = not result
    return result


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[row] for v in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: heat_map.py MAP.txt IMAGE.png")
    tiles, blocks, outline = [], [], []

    # Read tiles, blocks and the outline
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "block":
                blocks.append(tuple(float(v) for v in fields[1:5]))
            elif fields[0] == "outline":
                values = [float(v) for v in fields[1:]]
                outline = list(zip(values[0::2], values[1::2]))
            elif len(fields) == 7:
                tiles.append(tuple(float(v) for v in fields[:6]))
            else:
                sys.exit(f"heat map: unread line: {line.strip()}")
    if not tiles or not outline:
        sys.exit("heat map: no tiles or no outline in the map")

    # Paint each tile by its fuller direction, outside the L in black
    width = int(max(x for x, _ in outline) * SCALE) + 1
    height = int(max(y for _, y in outline) * SCALE) + 1
    pixels = [[OUTSIDE] * width for _ in range(height)]
    for x0, y0, x1, y1, horizontal, vertical in tiles:
        tile_colour = colour(max(horizontal, vertical))
        for py in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
            for px in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
                if inside(outline, (px + 0.5) / SCALE, (py + 0.5) / SCALE):
                    pixels[height - 1 - py][px] = tile_colour

    # Outline the blocks
    for x0, y0, x1, y1 in blocks:
        left, right = int(x0 * SCALE), min(width - 1, int(x1 * SCALE))
        bottom, top = int(y0 * SCALE), min(height - 1, int(y1 * SCALE))
        for px in range(left, right + 1):
            pixels[height - 1 - bottom][px] = EDGE
            pixels[height - 1 - top][px] = EDGE
        for py in range(bottom, top + 1):
            pixels[height - 1 - py][left] = EDGE
            pixels[height - 1 - py][right] = EDGE

    write_png(sys.argv[2], pixels, width, height)
    print(f"heat map: {len(tiles)} tiles, {len(blocks)} blocks, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
