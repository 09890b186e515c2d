#!/usr/bin/env bash
# Synthesis of depth_unit through OpenROAD-flow-scripts, then the cell counts.
# Usage: flow/unit/synth.sh RTL_FILE...
set -euo pipefail

root=$(pwd)
build=build/unit
orfs=$build/orfs
results=$orfs/results/asap7/depth_unit/base

rtl=()
for file in "$@"; do
  rtl+=("$root/$file")
done

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
rm -rf "$orfs"
mkdir -p "$build/reports"
env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/unit/config.mk" \
  WORK_HOME="$root/$orfs" \
  UNIT_HOME="$root" \
  UNIT_VERILOG_FILES="${rtl[*]}" \
  NUM_CORES=4 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  "$root/$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$orfs/reports/asap7/depth_unit/base/synth_stat.txt" "$build/reports/1_synth_stat.txt"

# The size ceiling is 1.5 times the planned cells of the limits
planned=$(sed -n 's/^cells *= *\([0-9]*\).*/\1/p' signoff/depth_unit.limits.toml)
tclsh flow/common/cell_count.tcl "$build/1_synth.v" depth_unit $(( planned * 3 / 2 )) \
  | tee "$build/reports/1_synth_cells.txt"
