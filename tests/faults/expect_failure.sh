#!/usr/bin/env bash
# Check run on a bad input, which must fail with the given line
set -u

log=$1
pattern=$2
shift 2

mkdir -p "$(dirname "$log")"
echo "bad input: $*"
if "$@" > "$log" 2>&1; then
  tail -3 "$log"
  echo "FAIL: the check passed a bad input, log $log"
  exit 1
fi
if ! grep -E "$pattern" "$log"; then
  tail -5 "$log"
  echo "FAIL: the check failed without '$pattern', log $log"
  exit 1
fi
echo "PASS: failed as it must"
