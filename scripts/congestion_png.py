#!/usr/bin/env python3
"""Draws a congestion map (CSV of x0, y0, x1, y1 and usage in percent) as a PNG, blue to red."""

import argparse
import csv
import struct
import zlib


def colour(value):
    """Blue at 0 %, green at 50 %, red at 100 % and above."""
    share = max(0.0, min(value / 100.0, 1.0))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    with open(args.csv) as source:
        rows = [row for row in csv.reader(source)][1:]
    if not rows:
        raise SystemExit("no bins in %s" % args.csv)
    bins = [tuple(float(field) for field in row[:5]) for row in rows]
    step_x = min(x1 - x0 for x0, _, x1, _, _ in bins)
    step_y = min(y1 - y0 for _, y0, _, y1, _ in bins)
    columns = int(round(max(b[2] for b in bins) / step_x))
    lines = int(round(max(b[3] for b in bins) / step_y))
    width, height = columns * args.scale, lines * args.scale
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in bins:
        red, green, blue = colour(value)
        for column in range(int(round(x0 / step_x)), int(round(x1 / step_x))):
            for line in range(int(round(y0 / step_y)), int(round(y1 / step_y))):
                for dy in range(args.scale):
                    row = height - 1 - (line * args.scale + dy)
                    start = (row * width + column * args.scale) * 3
                    pixels[start:start + 3 * args.scale] = bytes((red, green, blue)) * args.scale
    write_png(args.png, width, height, pixels)
    print("%d bins, %d x %d pixels, %d bins at 90 %% or more" % (
        len(bins), width, height, sum(1 for b in bins if b[4] >= 90)))


if __name__ == "__main__":
    main()
