#!/usr/bin/env python3
"""Placement picture of a DEF: macros, logic cells, buffers and taps as
filled boxes, written as a PNG."""

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--output", required=True)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
arguments = parser.parse_args()

# Cell sizes and classes from the LEF files
sizes = {}
classes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")

# Die and placed components from the DEF
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S)

# Colours: macros grey, logic blue, buffers and inverters orange, taps light grey
colours = {"macro": (90, 90, 90), "logic": (40, 90, 200), "buffer": (230, 140, 20), "tap": (200, 200, 200)}
width = int((die[2] - die[0]) * arguments.scale) + 1
height = int((die[3] - die[1]) * arguments.scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die[0]) * arguments.scale))
    right = min(width, max(left + 1, int((x1 - die[0]) * arguments.scale)))
    top = max(0, int((die[3] - y1) * arguments.scale))
    bottom = min(height, max(top + 1, int((die[3] - y0) * arguments.scale)))
    row = bytes(colour) * (right - left)
    for y in range(top, bottom):
        start = (y * width + left) * 3
        pixels[start:start + len(row)] = row

# Macros first, so that cells over their halo stay visible
order = sorted(placed, key=lambda item: not classes.get(item[1], "").startswith("BLOCK"))
counts = {}
for name, master, x, y, orientation in order:
    if master not in sizes:
        raise SystemExit(f"no LEF size for {master}")
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        group = "macro"
    elif "WELLTAP" in kind or "ENDCAP" in kind:
        group = "tap"
    elif re.match(r"(BUF|INV|HB)", master):
        group = "buffer"
    else:
        group = "logic"
    counts[group] = counts.get(group, 0) + 1
    x0 = float(x) / units
    y0 = float(y) / units
    fill(x0, y0, x0 + cell_width, y0 + cell_height, colours[group])

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(arguments.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    output.write(chunk(b"IEND", b""))
print(f"{arguments.output}: {width} x {height} px, " + ", ".join(f"{count} {group}" for group, count in sorted(counts.items())))
