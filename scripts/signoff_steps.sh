#!/usr/bin/env bash
# Whole build and sign-off of both levels, then the own checks on the final
# views. Every step runs; the summary lists each, and any failure fails the run.
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_steps
mkdir -p "$log_dir"
rm -f "$log_dir"/summary.txt

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$log_dir/summary.txt"
  else
    echo "FAIL $name $((SECONDS - start)) s (see $log_dir/$name.log)" | tee -a "$log_dir/summary.txt"
  fi
}

# A sign-off run counts as passed here when its verdict is PASS or OPEN, that
# is, when everything that failed stands in signoff/pending
signoff_level() {
  local config=$1
  local out=$2
  local cores=${3:-${SIGNOFF_CORES:-6}}
  signoff run "$config" --out "$out" -j "$cores" | tee "$log_dir/$(basename "$config" .toml).verdict"
  grep -qE '^SIGNOFF (PASS|OPEN)' "$log_dir/$(basename "$config" .toml).verdict"
}

# The top is built on the slice's clock-tree views, so that its detailed
# route, the longest stage, runs beside the slice's. The slice's sign-off,
# its kit-update ECO and that ECO's sign-off follow beside the top's route.
# The top's fill, GDS and views wait for the slice's final database and views.
step slice-cts make --no-print-directory slice-cts
{
  step slice-views make --no-print-directory slice-views
  step slice-signoff signoff_level signoff/depth_slice.toml build/slice/signoff_full
  step slice-kit-eco make --no-print-directory slice-kit-eco
  step slice-kit-signoff signoff_level signoff/depth_slice_kit.toml build/slice_kit_signoff 4
} &
slice_job=$!
step unit-route make --no-print-directory UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= unit-route
wait $slice_job
step unit-views make --no-print-directory UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= unit-views

# The top's kit-update ECO and its sign-off beside the base top's sign-off
{
  step unit-kit-eco make --no-print-directory UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= unit-kit-eco
  step unit-kit-signoff signoff_level signoff/depth_unit_kit.toml build/unit_kit_signoff 4
} &
unit_kit_job=$!
step unit-signoff signoff_level signoff/depth_unit.toml build/unit/signoff_full
wait $unit_kit_job
step handoff make --no-print-directory UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= handoff

step scan-shift-slice make --no-print-directory scan-shift-slice SCAN_SLICE_NETLIST=build/slice/views/depth_slice.v
step scan-shift-unit make --no-print-directory scan-shift-unit SCAN_SLICE_NETLIST=build/slice/views/depth_slice.v \
  SCAN_UNIT_DATABASE=build/unit/6_final.odb
step four-state make --no-print-directory four-state
step targets make --no-print-directory targets
step targets-kit make --no-print-directory targets-kit

passed=$(grep -c '^PASS' "$log_dir/summary.txt" || true)
failed=$(grep -c '^FAIL' "$log_dir/summary.txt" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
