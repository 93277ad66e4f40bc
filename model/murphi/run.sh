#!/bin/bash
# Protocol model checks
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/model}
selected=${2:-"run_protocol run_protocol_no_reset slice_pipeline_a0 slice_pipeline_b0_patched slice_pipeline_b0"}
mkdir -p "$build"
build=$(cd "$build" && pwd)
threads=2
failures=0
ran=0

# Generate, compile and run one model. Expect is "pass" or the text of the
# property that must fail. Remaining arguments are sed edits of the constants.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  if [[ " $selected " != *" $name "* ]]; then
    return 0
  fi
  ran=$((ran + 1))
  local model=$build/$name.m
  local log=$build/$name.log
  local options=(--threads "$threads")

  # Reduce by tag symmetry. Scalarset schedules would make traces readable,
  # but they cost ten times the run time.
  if grep -q scalarset "$source"; then
    options+=(--symmetry-reduction heuristic --scalarset-schedules off)
  fi

  echo "model $name: generating"
  sed -e '' "$@" "$source" > "$model"
  rumur "${options[@]}" --output "$build/$name.c" "$model"
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "model $name: checking"
  local start=$SECONDS
  local status=0
  "$build/$name" > "$log" 2>&1 || status=$?
  local summary
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
  echo "model $name: ${summary:-no summary}, $((SECONDS - start)) s wall"

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "model $name: PASS"
    else
      grep -A2 'error trace for the error' "$log" | sed "s/^/model $name: /" || true
      echo "model $name: FAIL (see $log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "model $name: PASS, counterexample found as expected ($expect)"
    else
      echo "model $name: FAIL, expected a counterexample to \"$expect\" (see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# Run messages, phases and resets
check run_protocol "$here/run_protocol.m" pass

# Without resets every run must be able to end
check run_protocol_no_reset "$here/run_protocol.m" pass \
  -e 's/^  RESETS: .*/  RESETS: false;/'

# Slice pipeline in A0, where the oldest beat is passed over at most five times
check slice_pipeline_a0 "$here/slice_pipeline.m" pass \
  -e 's/^  VARIANT: .*/  VARIANT: 0;/' -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 5;/'

# Change 1 as first patched lets a fourth younger beat pass
check slice_pipeline_b0_patched "$here/slice_pipeline.m" "passed over a bounded number of times" \
  -e 's/^  VARIANT: .*/  VARIANT: 1;/' -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 3;/'

# Change 1 with the corrected block term holds the limit of three
check slice_pipeline_b0 "$here/slice_pipeline.m" pass \
  -e 's/^  VARIANT: .*/  VARIANT: 2;/' -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 3;/'

# Exact bounds of change 1, run only when named: a limit of two passes or six cycles must fail
check slice_pipeline_b0_two_passes "$here/slice_pipeline.m" "passed over a bounded number of times" \
  -e 's/^  VARIANT: .*/  VARIANT: 2;/' -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 2;/'
check slice_pipeline_b0_six_cycles "$here/slice_pipeline.m" "waits a bounded number of cycles" \
  -e 's/^  VARIANT: .*/  VARIANT: 2;/' -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 3;/' -e 's/^  WAIT_LIMIT: .*/  WAIT_LIMIT: 6;/'

if [ "$ran" -eq 0 ]; then
  echo "models: none of \"$selected\" is a check"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "models: $failures failed"
  exit 1
fi
echo "models: all passed"
