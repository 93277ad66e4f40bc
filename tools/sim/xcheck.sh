#!/usr/bin/env bash
# Four-state and random-start runs of the tile testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
period=${PERIOD_NS:-1.176}
seed=${XCHECK_SEED:-7}
rtl=${XCHECK_RTL:-"$root/rtl/xab_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/xab_pkg.sv$' | tr '\n' ' ')"}
tb=${XCHECK_TB:-$root/tb}

mkdir -p "$build"
for file in $rtl "$tb/xab_tb_arith.sv" "$tb/models/fakeram_256x64.sv" \
            "$tb/models/fakeram_256x128.sv" "$tb/models/ICGx1_ASAP7_75t_R.sv" "$tb/xab_tile_tb.sv"; do
  echo "$file"
done > "$build/files.f"

# Judge a run by its exit code and its last bench line
judge() {
  local name=$1
  local code=$2
  local log=$3
  local last
  last=$(grep -E '^BENCH ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$name: pass"
    return 0
  fi
  echo "$name: FAIL ($(grep -m1 -E 'BENCH FAIL|ERROR' "$log" || echo "exit $code, no BENCH PASS"))"
  return 1
}

cd "$root"
failed=0

# Dump the four-state run's trace to XCHECK_VCD when it is set
trace=()
if [ -n "${XCHECK_VCD:-}" ]; then
  echo "four-state run: trace in $XCHECK_VCD"
  trace=(-vcd "$XCHECK_VCD")
fi

# Four states from power-up: no control output may be unknown after reset
echo "four-state run"
poppy sim -f "$build/files.f" --top xab_tile_tb --seed "$seed" --threads 2 --build-threads 2 \
  "${trace[@]}" +test=short "+period_ns=$period" > "$build/four_state.log" 2>&1
judge "four-state short run" $? "$build/four_state.log" || failed=$((failed + 1))

# Random start state of the tile, then the reset runs
for test in reset_core reset_fabric reset_both; do
  echo "random start, $test"
  poppy sim -f "$build/files.f" --top xab_tile_tb --seed "$seed" --threads 2 --build-threads 2 \
    "--two-state=random:$seed" --two-state-module xab_tile \
    "+test=$test" "+period_ns=$period" > "$build/random_$test.log" 2>&1
  judge "random start $test" $? "$build/random_$test.log" || failed=$((failed + 1))
done

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
