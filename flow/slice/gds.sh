#!/usr/bin/env bash
# Streams build/slice/6_final.def to GDS with the cells' own layouts.
set -euo pipefail

build=build/slice
platform=$FLOW_HOME/platforms/asap7

# The technology file finds its LEFs relative to the DEF's folder. Streamed
# with paths from elsewhere, KLayout drops the signal vias with a warning only.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --reference-dir "$build" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeram7_64x256.lef"

# The kit ships no layout for fakeram7_64x256, so its cell stays empty and
# sign-off takes it as a black box
GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz \
  -rd design_name=depth_slice \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
