#!/usr/bin/env bash
# Continuous-integration steps: each is a make target, run in four parallel lanes.
# Prints one line per step and the closing count; exits non-zero on any failure.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci

run_lane() {
  local lane=$1
  shift
  local target
  for target in "$@"; do
    local start=$SECONDS
    if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
      echo "PASS $target $((SECONDS - start)) s" >>"$log_dir/lane_$lane.txt"
    else
      echo "FAIL $target $((SECONDS - start)) s (see $log_dir/$target.log)" >>"$log_dir/lane_$lane.txt"
      tail -n 30 "$log_dir/$target.log" >>"$log_dir/lane_$lane.tail"
      return 0
    fi
  done
}

rm -f "$log_dir"/lane_*.txt "$log_dir"/lane_*.tail

# Physical lane: the slice through global placement, then its checks
run_lane physical ci-slice-place ci-slice-early ci-slice-floorplan ci-unit-synth ci-unit-early &
physical=$!

# Function lanes: sign-off's lock, design, bench and mutant checks, a level each
run_lane unit ci-unit-signoff &
unit=$!
run_lane slice ci-slice-signoff &
slice=$!

# Coverage lane: line and branch coverage of the bench at both levels
run_lane coverage ci-unit-coverage ci-slice-coverage &
coverage=$!

wait "$physical" "$unit" "$slice" "$coverage"

cat "$log_dir"/lane_*.txt
if ls "$log_dir"/lane_*.tail >/dev/null 2>&1; then
  cat "$log_dir"/lane_*.tail
fi

passed=$(cat "$log_dir"/lane_*.txt | grep -c '^PASS' || true)
failed=$(cat "$log_dir"/lane_*.txt | grep -c '^FAIL' || true)
expected=9
skipped=$((expected - passed - failed))
if [ "$skipped" -gt 0 ]; then
  echo "$skipped steps not reached because an earlier step of their lane failed"
  failed=$((failed + skipped))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
