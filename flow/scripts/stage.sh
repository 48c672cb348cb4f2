#!/bin/bash
# Usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the hash of the inputs' content (files,
# or every file under a folder) and of the command line matches the one stored
# beside OUTPUT. Dates are never compared.
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Input hash
hash_inputs() {
  local item
  for item in "${inputs[@]}"; do
    if [ -d "$item" ]; then
      find -L "$item" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    elif [ -f "$item" ]; then
      sha256sum "$item"
    else
      echo "stage.sh: input $item is missing" >&2
      return 1
    fi
  done
  printf '%s\n' "$*"
}
stamp=$output.inputs.sha256
current=$(hash_inputs "$@" | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "up to date: $output"
  exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp"
echo "running: $*"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage.sh: failed, see $log" >&2
  exit 1
fi
if [ ! -e "$output" ]; then
  echo "stage.sh: $output was not written, see $log" >&2
  exit 1
fi
echo "$current" >"$stamp"
seconds=$(( $(date +%s) - start ))
echo "$(date -u +%FT%TZ) $seconds s $output" >>"$(dirname "$log")/times.txt"
echo "done in $seconds s: $output"
