#!/usr/bin/env bash
# Every landing: bench, flow at full size as far as each level goes, early
# sign-off, floorplan and scan targets, equivalence. A step that fails stops
# the landing unless signoff/pending lists it under its own key.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
listed=0

step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  local start=$SECONDS
  echo "== $key: $*"
  if "$@" > "$log" 2>&1; then
    echo "   pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "   fail, listed in signoff/pending ($((SECONDS - start)) s)"
    tail -5 "$log" | sed 's/^/   | /'
    listed=$((listed + 1))
  else
    echo "   FAIL ($((SECONDS - start)) s)"
    tail -20 "$log" | sed 's/^/   | /'
    failed=$((failed + 1))
  fi
}

checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}

# Function at both levels
step top_function signoff run signoff/sge_top.toml --only "$checks" --out build/ci/top_function
step slice_function signoff run signoff/sge_slice.toml --only "$checks" --out build/ci/slice_function

# Slice layout
step slice_layout make slice-place slice-report slice-def
step slice_floorplan make slice-check
step slice_early make slice-early

# Top layout
step top_layout make top-place top-report top-def
step top_floorplan make top-check
step top_early make top-early

echo "ci: $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
