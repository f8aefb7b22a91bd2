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

# LAYOUT
step final make final

# SIGN-OFF
# The sign-off command reads only the final database and netlists, so it runs
# beside the hand-off views and the project's checks, and its log follows.
mkdir -p build/signoff
signoff run signoff/svm_slice.toml -j "${JOBS:-8}" ${SIGNOFF_ARGS:-} > build/signoff/run.log 2>&1 &
signoff_pid=$!

signoff_result() {
  local status=0
  wait "$signoff_pid" || status=$?
  cat build/signoff/run.log
  return "$status"
}

# HAND-OFF VIEWS AND OWN CHECKS
step views make views
step check-final make check-final
step check-latency make check-latency
step check-sources make check-sources
step check-m7 make check-m7
step check-xprop make check-xprop
step check-reset-split make check-reset-split
step check-scan make check-scan
step power-report make power-report

# RELEASE BARS
# The same checks with the release bars, in a folder of their own, started
# once the project's checks are done. Any open item fails it.
mkdir -p build/signoff_release
signoff run signoff/svm_slice.toml -j "${RELEASE_JOBS:-6}" --release --out build/signoff_release/svm_slice \
  > build/signoff_release/run.log 2>&1 &
release_pid=$!

release_result() {
  local status=0
  wait "$release_pid" || status=$?
  tail -n 3 build/signoff_release/run.log
  return "$status"
}

step signoff signoff_result
step bist-record make bist-record
step release release_result

echo "failed steps: ${failed_steps[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
