#!/usr/bin/env bash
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

# The function checks and proofs take three cores of their own, so the flow
# keeps the other twelve. A missing status file counts as a failure.
mkdir -p build/ci
rm -f build/ci/function.status build/ci/prove.status build/ci/reset_split.status
taskset -c 12-14 bash -c '
  make function JOBS=3 > build/ci/function.log 2>&1; echo $? > build/ci/function.status
  make check-reset-split > build/ci/reset_split.log 2>&1; echo $? > build/ci/reset_split.status
  make prove-survivors > build/ci/prove.log 2>&1; echo $? > build/ci/prove.status
' &
background_pid=$!

background_result() {
  local name=$1
  wait "$background_pid" 2>/dev/null || true
  cat "build/ci/$name.log"
  [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]
}

step tcl-scope make check-tcl-scope
step flow-ci make flow-ci FLOW_CPUS=0-11 FLOW_THREADS=12
step early make early FLOW_CPUS=0-11 FLOW_THREADS=12
step function background_result function
step reset-split background_result reset_split
step prove-survivors background_result prove

echo "failed steps: ${failed_steps[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
