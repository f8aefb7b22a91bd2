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

step function make function
step flow-ci make flow-ci
step early make early

echo "failed steps: ${failed_steps[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
