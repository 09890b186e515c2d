#!/usr/bin/env bash
# Synthesis of depth_slice through OpenROAD-flow-scripts, then the cell counts.
# Usage: flow/slice/synth.sh RTL_FILE...
set -euo pipefail

root=$(pwd)
build=build/slice
orfs=$build/orfs
results=$orfs/results/asap7/slice/base

rtl=()
for file in "$@"; do
  rtl+=("$root/$file")
done

# The platform overwrites DONT_USE_CELLS, so it goes on the command line
dont_use=$(echo 'source flow/slice/settings.tcl; puts $dont_use' | tclsh)
rm -rf "$orfs"
mkdir -p "$build/reports"
env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/slice/config.mk" \
  WORK_HOME="$root/$orfs" \
  PROJECT_ROOT="$root" \
  SLICE_RTL="${rtl[*]}" \
  NUM_CORES=6 \
  DONT_USE_CELLS="$dont_use" \
  synth

cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$results/1_synth.odb" "$build/1_synth.odb"
cp "$orfs/reports/asap7/slice/base/synth_stat.txt" "$build/reports/1_synth_stat.txt"

# The size ceiling is 1.5 times the planned cells of the limits
planned=$(sed -n 's/^cells *= *\([0-9]*\).*/\1/p' signoff/depth_slice.limits.toml)
tclsh flow/common/cell_count.tcl "$build/1_synth.v" depth_slice $(( planned * 3 / 2 )) \
  | tee "$build/reports/1_synth_cells.txt"
