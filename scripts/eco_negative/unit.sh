#!/usr/bin/env bash
# The top ECO's checks on bad inputs. Each case runs a copy of a stage on the
# top's routed database with one fault put in, and must stop with that check's
# message: one setup round of the swaps with a fault after them, or the route
# stage with a net that has neither wires nor guides. The
# copies reuse the real stage's extraction, which must exist (make unit-eco),
# and write only under build/eco_negative_unit.
set -uo pipefail
cd "$(dirname "$0")/../.."

source_build=build/unit
work=build/eco_negative_unit
inputs=(5_2_route.odb 5_3_eco_before.spef)
for input in "${inputs[@]}"; do
  if [[ ! -s $source_build/$input ]]; then
    echo "FAIL unit-eco-negative: no $source_build/$input (run make unit-eco first)"
    exit 1
  fi
done

# Edits: a pattern that must be found in the stage, and its replacement
edit() {
  local file=$1 pattern=$2 replacement=$3
  if ! grep -qF -- "$pattern" "$file"; then
    echo "FAIL unit-eco-negative: the stage no longer has: $pattern"
    return 1
  fi
  PATTERN=$pattern REPLACEMENT=$replacement perl -0pi -e 's/\Q$ENV{PATTERN}\E/$ENV{REPLACEMENT}/g' "$file"
}

check_line='  # Every cell keeps its place and outline, no cell comes or goes, and every'
route_check_line='# Every net without wires must have the guides of the repair'"'"'s global route'

fault() {
  local name=$1 stage=$2 dir=$3
  if [[ $name != unguided ]]; then
    edit "$stage" 'set swap_list $build/5_3_eco_swaps.txt' "set swap_list $dir/swaps.txt" || return 1
  fi
  case $name in
    moved)
      # One cell a site to the east after the swaps
      edit "$stage" "$check_line" '  set victim [lindex [$block getInsts] 100]
  lassign [$victim getLocation] x y
  $victim setLocation [expr {$x + 54}] $y
'"$check_line" ;;
    unwired)
      # One signal net's wiring torn out after the swaps
      edit "$stage" "$check_line" '  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
'"$check_line" ;;
    unguided)
      # The route stage on the routed database, with one signal net's wiring
      # and guides torn out
      edit "$stage" 'read_timed $build/5_3_eco_repair.odb' "read_timed $source_build/5_2_route.odb" || return 1
      edit "$stage" "$route_check_line" 'foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    break
  }
}
'"$route_check_line" || return 1
      # Ends after the check, so that a check that lets it pass routes nothing
      edit "$stage" 'nets to route"' 'nets to route"
exit' ;;
  esac
}

declare -A expected=(
  [moved]='the swaps moved, resized, added or removed cells'
  [unwired]='nets without wiring after the swaps'
  [unguided]='unwired nets have no route guides'
)

failed=0
for name in ${CASES:-moved unwired unguided}; do
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if [[ $name == unguided ]]; then
    stage=$dir/eco_route.tcl
    cp flow/unit/eco_route.tcl "$stage"
  else
    stage=$dir/eco.tcl
    cp flow/unit/eco.tcl "$stage"
  fi
  if ! fault "$name" "$stage" "$dir"; then
    failed=$((failed + 1))
    continue
  fi
  UNIT_SLICE_LEF=${UNIT_SLICE_LEF:-build/slice/views/depth_slice.lef} \
    UNIT_ECO_ROUND="setup 1 $source_build/5_2_route.odb $dir/out.odb" \
    openroad -threads 6 -no_init -exit "$stage" > "$dir/eco.log" 2>&1
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL unit-eco-negative $name: the round passed"
    failed=$((failed + 1))
  elif ! grep -qF -- "${expected[$name]}" "$dir/eco.log"; then
    echo "FAIL unit-eco-negative $name: the round stopped without '${expected[$name]}' (see $dir/eco.log)"
    failed=$((failed + 1))
  else
    echo "PASS unit-eco-negative $name: $(grep -F -- "${expected[$name]}" "$dir/eco.log" | head -1)"
  fi
done
[[ $failed -eq 0 ]]
