#!/usr/bin/env python3
"""Congestion of the global route by layer, and a picture of the inside corner."""

import argparse
import collections
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(load):
    # blue below half the tracks, through green and yellow to red at full, magenta over
    if load > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 120)), (0.5, (0, 160, 0)), (0.8, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if load <= high:
            share = (load - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    # total and overflow by layer, and the worst layer's load in each gcell of the window
    totals = collections.OrderedDict()
    window_totals = collections.OrderedDict()
    worst = {}
    x1, y1, x2, y2 = args.window
    with open(args.gcells) as handle:
        for row in csv.DictReader(handle):
            layer = row["layer"]
            capacity = float(row["capacity"])
            usage = float(row["usage"])
            over = max(0.0, usage - capacity)
            entry = totals.setdefault(layer, [0.0, 0.0, 0.0, 0])
            entry[0] += capacity
            entry[1] += usage
            entry[2] += over
            entry[3] += over > 0
            x = float(row["x_um"])
            y = float(row["y_um"])
            if x1 <= x < x2 and y1 <= y < y2:
                entry = window_totals.setdefault(layer, [0.0, 0.0, 0.0, 0])
                entry[0] += capacity
                entry[1] += usage
                entry[2] += over
                entry[3] += over > 0
                # A layer whose usage equals its capacity is taken as blocked (macro, notch, strap).
                key = (round(x, 3), round(y, 3))
                load = usage / capacity if capacity > 0 and usage != capacity else None
                if load is not None or key not in worst:
                    worst[key] = max(worst.get(key) or 0.0, load) if load is not None else None
    if not totals:
        sys.exit("congestion: error: no gcell in %s" % args.gcells)
    if not worst:
        sys.exit("congestion: error: no gcell in the window")

    # print the tables
    for title, table in (("whole die", totals), ("window %g,%g to %g,%g um" % tuple(args.window), window_totals)):
        print("congestion: %s" % title)
        print("  layer  capacity      usage   usage %   overflow  gcells over")
        for layer, (capacity, usage, over, count) in table.items():
            print("  %-5s %9.0f %10.0f %8.1f%% %10.0f %12d" % (layer, capacity, usage,
                                                              100.0 * usage / capacity if capacity else 0.0, over, count))

    # draw the window, one block of pixels a gcell, with the top row first
    xs = sorted({x for x, _ in worst})
    ys = sorted({y for _, y in worst}, reverse=True)
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}
    width = len(xs) * args.scale
    height = len(ys) * args.scale
    pixels = bytearray([255] * width * height * 3)
    for (x, y), load in worst.items():
        rgb = (150, 150, 150) if load is None else colour(load)
        for dy in range(args.scale):
            for dx in range(args.scale):
                offset = ((line[y] * args.scale + dy) * width + column[x] * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.png, pixels, width, height)
    print("congestion: wrote %s, %d x %d gcells, grey where every layer is blocked" % (args.png, len(xs), len(ys)))


if __name__ == "__main__":
    main()
