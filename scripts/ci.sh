#!/usr/bin/env bash
# Every landing: bench, mutants and coverage, the flow at full size through
# routing and GDS at both levels, the routed gate, early sign-off, floorplan
# and scan targets, routed slice utilization, equivalence, flat timing and
# the project's own checks.
# The top's scan shift (ten minutes) runs with make checks, outside CI.
# A step that fails stops the landing unless signoff/pending lists it under
# its own key. Function and layout run as two lanes side by side.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=pass
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    verdict=listed
  else
    verdict=fail
  fi
  echo "$verdict $((SECONDS - start)) $*" > "build/ci/$key.result"
  echo "== $key: $verdict ($((SECONDS - start)) s): $*"
  if [ "$verdict" != pass ]; then
    tail -20 "$log" | sed 's/^/   | /'
  fi
}

checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

function_lane() {
  step top_function signoff run signoff/sge_top.toml --only "$checks" --out build/ci/top_function
  step slice_function signoff run signoff/sge_slice.toml --only "$checks" --out build/ci/slice_function
  step reset_xcheck make xcheck
  step grade_selftest make grade-selftest
  step slice_monitor make slice-monitor-bench slice-monitor-selftest
  step start_clock_gap make start-clock-gap start-clock-gap-released GAP_CPUS=12-14 GAP_THREADS=3
  step clock_gate_proof make clock-gate-proof PIN_CPUS="taskset -c 12-14" FLOW_THREADS=3
  step mutant_proofs make mutant-proofs PIN_CPUS="taskset -c 12-14" FLOW_THREADS=3
}

slice_checks() {
  step slice_routed make slice-routed-check ROUTED_CPUS=4-5
  step slice_floorplan make slice-check
  step slice_clock_layers make slice-clock-layers
  step slice_utilization make slice-utilization slice-utilization-selftest
  step slice_equivalence make slice-equiv PIN_CPUS="taskset -c 4-7"
}

layout_lane() {
  # Slice through routing, fill, GDS and its views; its checks run beside
  # the top's layout
  step slice_layout make slice-final slice-abstract slice-report slice-def
  slice_checks > build/ci/slice_checks.out 2>&1 &
  local slice_checks_pid=$!
  step slice_early make slice-early > build/ci/slice_early.out 2>&1 &
  local slice_early_pid=$!
  step slice_parasitics make flat-parasitics-slice > build/ci/slice_parasitics.out 2>&1 &
  local slice_parasitics_pid=$!

  # Top through routing, fill and GDS, against the slice's views. The
  # sign-off's extraction of the top is the longest step left, so it starts
  # first and the checks that do without it run beside it.
  step top_layout make top-final top-report top-def
  step top_parasitics make flat-parasitics-top > build/ci/top_parasitics.out 2>&1 &
  local top_parasitics_pid=$!
  step top_early make top-early > build/ci/top_early.out 2>&1 &
  local top_early_pid=$!
  step top_routed make top-routed-check ROUTED_CPUS=0-1
  step top_floorplan make top-check
  step top_power_sources make power-sources-check power-sources-selftest
  step top_clock_layers make top-clock-layers
  step top_equivalence make top-equiv
  wait "$slice_checks_pid"
  cat build/ci/slice_checks.out
  step slice_scan_shift make scan-slice
  step slice_cell_mix make cell-mix-slice
  step top_cell_mix make cell-mix-top
  step cell_breakdown make cell-breakdown cell-breakdown-selftest
  step idle_power make idle-power idle-power-selftest POWER_CPUS=0-2 POWER_THREADS=3
  step self_tests make routed-check-selftest cell-mix-selftest slice-clock-layers-selftest ROUTED_CPUS=0-1

  # Both levels together, with the sign-off's parasitics of each level
  wait "$slice_parasitics_pid" "$top_parasitics_pid"
  cat build/ci/slice_parasitics.out build/ci/top_parasitics.out
  step flat_timing make flat-timing FLAT_CPUS=0-3
  step dr4_port_register_match make port-match
  step port_match_selftest make port-match-selftest
  step flat_selftest make flat-timing-selftest FLAT_CPUS=0-3

  # The early sign-off of each placed level runs beside the later steps
  wait "$slice_early_pid" "$top_early_pid"
  cat build/ci/slice_early.out build/ci/top_early.out
}

function_lane > build/ci/function_lane.log 2>&1 &
function_pid=$!
layout_lane
wait "$function_pid"
cat build/ci/function_lane.log

passed=$(grep -l "^pass " build/ci/*.result | wc -l)
listed=$(grep -l "^listed " build/ci/*.result | wc -l)
failed=$(grep -l "^fail " build/ci/*.result | wc -l)
echo "ci: $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
