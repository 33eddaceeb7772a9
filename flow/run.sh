#!/usr/bin/env bash
set -euo pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "run: failed, see $log"
  exit 1
fi
echo "$(basename "$log" .log) $(( $(date +%s) - start ))" >> "$(dirname "$log")/times.txt"
