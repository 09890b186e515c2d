#!/usr/bin/env bash
# The slice ECO's checks on bad inputs. Each case runs a copy of the stage
# with one fault on the slice's routed database, and must stop with that
# check's message. Every case tightens the slew limit to 150 ps so that the
# slew repair runs. The copies reuse the real stage's extraction and swap
# list, which must exist (make slice-eco).
set -uo pipefail
cd "$(dirname "$0")/../.."

source_build=build/slice
work=build/eco_negative
inputs=(5_2_route.odb 5_3_eco_before.spef 5_3_eco_swaps.txt)
for input in "${inputs[@]}"; do
  if [[ ! -s $source_build/$input ]]; then
    echo "FAIL eco-negative: no $source_build/$input (run make slice-eco first)"
    exit 1
  fi
done

# Edits: a pattern that must be found in the stage, and its replacement
edit() {
  local file=$1 pattern=$2 replacement=$3
  if ! grep -qF -- "$pattern" "$file"; then
    echo "FAIL eco-negative: the stage no longer has: $pattern"
    return 1
  fi
  PATTERN=$pattern REPLACEMENT=$replacement perl -0pi -e 's/\Q$ENV{PATTERN}\E/$ENV{REPLACEMENT}/g' "$file"
}

reuse_and_tighten() {
  local stage=$1
  edit "$stage" 'exec env SLICE_ECO_EXTRACT=$build/5_2_route.odb' '# reused: ' &&
  edit "$stage" 'exec env SLICE_ECO_PLAN=1' '# reused: ' &&
  edit "$stage" 'read_sdc flow/slice/depth_slice.sdc' "read_sdc flow/slice/depth_slice.sdc
  set_max_transition 150 [current_design]"
}

route_call='detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $build/5_3_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1'

no_repair_no_route() {
  local stage=$1
  edit "$stage" 'repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin' '# no repair' &&
  edit "$stage" "$route_call" '# no route'
}

fault() {
  local name=$1 stage=$2
  case $name in
    moved)
      # A placement step that flips cells, with nothing locked
      edit "$stage" '  $inst setPlacementStatus LOCKED' '' &&
      edit "$stage" "detailed_placement
foreach inst \$locked" "detailed_placement
optimize_mirroring
foreach inst \$locked" ;;
    unrouted)
      edit "$stage" "$route_call" '# no route' ;;
    markers)
      # A route report that holds one marker
      no_repair_no_route "$stage" &&
      edit "$stage" 'set markers 0' 'set marker_file [open $reports/5_3_eco_drc.rpt w]
puts $marker_file "violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2"
close $marker_file
set markers 0' ;;
    slew)
      no_repair_no_route "$stage" ;;
    hold)
      no_repair_no_route "$stage" &&
      edit "$stage" '  error "slew or load limits still missed after the repair"' '  puts "slew check left out"' &&
      edit "$stage" 'report_figures "Slew repair, extracted"' 'set_clock_uncertainty -hold 200 [all_clocks]
report_figures "Slew repair, extracted"' ;;
    setup)
      no_repair_no_route "$stage" &&
      edit "$stage" '  error "slew or load limits still missed after the repair"' '  puts "slew check left out"' &&
      edit "$stage" 'report_figures "Slew repair, extracted"' 'set_clock_uncertainty -setup 600 [all_clocks]
report_figures "Slew repair, extracted"' ;;
  esac
}

declare -A expected=(
  [moved]='the slew repair moved'
  [unrouted]='the slice has unrouted nets after the slew repair'
  [markers]="the slew repair's route left 1 DRC markers"
  [slew]='slew or load limits still missed after the repair'
  [hold]='the slew repair broke hold'
  [setup]='the slew repair broke setup'
)

failed=0
for name in ${CASES:-moved unrouted markers slew hold setup}; do
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/flow/slice" "$dir/build/slice"
  cp flow/slice/* "$dir/flow/slice/"
  ln -s "$PWD/flow/common" "$dir/flow/common"
  for input in "${inputs[@]}"; do
    cp "$source_build/$input" "$dir/build/slice/"
  done
  stage=$dir/flow/slice/eco.tcl
  if ! reuse_and_tighten "$stage" || ! fault "$name" "$stage"; then
    failed=$((failed + 1))
    continue
  fi
  (cd "$dir" && openroad -threads 6 -no_init -exit flow/slice/eco.tcl) > "$dir/eco.log" 2>&1
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL eco-negative $name: the stage passed"
    failed=$((failed + 1))
  elif ! grep -qF -- "${expected[$name]}" "$dir/eco.log"; then
    echo "FAIL eco-negative $name: the stage stopped without '${expected[$name]}' (see $dir/eco.log)"
    failed=$((failed + 1))
  else
    echo "PASS eco-negative $name: $(grep -F -- "${expected[$name]}" "$dir/eco.log" | head -1)"
  fi
done
[[ $failed -eq 0 ]]
