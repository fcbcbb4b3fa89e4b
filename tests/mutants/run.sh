#!/usr/bin/env bash
# Proofs that surviving mutants of the top's draw change no result.
# miter_m0 and miter_m1 must prove; miter_m1_free (the same change with free
# operands) and miter_ctl (a different change to the same line) must fail, so
# that each miter is seen to find a difference where one exists. The same
# holds for the property harnesses: m11_gather and m4_lockstep must prove, and
# their controls (the gather select one edge early, and row queues compared
# after the first issue) must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/mutant_proofs}
mkdir -p "$out"
status=0

prove() {
  local name=$1 expected=$2
  yosys -q -l "$out/$name.log" tests/mutants/$name.ys > /dev/null 2>&1
  if grep -q "SAT proof finished - no model found: SUCCESS" "$out/$name.log"; then
    result=proved
  elif grep -q "SAT proof finished - model found: FAIL" "$out/$name.log"; then
    result=failed
  else
    result=undecided
  fi
  if [ "$result" = "$expected" ]; then
    echo "PASS $name: $result as expected"
  else
    echo "FAIL $name: $result, expected $expected"
    status=1
  fi
}

prove_harness() {
  local name=$1 task=$2 expected=$3
  sby -f -d "$out/${name}_$task" tests/mutants/$name.sby $task > "$out/${name}_$task.log" 2>&1
  if grep -q "DONE (PASS, rc=0)" "$out/${name}_$task.log"; then
    result=proved
  elif grep -q "DONE (FAIL, rc=2)" "$out/${name}_$task.log"; then
    result=failed
  else
    result=undecided
  fi
  if [ "$result" = "$expected" ]; then
    echo "PASS ${name} $task: $result as expected"
  else
    echo "FAIL ${name} $task: $result, expected $expected"
    status=1
  fi
}

prove miter_m0 proved
prove miter_m1 proved
prove miter_m1_free failed
prove miter_ctl failed
prove_harness m11_gather prove proved
prove_harness m11_gather control failed
prove_harness m4_lockstep prove proved
prove_harness m4_lockstep control failed
exit $status
