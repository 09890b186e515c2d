#!/usr/bin/env bash
# Channels between the slices of the laid-out top, at most 12 um, as the top's
# floorplan check measures them. Usage: channels.sh LAYOUT_DB LOG
set -u
layout=$1
log=$2

if [ ! -r "$layout" ]; then
  echo "TOP CHANNELS FAIL: cannot read $layout"
  exit 1
fi

# The floorplan check judges more than the channels, so only its channel line counts here
PLACED_DB=$layout openroad -threads 1 -no_init -exit flow/unit/check_floorplan.tcl >"$log" 2>&1
line=$(grep -E '^(PASS|FAIL) channels: ' "$log")
case "$line" in
  PASS*) echo "TOP CHANNELS PASS: ${line#PASS channels: } in $layout"; exit 0 ;;
  FAIL*) echo "TOP CHANNELS FAIL: ${line#FAIL channels: } in $layout"; exit 1 ;;
  *) echo "TOP CHANNELS FAIL: no channel line from flow/unit/check_floorplan.tcl (see $log)"; exit 1 ;;
esac
