#!/usr/bin/env bash
# Streams a level's DEF after the kit-update ECO to GDS with the cells' own
# layouts, and for the top the slice's. Usage: gds.sh slice|unit
set -euo pipefail

level=$1
build=build/${level}_kit
platform=$FLOW_HOME/platforms/asap7
if [[ $level == slice ]]; then
  design=depth_slice
  lefs=("$platform/lef/fakeram7_64x256.lef")
  in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)"
  allow_empty='fakeram7_64x256'
else
  design=depth_unit
  lefs=("$platform/lef/fakeram7_64x28.lef" "$UNIT_SLICE_LEF")
  in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds) build/slice_kit/6_final.gds"
  allow_empty='fakeram7_64x(28|256)'
fi

# The technology file finds its LEFs relative to the DEF's folder. Streamed
# with paths from elsewhere, KLayout drops the signal vias with a warning only.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --reference-dir "$build" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "${lefs[@]}"

# The kit ships no layout for the fakeram macros, so their cells stay empty
# and sign-off takes them as black boxes
GDS_ALLOW_EMPTY=$allow_empty klayout -zz \
  -rd design_name=$design \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$in_files" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
