#!/usr/bin/env bash
# Timing script in the router
set -uo pipefail

script=$1
log=$2
threads=${CHECK_THREADS:-3}

mkdir -p "$(dirname "$log")"
echo "running $script, log $log"
/usr/local/bin/laypnr -exit -no_init -threads "$threads" "$script" 2>&1 | tee "$log" \
  | grep -vE "^read |^\[INFO|^generated-by"
code=${PIPESTATUS[0]}
if [ "$code" -ne 0 ] && ! grep -q "^FAIL" "$log"; then
  echo "FAIL: $script stopped with exit $code"
fi

# Take a run that ends without its verdict as a failure
if [ "$code" -eq 0 ] && ! grep -q "^PASS" "$log"; then
  echo "FAIL: $script ended without a verdict"
  code=1
fi
exit "$code"
