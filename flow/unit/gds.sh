#!/usr/bin/env bash
# Streams build/unit/6_final.def to GDS with the cells' layouts and the slice's.
# Usage: gds.sh SLICE_GDS
set -euo pipefail

build=build/unit
platform=$FLOW_HOME/platforms/asap7
slice_gds=$1

# The technology file finds its LEFs relative to the DEF's folder. Streamed
# with paths from elsewhere, KLayout drops the signal vias with a warning only.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --reference-dir "$build" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeram7_64x28.lef" "$UNIT_SLICE_LEF"

# The kit ships no layout for fakeram7_64x28, and the slice's own fakeram7_64x256
# cells are empty, so those stay black boxes for sign-off. With "none" for the
# slice's GDS the slices are left empty too, which serves only to see the top's
# own layout before the slice is routed.
allow_empty='fakeram7_64x(28|256)'
in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)"
if [[ $slice_gds == none ]]; then
  allow_empty='fakeram7_64x(28|256)|depth_slice'
else
  in_files="$in_files $slice_gds"
fi
GDS_ALLOW_EMPTY=$allow_empty klayout -zz \
  -rd design_name=depth_unit \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$in_files" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
