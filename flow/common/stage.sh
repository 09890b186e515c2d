#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs or its command changed.
# Usage: stage.sh NAME BUILD_DIR OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
build=$2
output=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: $name has no command" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: $name is missing its input $input" >&2
    exit 1
  fi
done

# One stage at a time in a build folder, so that two makes never write the
# same database
mkdir -p "$build/stamps" "$build/logs"
exec 9>"$build/stamps/.lock"
flock 9

# The stamp holds a hash of the command and of every input's name and content
stamp=$build/stamps/$name
hash=$( {
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
} | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running $*"
start=$(date +%s)
"$@" 2>&1 | tee "$build/logs/$name.log"
echo "$name: done in $(( $(date +%s) - start )) s"
if [[ ! -f $output ]]; then
  echo "stage.sh: $name did not write $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
