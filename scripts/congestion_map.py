#!/usr/bin/env python3
"""Congestion map of a global route: the fullest routing layer of each gcell, as a PNG."""
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--usage", required=True, help="CSV written by global_route_trial.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--layers", nargs="*", default=[], help="only these layers; default all")
parser.add_argument("--bin", type=int, default=3, help="gcells per pixel block, each side; the fullest one counts")
parser.add_argument("--scale", type=int, default=3, help="pixels per block")
args = parser.parse_args()

# Fullest layer per gcell
fill = {}
with open(args.usage) as handle:
    for row in csv.DictReader(handle):
        if args.layers and row["layer"] not in args.layers:
            continue
        capacity = float(row["capacity"])
        usage = float(row["usage"])
        if capacity == 0:
            continue
        key = (float(row["x_um"]), float(row["y_um"]))
        fill[key] = max(fill.get(key, 0.0), usage / capacity)
if not fill:
    sys.exit("congestion_map: no gcell with routing capacity in " + args.usage)

xs = sorted({x for x, _ in fill})
ys = sorted({y for _, y in fill})
column = {x: i // args.bin for i, x in enumerate(xs)}
line = {y: j // args.bin for j, y in enumerate(ys)}
blocks = {}
for (x, y), ratio in fill.items():
    key = (column[x], line[y])
    blocks[key] = max(blocks.get(key, 0.0), ratio)
columns = max(column.values()) + 1
lines = max(line.values()) + 1


def colour(ratio):
    # green below 50%, through yellow to red at 100%, magenta over capacity
    if ratio > 1.0:
        return (200, 0, 200)
    if ratio < 0.5:
        return (int(255 * ratio * 2), 200, 0)
    return (255, int(200 * (1.0 - ratio) * 2), 0)


width = columns * args.scale
height = lines * args.scale
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for (i, j), ratio in blocks.items():
    rgb = colour(ratio)
    for dy in range(args.scale):
        row = pixels[height - 1 - (j * args.scale + dy)]
        for dx in range(args.scale):
            row[i * args.scale + dx] = rgb

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

over = sum(1 for ratio in fill.values() if ratio > 1.0)
worst = max(fill.values())
print(f"congestion_map: {len(fill)} gcells, fullest {100 * worst:.0f}%, {over} over capacity, wrote {args.out}")
