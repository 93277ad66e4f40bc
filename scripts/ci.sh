#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

step model-test make -s model-test
step bench-tile make -s bench-tile
step bench-slice make -s bench-slice
step flow-slice make -s ci-slice
step early-tile make -s ci-tile
step early-compact make -s ci-compact
step flow-1ghz-slice make -s ci-slice-1ghz
step early-1ghz-tile make -s ci-tile-1ghz
step early-b0 make -s ci-b0
step bench-c0 make -s bench-c0
step early-c0 make -s ci-c0

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
