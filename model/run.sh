#!/usr/bin/env bash
# Model-check the request protocol, the accumulate pipeline and the ring handshake
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=2
limit=300

for tool in rumur cc timeout bc; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils bc)" >&2
    exit 1
  fi
done
mkdir -p "$build/faults"
summary=$build/summary.txt
: > "$summary"

# build, run and judge one model; expect is "pass" or the message its fault must raise
check() {
  local name=$1 source=$2 expect=$3
  local log=$build/$name.log
  local status=0

  # set -e does not reach into a function called under ||
  if ! rumur --threads "$threads" --deadlock-detection stuck "$source" -o "$build/$name.c" \
    || ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: model did not build" | tee -a "$summary"
    return 1
  fi
  local start
  start=$(date +%s.%N)
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  local seconds
  seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")

  local figures
  figures=$(grep -A2 "State Space Explored" "$log" | grep -o "[0-9]* states, [0-9]* rules fired" || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s" | tee -a "$summary"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$figures" ]; then
      echo "FAIL $name: exit $status, see $log" | tee -a "$summary"
      return 1
    fi
    echo "PASS $name: $figures, ${seconds} s" | tee -a "$summary"
  else
    if [ "$status" -ne 1 ] || ! grep -qF "$expect" "$log"; then
      echo "FAIL $name: fault not caught (exit $status), see $log" | tee -a "$summary"
      return 1
    fi
    echo "PASS $name: fault caught ($expect), ${seconds} s" | tee -a "$summary"
  fi
}

# copy a model with one line changed, and make sure the line was there
fault() {
  local name=$1 source=$2 before=$3 after=$4
  local copy=$build/faults/$name.m
  sed "s/$before/$after/" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL $name: fault line not found in $source" | tee -a "$summary" >&2
    exit 1
  fi
  echo "$copy"
}

failed=0

# models
check requests "$root/model/requests.m" pass || failed=1
check accumulate "$root/model/accumulate.m" pass || failed=1
check ring_handshake "$root/model/ring_handshake.m" pass || failed=1

# each model must catch one known fault
copy=$(fault requests_early_status "$root/model/requests.m" \
  "^  DRAIN_WAIT: 4;" "  DRAIN_WAIT: 2;")
check requests_early_status "$copy" \
  'invariant "drained status only after every accumulate landed" failed' || failed=1

copy=$(fault accumulate_no_write_forward "$root/model/accumulate.m" \
  "elsif written.valid & written.column = loop_read.column then" "elsif false then")
check accumulate_no_write_forward "$copy" "operand reads a stale accumulator" || failed=1

copy=$(fault ring_short_core_reset "$root/model/ring_handshake.m" \
  "^  CORE_RESET_MIN: 43;" "  CORE_RESET_MIN: 16;")
check ring_short_core_reset "$copy" "write performed twice" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL (summary in $summary)"
  exit 1
fi
echo "model: PASS (summary in $summary)"
