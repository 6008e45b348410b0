#!/usr/bin/env python3
# Layout picture reduction

import argparse
import struct
import sys
import zlib
from collections import Counter

import klayout.lay as lay


def read_pixels(path):
    raw = lay.PixelBuffer.read_png(path).to_bytes()
    width, height = struct.unpack("<II", raw[:8])
    return width, height, memoryview(raw)[8:].cast("I")


def average_blocks(width, height, pixels, factor):
    out_width = width // factor
    out_height = height // factor
    count = factor * factor
    rows = []
    for y in range(out_height):
        row = []
        for x in range(out_width):
            red = green = blue = 0
            for dy in range(factor):
                base = (y * factor + dy) * width + x * factor
                for dx in range(factor):
                    pixel = pixels[base + dx]
                    red += (pixel >> 16) & 255
                    green += (pixel >> 8) & 255
                    blue += pixel & 255
            row.append((red // count, green // count, blue // count))
        rows.append(row)
    return out_width, out_height, rows


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_indexed(path, width, height, rows):
    # Keep the 256 most common colors at 4 bits a channel
    def key(color):
        return (color[0] >> 4, color[1] >> 4, color[2] >> 4)

    counts = Counter(key(color) for row in rows for color in row)
    palette = [(r << 4 | 8, g << 4 | 8, b << 4 | 8) for (r, g, b), _ in counts.most_common(256)]

    # Map every color to its nearest palette entry
    nearest = {}

    def index_of(color):
        color_key = key(color)
        if color_key not in nearest:
            centre = (color_key[0] << 4 | 8, color_key[1] << 4 | 8, color_key[2] << 4 | 8)
            nearest[color_key] = min(
                range(len(palette)),
                key=lambda entry: sum((a - b) ** 2 for a, b in zip(palette[entry], centre)),
            )
        return nearest[color_key]

    data = bytearray()
    for row in rows:
        data.append(0)
        data.extend(index_of(color) for color in row)

    # Write an 8-bit palette PNG
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(color) for color in palette))
    png += chunk(b"IDAT", zlib.compress(bytes(data), 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    parser = argparse.ArgumentParser(description="Reduce a layout picture for the run records.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    options = parser.parse_args()

    width, height, pixels = read_pixels(options.source)
    print(f"shrink: {options.source} is {width} x {height}")
    out_width, out_height, rows = average_blocks(width, height, pixels, options.factor)
    write_indexed(options.target, out_width, out_height, rows)
    print(f"shrink: wrote {options.target}, {out_width} x {out_height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
