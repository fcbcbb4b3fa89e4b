#!/usr/bin/env bash
# Proofs that two surviving mutants of the top's draw change no sum.
# miter_m0 and miter_m1 must prove; miter_m1_free (the same change with free
# operands) and miter_ctl (a different change to the same line) must fail, so
# that each miter is seen to find a difference where one exists.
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

prove miter_m0 proved
prove miter_m1 proved
prove miter_m1_free failed
prove miter_ctl failed
exit $status
