#!/usr/bin/env bash
# Full rebuild and sign-off of both levels

set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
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

# Sign off each level, the slice first, one whole run at a time
step signoff-slice signoff run signoff/xab_slice.toml -j "$cores" "${record[@]}"
step signoff-tile signoff run signoff/xab_tile.toml -j "$cores" "${record[@]}"

# Own checks of what the sign-off command does not measure
step own-checks make -s -k checks
step four-state bash tools/sim/xcheck.sh
step queue-proof make -s proof

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
