#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and prints one closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL"
  fi
}

# The function checks take about 4 minutes on three cores of their own, so
# the flow, which sets CI's length, holds the other twelve with the thread
# count of the layout runs. Their log follows once both are done.
mkdir -p build/ci
taskset -c 12-14 make function JOBS=3 > build/ci/function.log 2>&1 &
function_pid=$!

function_result() {
  local status=0
  wait "$function_pid" || status=$?
  cat build/ci/function.log
  return "$status"
}

step flow-ci make flow-ci FLOW_CPUS=0-11 FLOW_THREADS=12
step early make early FLOW_CPUS=0-11 FLOW_THREADS=12
step function function_result
step prove-survivors taskset -c 12-14 make prove-survivors

echo "failed steps: ${failed_steps[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
