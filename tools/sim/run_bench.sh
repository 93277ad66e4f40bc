#!/usr/bin/env bash
# Tile testbench runs under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period=${PERIOD_NS:-1.176}
jobs=${BENCH_JOBS:-2}
tests=${BENCH_TESTS:-"workload conflict_free padding backpressure fp_special order ahb reset_core reset_fabric reset_both"}

# Package first, then the rest of the RTL, models and bench
rtl=${BENCH_RTL:-"$root/rtl/xab_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/xab_pkg.sv$' | tr '\n' ' ')"}
bench="$root/tb/xab_tb_arith.sv $root/tb/models/fakeram_256x64.sv $root/tb/models/fakeram_256x128.sv
       $root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/xab_tile_tb.sv"

mkdir -p "$build"
echo "building the bench in $build"
verilator --binary --timing -j "$jobs" --top-module xab_tile_tb -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Mdir "$build/obj" -o xab_tile_tb $bench $rtl > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Run from the project root, as sign-off does
cd "$root"
passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/xab_tile_tb" "+test=$test" "+period_ns=$period" > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$build/$test.log"; then
    passed=$((passed + 1))
    printf '%-14s pass  %6.1f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.1f s  %s\n' "$test" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error' "$build/$test.log" || echo "$last")"
  fi
  grep '^FIGURE' "$build/$test.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
