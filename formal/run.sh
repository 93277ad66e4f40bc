#!/bin/bash
# Queue occupancy proof
set -u
work=${1:-build/formal}
proof=${2:-queue_bound.sby}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$here"
status=0
echo "proof: $proof"

# Prove the bound with the tile's loop
echo "proof: queue bound, loop of seven cycles"
sby -f "$proof" -d "$work/prove" prove > "$work/prove.log" 2>&1
if grep -q "DONE (PASS" "$work/prove.log"; then
  echo "PASS: at most nine beats wait in the queue"
else
  tail -5 "$work/prove.log"
  echo "FAIL: the bound is not proved"
  status=1
fi

# Show that nine are reached
echo "proof: nine beats waiting can be reached"
sby -f "$proof" -d "$work/reach" reach > "$work/reach.log" 2>&1
if grep -q "DONE (PASS" "$work/reach.log"; then
  echo "PASS: nine beats wait in $(grep -o 'reached cover statement.*step [0-9]*' "$work/reach.log" | grep -o '[0-9]*$' | head -1) cycles"
else
  tail -5 "$work/reach.log"
  echo "FAIL: nine waiting beats not reached"
  status=1
fi

# A loop one cycle shorter must break the bound
echo "proof: loop of six cycles, must fail"
sby -f "$proof" -d "$work/short_loop" short_loop > "$work/short_loop.log" 2>&1
if grep -q "DONE (FAIL" "$work/short_loop.log"; then
  echo "PASS: a shorter loop overflows the queue, as expected"
else
  tail -5 "$work/short_loop.log"
  echo "FAIL: the shorter loop was not caught"
  status=1
fi

exit $status
