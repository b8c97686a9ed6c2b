#!/usr/bin/env bash
# Runs make targets in lanes side by side; the steps of one lane run in order, and every step runs even
# where an earlier one failed. Each argument is one lane: "[NAME=VALUE ...] STEP STEP ...", whose settings
# go to every make call of that lane.
set -u

cd "$(dirname "$0")/.."
LOGS=${TEST_LOGS:-build/test}
rm -rf "$LOGS"
mkdir -p "$LOGS"

# LANES
steps_of() {
  local word
  for word in $1; do
    case "$word" in *=*) ;; *) echo "$word" ;; esac
  done
}

run_lane() {
  local step start status settings=()
  local word
  for word in $1; do
    case "$word" in *=*) settings+=("$word") ;; esac
  done
  for step in $(steps_of "$1"); do
    start=$(date +%s)
    make --no-print-directory "${settings[@]}" "$step" > "$LOGS/$step.log" 2>&1
    status=$?
    echo "$step $status $(( $(date +%s) - start )) $(date -u +%FT%TZ)" >> "$LOGS/steps.txt"
  done
}

begin=$(date +%s)
lanes=()
for lane in "$@"; do
  run_lane "$lane" &
  lanes+=($!)
done
for pid in "${lanes[@]}"; do
  wait "$pid"
done

# REPORT
passed=0
failed=0
for lane in "$@"; do
  for step in $(steps_of "$lane"); do
    line=$(grep "^$step " "$LOGS/steps.txt" | tail -1)
    if [ -z "$line" ]; then
      echo "=== $step: no result"
      failed=$((failed + 1))
      continue
    fi
    read -r name status seconds finished <<< "$line"
    echo "=== $step ($seconds s, ended $finished)"
    cat "$LOGS/$step.log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
    else
      echo "FAILED: $step"
      failed=$((failed + 1))
    fi
  done
done
echo "steps:"
sort -k4 "$LOGS/steps.txt" | awk '{ printf "  %-28s %5d s  status %d\n", $1, $3, $2 }'
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
