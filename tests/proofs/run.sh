#!/usr/bin/env bash
# Clock gate proof: ctrl_start and every slice request meet root gates open for four edges
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/clock_gate_proof}
jobs=${2:-3}
rm -rf "$out"
mkdir -p "$out/src" "$out/results"

# Released clock controller for the control: clocks_ready without clock_en.
# The run stops if the edit no longer matches, so that the control cannot pass
# on an unchanged copy.
sed 's/assign clocks_ready = clock_en \&\& (/assign clocks_ready = (/' rtl/sge_clock_ctrl.sv > "$out/src/sge_clock_ctrl.sv"
if cmp -s rtl/sge_clock_ctrl.sv "$out/src/sge_clock_ctrl.sv" \
  || [ "$(diff rtl/sge_clock_ctrl.sv "$out/src/sge_clock_ctrl.sv" | grep -c '^>')" != 1 ]; then
  echo "FAIL control: the edit of rtl/sge_clock_ctrl.sv did not apply"
  exit 1
fi

# Depths in steps of the global clock, two to a clk cycle
depth=4
control_depth=40
cover_depth=50

sed -e "s#@ROOT@#$PWD#g" -e "s#@SRC@#$PWD/$out/src#g" \
  -e "s#@DEPTH@#$depth#" -e "s#@CONTROL_DEPTH@#$control_depth#" -e "s#@COVER_DEPTH@#$cover_depth#" \
  tests/proofs/clock_gate.sby > "$out/clock_gate.sby"

# One sby task with a time limit; the verdict is read from sby's summary
check() {
  local task=$1 log="$out/$1.log" begin seconds verdict
  if ! command -v sby > /dev/null; then
    echo "NOT RUN $task: sby not found" > "$out/results/$task"
    return
  fi
  begin=$(date +%s)
  timeout 1200 sby -f -d "$out/$task" "$out/clock_gate.sby" "$task" > "$log" 2>&1
  seconds=$(( $(date +%s) - begin ))

  case $task in
    prove)
      if grep -q "DONE (PASS, rc=0)" "$log" && grep -q "successful proof by k-induction" "$log"; then
        verdict="PASS prove: proved by k-induction at depth $depth steps ($((depth / 2)) clk cycles)"
      elif grep -q "DONE (UNKNOWN\|DONE (FAIL\|DONE (PASS" "$log"; then
        verdict="FAIL prove: not proved ($(grep -o 'DONE ([A-Z]*' "$log" | cut -c7-)), see $log"
      else
        verdict="NOT RUN prove: no verdict (error or time-out), see $log"
      fi
      ;;
    control)
      local step
      step=$(grep -s "failed assertion clock_gate_formal_top.slice_gates" "$out/control/FAIL" | grep -o 'step [0-9]*' | head -1)
      if grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "returned FAIL for basecase" "$log" && [ -n "$step" ]; then
        verdict="PASS control: released controller fails slice_gates from reset at $step"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL control: released controller not refuted on slice_gates, see $log"
      else
        verdict="NOT RUN control: no verdict (error or time-out), see $log"
      fi
      ;;
    cover)
      local reached deepest
      # sby's summary in the log lists five traces at most; its status file lists all
      reached=$(cat "$out/cover/PASS" "$out/cover/FAIL" 2> /dev/null | grep -c "reached cover statement")
      deepest=$(cat "$out/cover/PASS" 2> /dev/null | grep "reached cover statement" | grep -o 'step [0-9]*' | sort -n -k2 | tail -1)
      if grep -q "DONE (PASS, rc=0)" "$log" && [ "$reached" = 7 ]; then
        verdict="PASS cover: every kind of command reached, 7 of 7, deepest at $deepest"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL cover: $reached of 7 reached within depth $cover_depth steps, see $log"
      else
        verdict="NOT RUN cover: no verdict (error or time-out), see $log"
      fi
      ;;
  esac
  echo "$verdict, $seconds s" > "$out/results/$task"
}

run() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" &
}

run check prove
run check control
run check cover
wait

cat "$out/results/prove" "$out/results/control" "$out/results/cover"
! grep -qv '^PASS' "$out"/results/*
