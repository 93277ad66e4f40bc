#!/usr/bin/env bash
# Workload run of the tile testbench with a trace
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
vcd=$1
build=$(dirname "$vcd")
period=${PERIOD_NS:-1.176}
threads=${TRACE_THREADS:-4}
rtl=${TRACE_RTL:-"$root/rtl/xab_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/xab_pkg.sv$' | tr '\n' ' ')"}
tb=${TRACE_TB:-$root/tb}

mkdir -p "$build"
for file in $rtl "$tb/xab_tb_arith.sv" "$tb/models/fakeram_256x64.sv" \
            "$tb/models/fakeram_256x128.sv" "$tb/models/ICGx1_ASAP7_75t_R.sv" "$tb/xab_tile_tb.sv"; do
  echo "$file"
done > "$build/files.f"

# Run from the project root, as sign-off does, and dump every signal
cd "$root"
echo "workload run, trace in $vcd"
poppy sim -f "$build/files.f" --top xab_tile_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  -vcd "$vcd" +test=workload "+period_ns=$period" > "$build/workload.log" 2>&1
code=$?
last=$(grep -E '^BENCH ' "$build/workload.log" | tail -n 1)
grep '^FIGURE' "$build/workload.log"
if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  rm -f "$vcd"
  echo "FAIL: workload run ($(grep -m1 -E 'BENCH FAIL|ERROR' "$build/workload.log" || echo "exit $code, no BENCH PASS")), log $build/workload.log"
  exit 1
fi
echo "workload run: pass"
