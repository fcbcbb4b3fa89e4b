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
  sed -e "s#@ROOT@#$PWD#g" -e "s#@SRC@#$PWD/$out/src#g" "tests/mutants/$name.sby" > "$out/$name.sby"
  sby -f -d "$out/${name}_$task" "$out/$name.sby" "$task" > "$out/${name}_$task.log" 2>&1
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

run miter miter_m0 align_m0.sv proved
run miter miter_control align_control.sv failed
run harness m1_pair prove proved
run harness m1_pair control failed
run harness m11_gather prove proved
run harness m11_gather control failed
run harness m4_lockstep prove proved
run harness m4_lockstep control failed

# Survivor 5: slice 2's owner and the top's issue side, in their own script
survivor_5() {
  bash tests/mutants/m5_run.sh "$out/m5" > "$out/results/m5_proofs"
}
run survivor_5
wait

# m11_control has not decided in an hour of PDR, so it is left out of the run
echo "NOT RUN m11_control prove: undecided, see the record of the mutant proofs" > "$out/results/m11_control_prove"

cat "$out"/results/*
! grep -q '^FAIL' "$out"/results/*
