#!/usr/bin/env bash
# Full rebuild and sign-off of both levels

set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
elif [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  record=(--release)
fi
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

# Build the slice, its views, then the tile
step build-slice make -s slice-final slice-views
step build-tile make -s tile-final

# Make the respin B0 of each level from the routed A0, with its layout checks and XOR below M1
step build-b0-slice make -s slice-b0 slice-b0-views slice-b0-synth slice-b0-checks
step build-b0-tile make -s tile-b0 tile-b0-synth tile-b0-checks
step b0-bench make -s b0-tb

# Lay out the compact tile from the same netlist and slice views
step build-compact make -s compact-final

# Sign off each level and revision, one whole run at a time
step signoff-slice signoff run signoff/xab_slice.toml -j "$cores" "${record[@]}"
step signoff-tile signoff run signoff/xab_tile.toml -j "$cores" "${record[@]}"
step signoff-slice-b0 signoff run signoff/xab_slice-b0.toml -j "$cores" "${record[@]}"
step signoff-tile-b0 signoff run signoff/xab_tile-b0.toml -j "$cores" "${record[@]}"
step signoff-compact signoff run signoff/xab_tile-compact.toml -j "$cores" "${record[@]}"

# Own checks of what the sign-off command does not measure
step own-checks make -s -k checks
step four-state bash tools/sim/xcheck.sh
step four-state-b0 make -s b0-four-state
step queue-proof make -s proof
step own-checks-compact make -s -k checks-compact

# Prove each routed netlist equal to its RTL
step equiv-a0 make -s slice-equiv tile-equiv
step equiv-b0-slice make -s slice-b0-equiv
step equiv-b0-tile make -s tile-b0-equiv
step equiv-b0-tile-fault make -s tile-b0-equiv-fault
step equiv-compact make -s compact-equiv

# Power split and hold buffers by cause of the 1.0 tile and the compact tile
step power-tile make -s tile-power compact-power power-split-fault
step hold-tile make -s tile-hold compact-hold hold-groups-fault

# 1 GHz grade: the slice and its views, then the tile on them, in the compact outline
step build-1ghz-slice make -s slice-1ghz-final slice-1ghz-views
step build-1ghz-tile make -s tile-1ghz-final
step signoff-1ghz-slice signoff run signoff/xab_slice-1ghz.toml -j "$cores" "${record[@]}"
step signoff-1ghz-tile signoff run signoff/xab_tile-1ghz.toml -j "$cores" "${record[@]}"
step own-checks-1ghz make -s -k checks-1ghz
step four-state-1ghz make -s xcheck-1ghz
step equiv-1ghz make -s slice-1ghz-equiv tile-1ghz-equiv
step hold-1ghz make -s tile-1ghz-hold
step power-1ghz make -s tile-1ghz-power

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
