#!/usr/bin/env bash
# Runs the landing checks, each with its own log under build/ci, and counts the results.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log: build/ci/$name.log)"
    tail -n 20 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

# FUNCTION, in the background while the flow runs
signoff run signoff/thaw_lin.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function \
  > build/ci/function.log 2>&1 &
function_job=$!

# MODEL AND VECTORS
step model python3 model/test_model.py
step vectors bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"'

# FOUR-STATE RESET SIMULATION
step reset_xcheck make reset-xcheck

# WINDOW PROOFS, AND THEIR NEGATIVES
step window_proof make window-proof
step window_proof_negative make window-proof-negative

# SLICE THROUGH PLACEMENT
step slice_place make ci-place
step slice_config signoff run signoff/lin_slice.toml --only lock,design --out build/signoff/ci_slice
step slice_early make early-slice

# TOP FROM ITS SYNTHESISED NETLIST
step top_early make early-top

wait "$function_job"
record function $?
grep -E '^(PASS|FAIL|OPEN) ' build/ci/function.log | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
