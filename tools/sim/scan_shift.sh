#!/usr/bin/env bash
# Scan shift testbench in the simulator
set -uo pipefail

files=$1
log=$2
threads=${CHECK_THREADS:-3}

# Run the netlist from X, without its specify blocks
poppy sim -f "$files" --top scan_shift_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  grep -m 5 -iE "error|fatal" "$log"
  echo "simulator exit $code"
fi
exit $code
