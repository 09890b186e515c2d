#!/usr/bin/env python3
"""Map of global-route use on one layer: how many nets' guides cover each
2 um bin, with the slices outlined, written as a PNG."""

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--slice-lef", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--bin", type=float, default=2.0, help="um per pixel")
parser.add_argument("--full", type=int, default=30, help="nets per bin shown as full colour")
arguments = parser.parse_args()

# Die, slice size and slice origins
dbu = 1000
die = None
origins = []
with open(arguments.def_file) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / dbu, numbers[3] / dbu)
        elif " depth_slice " in line and re.search(r"\b(PLACED|FIXED|FIRM)\b", line):
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            origins.append((int(match.group(1)) / dbu, int(match.group(2)) / dbu))
if die is None or not origins:
    raise SystemExit("guide_map.py: no die area or no depth_slice in the DEF")
slice_size = None
with open(arguments.slice_lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE":
            slice_size = (float(words[1]), float(words[3]))
            break
if slice_size is None:
    raise SystemExit("guide_map.py: no SIZE in the slice LEF")

# Guides on the layer, counted once a net in each bin
width = int(die[0] / arguments.bin) + 1
height = int(die[1] / arguments.bin) + 1
counts = [[0] * width for _ in range(height)]
guides = 0
with open(arguments.guide) as guide_file:
    covered = set()
    for line in guide_file:
        words = line.split()
        if words == ["("]:
            covered = set()
        elif words == [")"]:
            for column, row in covered:
                counts[row][column] += 1
        elif len(words) == 5 and words[4] == arguments.layer:
            x1, y1, x2, y2 = (int(value) / dbu for value in words[:4])
            guides += 1
            for row in range(int(y1 / arguments.bin), min(height, int(y2 / arguments.bin) + 1)):
                for column in range(int(x1 / arguments.bin), min(width, int(x2 / arguments.bin) + 1)):
                    covered.add((column, row))
if not guides:
    raise SystemExit(f"guide_map.py: no guide on {arguments.layer}")

# White to dark blue by count, slice outlines in grey, north at the top
outline = set()
for x, y in origins:
    left, right = int(x / arguments.bin), int((x + slice_size[0]) / arguments.bin)
    bottom, top = int(y / arguments.bin), int((y + slice_size[1]) / arguments.bin)
    for column in range(left, right + 1):
        outline.add((column, bottom))
        outline.add((column, top))
    for row in range(bottom, top + 1):
        outline.add((left, row))
        outline.add((right, row))
rows = []
for row in range(height - 1, -1, -1):
    pixels = bytearray([0])
    for column in range(width):
        if (column, row) in outline:
            pixels += bytes((120, 120, 120))
            continue
        share = min(1.0, counts[row][column] / arguments.full)
        pixels += bytes((int(255 - 225 * share), int(255 - 195 * share), int(255 - 75 * share)))
    rows.append(bytes(pixels))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(arguments.output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    png.write(chunk(b"IEND", b""))
print(f"guide_map.py: {guides} guides on {arguments.layer}, {len(origins)} slices, {width} x {height} bins")
