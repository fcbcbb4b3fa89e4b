#!/usr/bin/env bash
# Survivor 5 proofs: each harness must prove and its control must fail in the base case.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/mutant_proofs}
mkdir -p "$out"
status=0

check() {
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

check m5_owner prove proved
check m5_owner control failed
check m5_issue prove proved
check m5_issue control failed
exit $status
