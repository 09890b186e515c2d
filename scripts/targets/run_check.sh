#!/usr/bin/env bash
# Runs one check with its log, prints its verdict lines and appends them to the
# results file. With --negative, the check must fail with a line that matches
# PATTERN. Usage: run_check.sh [--negative PATTERN] NAME LOG RESULTS -- COMMAND...
set -u
pattern=""
if [ "$1" = "--negative" ]; then
  pattern=$2
  shift 2
fi
name=$1
log=$2
results=$3
shift 4
mkdir -p "$(dirname "$log")" "$(dirname "$results")"

"$@" >"$log" 2>&1
status=$?
verdicts=$(grep -E '^(PASS|FAIL) |^[A-Z][A-Z -]+ (PASS|FAIL)' "$log")

# A check that ends without its verdict has not run
if [ $status -eq 0 ] && ! grep -qE '^[A-Z][A-Z -]+ PASS' <<<"$verdicts"; then
  verdicts+=$'\n'"FAIL $name: exited 0 without a PASS line (see $log)"
  status=1
elif [ $status -ne 0 ] && ! grep -qE '^[A-Z][A-Z -]+ FAIL' <<<"$verdicts"; then
  verdicts+=$'\n'"FAIL $name: exited $status without a verdict (see $log)"
fi

if [ -n "$pattern" ]; then
  if [ $status -ne 0 ] && grep -qE "$pattern" <<<"$verdicts"; then
    verdicts+=$'\n'"NEGATIVE PASS $name: the check failed as it must ($(grep -E "$pattern" <<<"$verdicts" | head -n 1))"
    status=0
  else
    verdicts+=$'\n'"NEGATIVE FAIL $name: the check did not fail with a line matching '$pattern'"
    status=1
  fi
fi

sed '/^$/d' <<<"$verdicts"
{
  echo "$(date -u +%Y-%m-%dT%H:%MZ) $name, exit $status, log $log"
  sed '/^$/d; s/^/  /' <<<"$verdicts"
} >>"$results"
exit $status
