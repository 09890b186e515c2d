#!/usr/bin/env bash
# SLVT share and banned cells (FA, HA, SLVT XOR and XNOR) of one level's netlist,
# as the synthesis cell count measures them. With the kit update's ban list, no
# banned instance at all may remain.
# Usage: cell_shares.sh NETLIST TOP MAX_CELLS [BAN_LIST]
set -u
netlist=$1
top=$2
max_cells=$3
ban_list=${4:-}

output=$(tclsh flow/common/cell_count.tcl "$netlist" "$top" "$max_cells" 2>&1)
status=$?
figures=$(grep -E '^(SLVT|FA, HA)' <<<"$output" | paste -sd ';' | sed 's/;/; /')
verdict=$(grep -E '^CELL COUNT (PASS|FAIL)' <<<"$output")

if [ -n "$ban_list" ]; then
  ban_output=$(tclsh scripts/targets/banned_cells.tcl "$netlist" "$top" "$ban_list" 2>&1)
  ban_status=$?
  echo "$ban_output"
  ban_verdict=$(grep -E '^BANNED CELLS (PASS|FAIL)' <<<"$ban_output")
  if [ $ban_status -ne 0 ] || [ "${ban_verdict%%:*}" != "BANNED CELLS PASS" ]; then
    status=1
    verdict="${ban_verdict:-BANNED CELLS FAIL: no verdict from scripts/targets/banned_cells.tcl}"
  fi
fi

if [ $status -eq 0 ] && [ "$verdict" = "CELL COUNT PASS" ] && [ -n "$figures" ]; then
  echo "CELL SHARES PASS $top: $figures${ban_list:+; no banned instance of $ban_list} in $netlist"
  exit 0
fi
echo "CELL SHARES FAIL $top: ${verdict:-no verdict from flow/common/cell_count.tcl}${figures:+; $figures} in $netlist"
exit 1
