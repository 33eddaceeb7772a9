#!/usr/bin/env bash
set -uo pipefail

record=${CI_RECORD:-build/ci/steps.txt}

# TABLE AND COUNT
# A step that is still missing from the record at the end never ran, so the
# count comes from the record and not from the list in the makefile.
summary() {
  printf 'ci: %-16s %-7s %s\n' step result seconds
  while read -r name result seconds; do
    printf 'ci: %-16s %-7s %s\n' "$name" "$result" "$seconds"
  done < "$record"
  passed=$(awk '$2 == "passed"' "$record" | wc -l)
  failed=$(awk '$2 == "failed"' "$record" | wc -l)
  total=$(awk '{ sum += $3 } END { print sum + 0 }' "$record")
  if [ ! -s "$record.start" ]; then
    echo "ci: no start time ($record.start is missing)"
    exit 1
  fi
  wall=$(( $(date +%s) - $(cat "$record.start") ))
  names=$(awk '$2 == "failed" { print $1 }' "$record" | paste -sd, -)
  if [ "$failed" -gt 0 ]; then
    echo "ci: $passed passed, $failed failed ($names), $total s in steps, $wall s wall"
  else
    echo "ci: $passed passed, $failed failed, $total s in steps, $wall s wall"
  fi
}

case ${1:-} in
  "")
    echo "ci: no step named"
    exit 1
    ;;

  begin)
    mkdir -p "$(dirname "$record")"
    : > "$record"
    date +%s > "$record.start"
    exit 0
    ;;

  end)
    if [ ! -s "$record" ]; then
      echo "ci: no step ran ($record is missing or empty)"
      exit 1
    fi
    summary
    if awk '$2 != "passed" { found = 1 } END { exit !found }' "$record"; then
      exit 1
    fi
    exit 0
    ;;
esac

# ONE STEP
name=$1
shift
if [ $# -eq 0 ]; then
  echo "ci: step $name has no command"
  exit 1
fi
if [ ! -f "$record" ]; then
  echo "ci: step $name cannot be recorded, since $record is missing"
  exit 1
fi

echo "ci: step $name: $*"
start=$(date +%s)
"$@"
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "$name passed $seconds" >> "$record"
  echo "ci: step $name passed in $seconds s"
  exit 0
fi

echo "$name failed $seconds" >> "$record"
echo "ci: step $name failed in $seconds s with exit status $status"
summary
exit $status
