#!/usr/bin/env python3
"""Planned outline of depth_slice as a LEF abstract, for work on the top
before the slice's own abstract exists. Never a source of reported figures."""

import argparse
import json
import subprocess
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, default=160.0)
parser.add_argument("--height", type=float, default=116.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Port list from the RTL, read with the package, every source of the design
# and the SRAM models
sources = json.load(open("design.json"))["files"] + ["models/fakeram7_64x256.sv", "models/fakeram7_64x28.sv"]
with tempfile.NamedTemporaryFile(suffix=".json") as netlist:
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {' '.join(sources)} --top depth_slice; write_json {netlist.name}"],
                   check=True)
    ports = json.load(open(netlist.name))["modules"]["depth_slice"]["ports"]

# South edge order: quad bus and results to the west, spill data in the
# middle, tile tracking, scan, reset and clock to the east
groups = ["quad_", "result_", "load_", "flush_", "touched_", "tile_", "scan_", "gclk"]
def rank(name):
    return next(index for index, prefix in enumerate(groups) if name.startswith(prefix))

pins = []
for name in sorted(ports, key=lambda name: (rank(name), list(ports).index(name))):
    width = len(ports[name]["bits"])
    direction = ports[name]["direction"].upper()
    for bit in range(width):
        pins.append((f"{name}[{bit}]" if width > 1 else name, direction))

# M5 pins on every fourth track, centred on the edge
track = 0.048
step = 4 * track
start = round((arguments.width - step * (len(pins) - 1)) / 2 / track) * track + 0.012
if start < 1.0:
    raise SystemExit(f"{len(pins)} pins do not fit on a {arguments.width} um edge")

lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
         "MACRO depth_slice",
         "  CLASS BLOCK ;",
         "  ORIGIN 0 0 ;",
         f"  SIZE {arguments.width:.3f} BY {arguments.height:.3f} ;",
         "  SYMMETRY X Y ;"]

for index, (name, direction) in enumerate(pins):
    x = start + index * step
    lines += [f"  PIN {name}",
              f"    DIRECTION {direction} ;",
              "    USE CLOCK ;" if name == "gclk" else "    USE SIGNAL ;",
              "    PORT",
              "      LAYER M5 ;",
              f"        RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.240 ;",
              "    END",
              f"  END {name}"]

# M6 supply straps across the whole width, as the slice's grid will have them
pitch = 4.32
for net, offset, use in (("VDD", 1.0, "POWER"), ("VSS", 3.16, "GROUND")):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    y = offset
    while y + 0.288 < arguments.height - 0.5:
        lines.append(f"        RECT 0.000 {y:.3f} {arguments.width:.3f} {y + 0.288:.3f} ;")
        y += pitch
    lines += ["    END", f"  END {net}"]

lines += ["  OBS"]
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.300 {arguments.width:.3f} {arguments.height:.3f} ;"]
lines += ["  END", "END depth_slice", "", "END LIBRARY", ""]

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"{arguments.output}: {len(pins)} signal pins, {arguments.width} x {arguments.height} um")
