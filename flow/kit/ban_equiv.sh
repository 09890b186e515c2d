#!/usr/bin/env bash
# Proves a netlist after the ban replacement equal to the one before it, with
# the cells' functions from the kit's typical Liberty. Combinational netlists
# only. Usage: ban_equiv.sh BEFORE AFTER TOP
set -euo pipefail
before=$1
after=$2
top=$3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=" read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz);"
  done
done

yosys -q -l "${after%.v}_equiv.log" -p "
  $libraries
  read_verilog $before; rename $top before
  read_verilog $after; rename $top after
  miter -equiv -flatten -make_assert before after miter
  hierarchy -top miter
  sat -verify -prove-asserts -show-ports miter
" && echo "BAN EQUIVALENCE PASS: $after equals $before" && exit 0
echo "BAN EQUIVALENCE FAIL: $after differs from $before (see ${after%.v}_equiv.log)"
exit 1
