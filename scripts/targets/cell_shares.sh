#!/usr/bin/env bash
# SLVT share and banned cells (FA, HA, SLVT XOR and XNOR) of one level's netlist,
# as the synthesis cell count measures them. Usage: cell_shares.sh NETLIST TOP MAX_CELLS
set -u
netlist=$1
top=$2

output=$(tclsh flow/common/cell_count.tcl "$@" 2>&1)
status=$?
figures=$(grep -E '^(SLVT|FA, HA)' <<<"$output" | paste -sd ';' | sed 's/;/; /')
verdict=$(grep -E '^CELL COUNT (PASS|FAIL)' <<<"$output")

if [ $status -eq 0 ] && [ "$verdict" = "CELL COUNT PASS" ] && [ -n "$figures" ]; then
  echo "CELL SHARES PASS $top: $figures in $netlist"
  exit 0
fi
echo "CELL SHARES FAIL $top: ${verdict:-no verdict from flow/common/cell_count.tcl}${figures:+; $figures} in $netlist"
exit 1
