#!/usr/bin/env bash
# Proofs that surviving mutants of the top's draw change no output, each with a control that must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/mutant_proofs}
jobs=${2:-3}
rm -rf "$out"
mkdir -p "$out/src" "$out/results"

# Each mutant is the RTL file with one line edited. The run stops if the edit
# no longer matches, so that a copy can never drift from the RTL.
mutate() {
  local source=$1 target=$2 line=$3 from=$4 to=$5 module=$6 renamed=$7
  sed -e "s/^module $module\$/module $renamed/" -e "${line}s/$from/$to/" "rtl/$source" > "$out/src/$target"
  if [ "$(diff "rtl/$source" "$out/src/$target" | grep -c '^>')" != 2 ]; then
    echo "FAIL mutant $target: the edit of rtl/$source line $line did not apply"
    exit 1
  fi
}

mutate sge_fp32_add_align.sv align_m0.sv 75 "a_trailing_zeros != 5'd24" "a_trailing_zeros != 5'd25" \
  sge_fp32_add_align sge_fp32_add_align_m0
mutate sge_fp32_add_align.sv align_control.sv 75 "{1'b0, a_trailing_zeros} + 6'd3" "{1'b0, a_trailing_zeros} + 6'd2" \
  sge_fp32_add_align sge_fp32_add_align_m0
mutate sge_fp32_add_norm.sv norm_m1.sv 23 "leading_zeros = 5'(27 - i);" "leading_zeros = (i == 4) ? 5'd31 : 5'(27 - i);" \
  sge_fp32_add_norm sge_fp32_add_norm_m1
mutate sge_fp32_add_norm.sv norm_m1_control.sv 23 "leading_zeros = 5'(27 - i);" "leading_zeros = (i == 11) ? 5'd31 : 5'(27 - i);" \
  sge_fp32_add_norm sge_fp32_add_norm_m1
mutate sge_fp32_add2.sv add2_m1.sv 25 "sge_fp32_add_norm u_norm" "sge_fp32_add_norm_m1 u_norm" \
  sge_fp32_add2 sge_fp32_add2_m1
mutate sge_acc_pair.sv pair_m1.sv 109 "sge_fp32_add2 u_add" "sge_fp32_add2_lane #(.MUTANT(s == 1)) u_add" \
  sge_acc_pair sge_acc_pair_m1

# Survivor 11: m11_gather takes two properties of the request crossbar as given, so it counts
# only where m11_control proves them in the same run. m11_reset checks the reset of m11_gather.
# The controls of m11_control are the RTL with one line edited: the crossbar grants loads as
# well as unloads, the router link drops its busy flag after the header, and the link takes a
# header while a layer runs.
control_copy() {
  local source=$1 target=$2 from=$3 to=$4
  sed "s/$from/$to/" "rtl/$source" > "$out/src/$target"
  if [ "$(diff "rtl/$source" "$out/src/$target" | grep -c '^>')" != 1 ]; then
    echo "FAIL control $target: the edit of rtl/$source did not apply"
    exit 1
  fi
}

control_copy sge_req_xbar.sv sge_req_xbar.sv "(load_hit\[owner\] \&\& (load_op == OP_UNLOAD))" "load_hit[owner]"
control_copy sge_router_link.sv sge_router_link_clock.sv "assign link_busy = header_taken || (state != IDLE);" \
  "assign link_busy = header_taken;"
control_copy sge_router_link.sv sge_router_link_load.sv "IDLE: router_rx_tready = !layer_active;" \
  "IDLE: router_rx_tready = 1'b1;"

# Survivor 4: slice 2's replay with primed stuck at 1 in the status_ready term, as the draw makes it.
# The module line has a port list after it, so mutate() does not fit.
sed -e 's/^module sge_replay (/module sge_replay_m4 (/' -e "156s/(primed || queue_full)/(1'b1 || queue_full)/" \
  rtl/sge_replay.sv > "$out/src/sge_replay_m4.sv"
if [ "$(diff rtl/sge_replay.sv "$out/src/sge_replay_m4.sv" | grep -c '^>')" != 2 ]; then
  echo "FAIL mutant sge_replay_m4.sv: the edit of rtl/sge_replay.sv line 156 did not apply"
  exit 1
fi
sed -e "s#@ROOT@#$PWD#g" -e "s#@SRC@#$PWD/$out/src#g" tests/mutants/m4_closed.sby > "$out/m4_closed.sby"

# Survivor 5, leave and return order: m5_leave must prove by k-induction, each control must fail
# on its own property from reset, and all four covers must be reached. A job without a verdict
# (error or time-out) is NOT RUN, which fails the run as well.
sed -e "s#@ROOT@#$PWD#g" -e "s#@DEPTH@#24#" -e "s#@CONTROL_DEPTH@#60#" -e "s#@COVER_DEPTH@#60#" \
  tests/mutants/m5_leave.sby > "$out/m5_leave.sby"

# Combinational miter: SAT on the flattened pair of adders
miter() {
  local name=$1 align=$2 expected=$3 result
  yosys -q -l "$out/$name.log" -p "read_slang rtl/sge_pkg.sv rtl/sge_fp_pkg.sv rtl/sge_fp32_add_align.sv rtl/sge_fp32_add_norm.sv $out/src/$align tests/mutants/miter.sv --top miter_m0; hierarchy -top miter_m0; proc; flatten; opt -fast; sat -prove good bad -show-inputs -verify" > /dev/null 2>&1
  if grep -q "SAT proof finished - no model found: SUCCESS" "$out/$name.log"; then
    result=proved
  elif grep -q "SAT proof finished - model found: FAIL" "$out/$name.log"; then
    result=failed
  else
    result=undecided
  fi
  report "$name" "$result" "$expected"
}

# Property harness: one task of an sby file, with the paths filled in
harness() {
  local name=$1 task=$2 expected=$3 result
  sed -e "s#@ROOT@#$PWD#g" -e "s#@SRC@#$PWD/$out/src#g" "tests/mutants/$name.sby" > "$out/${name}_$task.sby"
  sby -f -d "$out/${name}_$task" "$out/${name}_$task.sby" "$task" > "$out/${name}_$task.log" 2>&1
  # With multiclock the failing trace of a PDR run cannot be converted, so its
  # verdict is read from the engine's own line.
  if grep -q "DONE (PASS, rc=0)" "$out/${name}_$task.log"; then
    result=proved
  elif grep -q "DONE (FAIL, rc=2)" "$out/${name}_$task.log" \
    || grep -q "engine_0 (abc pdr) returned FAIL" "$out/${name}_$task.log"; then
    result=failed
  else
    result=undecided
  fi
  report "$name $task" "$result" "$expected"
}

# One task, judged from sby's summary. A job without a verdict (error or time-out) is NOT RUN,
# which fails the run as well.
survivor_11() {
  local name=$1 task=$2 expected=$3 label="$1 $2" log="$out/$1_$2.log" begin result=""
  sed -e "s#@ROOT@#$PWD#g" -e "s#@SRC@#$PWD/$out/src#g" \
    -e "s#@DEPTH@#4#" -e "s#@CONTROL_DEPTH@#60#" -e "s#@COVER_DEPTH@#60#" \
    "tests/mutants/$name.sby" > "$out/${name}_$task.sby"
  begin=$(date +%s)
  timeout 1200 sby -f -d "$out/${name}_$task" "$out/${name}_$task.sby" "$task" > "$log" 2>&1
  case $name/$task in
    m11_control/prove | m11_reset/prove)
      grep -q "DONE (PASS, rc=0)" "$log" && result=proved ;;
    m11_control/control_grant)
      grep -q "failed assertion m11_control_top.grant_check .* step [0-9]" "$log" && result=failed ;;
    m11_control/control_clock)
      grep -q "failed assertion m11_control_top.clock_check .* step [0-9]" "$log" && result=failed ;;
    m11_control/control_load)
      grep -q "failed assertion m11_control_top.load_check .* step [0-9]" "$log" && result=failed ;;
    m11_control/cover)
      [ "$(grep -c "reached cover statement" "$out/${name}_$task/PASS" 2> /dev/null)" = 3 ] && result=reached ;;
    m11_reset/cover)
      [ "$(grep -c "reached cover statement" "$out/${name}_$task/PASS" 2> /dev/null)" = 1 ] && result=reached ;;
    m11_reset/control)
      grep -q "failed assertion m11_reset_top.reset_chain .* step [0-9]" "$log" && result=failed ;;
  esac
  if [ "$name/$task" = m11_control/prove ] && ! grep -q "successful proof by k-induction" "$log"; then
    result=""
  fi
  if [ "$result" = "$expected" ]; then
    echo "PASS $label: $expected as expected, $(( $(date +%s) - begin )) s" > "$out/results/${label// /_}"
  elif ! grep -q "DONE (" "$log"; then
    echo "NOT RUN $label: no verdict (error or time-out), see $log" > "$out/results/${label// /_}"
  else
    echo "FAIL $label: $(grep -o 'DONE ([A-Z]*' "$log" | cut -c7-), expected $expected, see $log" > "$out/results/${label// /_}"
  fi
}

# m11_gather settles survivor 11 only with m11_control's proof and the
# reset check from this same run.
survivor_11_verdict() {
  if [ "$(cat "$out/results/m11_gather_prove" "$out/results/m11_control_prove" "$out/results/m11_reset_prove" 2> /dev/null | grep -c '^PASS')" = 3 ]; then
    echo "PASS survivor 11: m11_gather proved on the crossbar properties that m11_control proved" > "$out/results/survivor_11"
  else
    echo "FAIL survivor 11: m11_gather, m11_control or m11_reset not proved in this run" > "$out/results/survivor_11"
  fi
}

# Survivor 4 in closed loop with the issue control: the proof must close by k-induction, the
# control must fail on ready_read from reset, and all six covers must be reached. A job without
# a verdict (error or time-out) is NOT RUN, which fails the run as well.
survivor_4() {
  local task=$1 log="$out/m4_closed_$1.log" begin seconds verdict reached
  begin=$(date +%s)
  timeout 600 sby -f -d "$out/m4_closed_$task" "$out/m4_closed.sby" "$task" > "$log" 2>&1
  seconds=$(( $(date +%s) - begin ))
  case $task in
    prove)
      if grep -q "DONE (PASS, rc=0)" "$log" && grep -q "successful proof by k-induction" "$log"; then
        verdict="PASS m4_closed prove: proved by k-induction"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m4_closed prove: $(grep -o 'DONE ([A-Z]*' "$log" | cut -c7-), expected proved"
      else
        verdict="NOT RUN m4_closed prove: no verdict (error or time-out)"
      fi
      ;;
    control)
      if grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "returned FAIL for basecase" "$log" \
        && grep -q "failed assertion m4_closed_top.ready_read" "$log"; then
        verdict="PASS m4_closed control: failed as expected, ready_read from reset at $(grep -o 'ready_read at .* step [0-9]*' "$log" | grep -o 'step [0-9]*')"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m4_closed control: ready_read not refuted, expected failed"
      else
        verdict="NOT RUN m4_closed control: no verdict (error or time-out)"
      fi
      ;;
    cover)
      # The log lists five covers at most; the status files list all
      reached=$(cat "$out/m4_closed_cover/PASS" "$out/m4_closed_cover/FAIL" 2> /dev/null | grep -c "reached cover statement")
      if grep -q "DONE (PASS, rc=0)" "$log" && [ "$reached" = 6 ]; then
        verdict="PASS m4_closed cover: 6 of 6 reached"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m4_closed cover: $reached of 6 reached"
      else
        verdict="NOT RUN m4_closed cover: no verdict (error or time-out)"
      fi
      ;;
  esac
  echo "$verdict, $seconds s, see $log" > "$out/results/m4_closed_$task"
}

# Survivor 4 is settled only when all three jobs passed in this run
survivor_4_verdict() {
  if [ "$(cat "$out"/results/m4_closed_prove "$out"/results/m4_closed_control "$out"/results/m4_closed_cover 2> /dev/null | grep -c '^PASS')" = 3 ]; then
    echo "PASS survivor 4: m4_closed proved, its control failed and every cover was reached" > "$out/results/survivor_4"
  else
    echo "FAIL survivor 4: m4_closed not proved, its control not refuted or a cover missed in this run" > "$out/results/survivor_4"
  fi
}

m5_leave() {
  local task=$1 log="$out/m5_leave_$1.log" begin seconds verdict reached property
  begin=$(date +%s)
  timeout 1200 sby -f -d "$out/m5_leave_$task" "$out/m5_leave.sby" "$task" > "$log" 2>&1
  seconds=$(( $(date +%s) - begin ))
  case $task in
    prove)
      if grep -q "DONE (PASS, rc=0)" "$log" && grep -q "successful proof by k-induction" "$log"; then
        verdict="PASS m5_leave prove: proved by k-induction"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m5_leave prove: $(grep -o 'DONE ([A-Z]*' "$log" | cut -c7-), expected proved"
      else
        verdict="NOT RUN m5_leave prove: no verdict (error or time-out)"
      fi
      ;;
    control_leave | control_return)
      [ "$task" = control_leave ] && property=fresh_check || property=early_check
      if grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "failed assertion m5_leave_top.$property .* step [0-9]" "$log"; then
        verdict="PASS m5_leave $task: failed as expected, $property from reset at $(grep -o "$property at .* step [0-9]*" "$log" | grep -o 'step [0-9]*')"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m5_leave $task: $property not refuted, expected failed"
      else
        verdict="NOT RUN m5_leave $task: no verdict (error or time-out)"
      fi
      ;;
    cover)
      reached=$(grep -c "reached cover statement" "$out/m5_leave_cover/PASS" 2> /dev/null)
      if grep -q "DONE (PASS, rc=0)" "$log" && [ "$reached" = 4 ]; then
        verdict="PASS m5_leave cover: 4 of 4 reached"
      elif grep -q "DONE (" "$log"; then
        verdict="FAIL m5_leave cover: ${reached:-0} of 4 reached"
      else
        verdict="NOT RUN m5_leave cover: no verdict (error or time-out)"
      fi
      ;;
  esac
  echo "$verdict, $seconds s, see $log" > "$out/results/m5_leave_$task"
}

report() {
  if [ "$2" = "$3" ]; then
    echo "PASS $1: $2 as expected" > "$out/results/${1// /_}"
  else
    echo "FAIL $1: $2, expected $3" > "$out/results/${1// /_}"
  fi
}

run() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" &
}

# The longest jobs first
run harness m11_gather prove proved
run harness m11_gather control failed
run m5_leave cover
run miter miter_m0 align_m0.sv proved
run miter miter_control align_control.sv failed
run harness m1_pair prove proved
run harness m1_pair control failed
run survivor_11 m11_control prove proved
run survivor_11 m11_control control_grant failed
run survivor_11 m11_control control_clock failed
run survivor_11 m11_control control_load failed
run survivor_11 m11_control cover reached
run survivor_11 m11_reset prove proved
run survivor_11 m11_reset control failed
run survivor_11 m11_reset cover reached
run survivor_4 prove
run survivor_4 control
run survivor_4 cover
run harness m4_lockstep prove proved
run harness m4_lockstep control failed

run m5_leave prove
run m5_leave control_leave
run m5_leave control_return

# Survivor 5: slice 2's owner and the top's issue side, in their own script
survivor_5() {
  bash tests/mutants/m5_run.sh "$out/m5" > "$out/results/m5_proofs"
}
run survivor_5
wait
survivor_11_verdict
survivor_4_verdict

cat "$out"/results/*
! grep -qv '^PASS' "$out"/results/*
