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

# Slice layout through routing, fill and its views
step slice_layout make slice-final slice-abstract slice-report slice-def
step slice_floorplan make slice-check
step slice_clock_layers make slice-clock-layers
step slice_early make slice-early
step slice_equivalence make slice-equiv

# Top layout, as far as it goes
step top_layout make top-place top-report top-def
step top_floorplan make top-check
step top_early make top-early
step top_equivalence make top-equiv

# Own checks: reset from an unknown state, scan shift, threshold and hold-buffer mix
step reset_xcheck make xcheck
step slice_scan_shift make scan-slice
step slice_cell_mix make cell-mix-slice

echo "ci: $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
