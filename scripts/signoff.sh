#!/usr/bin/env bash
# Full rebuild and sign-off of every level and revision

set -u
cd "$(dirname "$0")/.."

# The layouts run at four threads each in one lane, the sign-off runs one at a time in
# another, so SIGNOFF_CORES of 10 keeps 15 cores busy without sharing them out twice.
cores=${SIGNOFF_CORES:-10}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
elif [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  record=(--release)
fi

# Refuse to start without room for the whole run. The run of all twelve configurations leaves
# some 31 GB in its build folder, and a full disk ends a sign-off run half way.
need_gb=${SIGNOFF_DISK_GB:-35}
mkdir -p build
free_gb=$(df -P -B1G build/ | awk 'NR == 2 {print $4}')
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$need_gb" ]; then
  echo "FAIL: ${free_gb:-unknown} GB free for build/, the run needs ${need_gb} GB (SIGNOFF_DISK_GB)"
  exit 1
fi

steps=build/signoff-steps
rm -rf "$steps"
mkdir -p "$steps"
exec 3>&1

# Show a line in the lane's log and in the run's own output
say() {
  echo "$1"
  echo "$1" >&3
}

# Run one step, log it in its lane and leave its verdict for the other lane
step() {
  local name=$1
  shift
  say "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass $((SECONDS - start))" > "$steps/$name"
    say "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$steps/$name"
    say "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run a step once the steps that it reads have passed
step_after() {
  local name=$1
  local needs=$2
  shift 2
  local need
  for need in $needs; do
    while [ ! -e "$steps/$need" ]; do
      sleep 10
    done
    if ! grep -q "^pass" "$steps/$need"; then
      echo "FAIL 0 (${need} failed)" > "$steps/$name"
      say "=== ${name}: FAIL (${need} failed)"
      return
    fi
  done
  step "$name" "$@"
}

signoff_run() {
  signoff run "signoff/$1.toml" -j "$cores" "${record[@]}"
}

# Layout lane: every layout in the order that the sign-off lane takes them, then the own checks
layout_lane() {
  step build-slice make -s slice-final slice-views
  step build-tile make -s tile-final

  # The respin B0 of 1.0 from its routed A0, with its layout checks and XOR below M1
  step build-b0-slice make -s slice-b0 slice-b0-views slice-b0-synth slice-b0-checks
  step build-b0-tile make -s tile-b0 tile-b0-synth tile-b0-checks
  step b0-bench make -s b0-tb

  # The compact tile from the same netlist and slice views, and its respin over B0's slices
  step build-compact make -s compact-final
  step build-b0-compact make -s compact-b0 compact-b0-checks

  # The 1 GHz grade, and its respin
  step build-1ghz-slice make -s slice-1ghz-final slice-1ghz-views
  step build-1ghz-tile make -s tile-1ghz-final
  step build-b0-1ghz-slice make -s slice-1ghz-b0 slice-1ghz-b0-views slice-1ghz-b0-synth slice-1ghz-b0-checks
  step build-b0-1ghz-tile make -s tile-1ghz-b0 tile-1ghz-b0-synth tile-1ghz-b0-checks

  # Spares of every respin, counting only the cells that its change left unused
  step_after spares-b0-slice build-b0-slice make -s slice-b0-spares
  step_after spares-b0-tile build-b0-tile make -s tile-b0-spares
  step_after spares-b0-compact build-b0-compact make -s compact-b0-spares
  step_after spares-b0-1ghz-slice build-b0-1ghz-slice make -s slice-1ghz-b0-spares
  step_after spares-b0-1ghz-tile build-b0-1ghz-tile make -s tile-1ghz-b0-spares

  # Revision C0 of the compact tile, in its own builds, and the copy of the bench it runs
  step build-c0-slice make -s c0-bench slice-c0-final slice-c0-views
  step build-c0-tile make -s tile-c0-final

  # Own checks of what the sign-off command does not measure
  step own-checks make -s -k checks
  step own-checks-compact make -s -k checks-compact
  step own-checks-1ghz make -s -k checks-1ghz
  step four-state bash tools/sim/xcheck.sh
  step four-state-b0 make -s b0-four-state
  step four-state-1ghz make -s xcheck-1ghz
  step four-state-b0-1ghz make -s b0-four-state-1ghz
  step queue-proof make -s proof
  step own-checks-c0 make -s -k checks-c0
  step four-state-c0 make -s c0-four-state c0-four-state-fault
  step queue-proof-c0 make -s proof-c0

  # Flat timing of each respin's top over its slices, once the layouts that it reads have passed
  step_after flat-b0 "build-b0-slice build-b0-tile" make -s check-flat-b0
  step_after flat-compact-b0 "build-b0-slice build-b0-compact" make -s check-flat-compact-b0
  step_after flat-1ghz-b0 "build-b0-1ghz-slice build-b0-1ghz-tile" make -s check-flat-1ghz-b0

  # Prove each routed netlist equal to its RTL, and see each respin's proof fail on a planted fault
  step equiv-a0 make -s slice-equiv tile-equiv
  step equiv-b0-slice make -s slice-b0-equiv
  step equiv-b0-tile make -s tile-b0-equiv
  step equiv-b0-tile-fault make -s tile-b0-equiv-fault
  step equiv-compact make -s compact-equiv
  step equiv-b0-compact make -s compact-b0-equiv compact-b0-equiv-fault
  step equiv-1ghz make -s slice-1ghz-equiv tile-1ghz-equiv
  step equiv-b0-1ghz make -s slice-1ghz-b0-equiv slice-1ghz-b0-equiv-fault tile-1ghz-b0-equiv tile-1ghz-b0-equiv-fault
  step equiv-c0 make -s slice-c0-equiv slice-c0-equiv-fault tile-c0-equiv tile-c0-equiv-fault

  # Hold buffers by cause of the 1.0, compact and grade tiles
  step hold-tile make -s tile-hold compact-hold hold-groups-fault
  step hold-1ghz make -s tile-1ghz-hold
}

# Sign-off lane: each configuration once its layout is built, one whole run at a time
signoff_lane() {
  step_after signoff-slice build-slice signoff_run xab_slice
  step_after signoff-tile build-tile signoff_run xab_tile
  step_after signoff-slice-b0 "build-b0-slice b0-bench" signoff_run xab_slice-b0
  step_after signoff-tile-b0 "build-b0-tile b0-bench" signoff_run xab_tile-b0
  step_after signoff-compact build-compact signoff_run xab_tile-compact
  step_after signoff-compact-b0 "build-b0-compact b0-bench" signoff_run xab_tile-compact-b0
  step_after signoff-1ghz-slice build-1ghz-slice signoff_run xab_slice-1ghz
  step_after signoff-1ghz-tile build-1ghz-tile signoff_run xab_tile-1ghz
  step_after signoff-1ghz-slice-b0 "build-b0-1ghz-slice b0-bench" signoff_run xab_slice-1ghz-b0
  step_after signoff-1ghz-tile-b0 "build-b0-1ghz-tile b0-bench" signoff_run xab_tile-1ghz-b0
  step_after signoff-c0-slice build-c0-slice signoff_run xab_slice-c0
  step_after signoff-c0-tile "build-c0-tile signoff-c0-slice" signoff_run xab_tile-c0

  # Power split of each tile, from its sign-off run
  step_after power-tile "signoff-tile signoff-compact" make -s tile-power compact-power power-split-fault
  step_after power-1ghz signoff-1ghz-tile make -s tile-1ghz-power
  step_after power-b0 "signoff-compact-b0 signoff-1ghz-tile-b0" make -s compact-b0-power tile-1ghz-b0-power
  step_after power-c0 signoff-c0-tile make -s tile-c0-power
}

layout_lane > "$steps/layout.log" 2>&1 &
layout_pid=$!
signoff_lane > "$steps/signoff.log" 2>&1 &
signoff_pid=$!
wait "$layout_pid" "$signoff_pid"

# Count the verdicts of both lanes
passed=0
failed=0
failures=()
for file in "$steps"/*; do
  case $file in
    *.log) continue ;;
  esac
  if grep -q "^pass" "$file"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$file")")
  fi
done
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed; logs in ${steps}/layout.log and ${steps}/signoff.log"
((failed == 0))
