#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing and clock runs over modes and corners
# ============================================================================

set -u
cd "$(dirname "$0")/.."

what=${1:-all}
build=${FLAT_BUILD:-$PWD/build/flat}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
timing_level=${FLAT_LEVEL:-top}
clock_levels=${CLOCK_LEVELS:-tile top}
modes="func shift capture"
corners="slow fast"
# The clock runs add the typical corner, at which the specification states
# the clock slew limit; they report the worst clock-pin slew of each domain.
clock_corners="slow fast typical"

if (( threads > 4 )); then
  echo "FLAT_THREADS is at most 4" >&2
  exit 2
fi
if ! command -v sta > /dev/null; then
  echo "sta is not on the PATH" >&2
  exit 2
fi
mkdir -p "$build"

# ----------------------------------------------------------------------------
# SPEF of a corner in a folder (SS.spef from sign-off, slow.spef otherwise)
# ----------------------------------------------------------------------------
spef() {
  local folder=$1 corner=$2 process
  case $corner in
    slow) process=SS ;;
    fast) process=FF ;;
    *)    process=TT ;;
  esac
  if [[ -f $folder/$process.spef ]]; then
    echo "$folder/$process.spef"
  else
    echo "$folder/$corner.spef"
  fi
}

tile_spef_dir=${FLAT_TILE_SPEF_DIR:-$PWD/build/signoff/msched_tile/parasitics}
top_spef_dir=${FLAT_TOP_SPEF_DIR:-$PWD/build/signoff/msched_top/parasitics}

# ----------------------------------------------------------------------------
# One run: name, script, level, mode, corner
# ----------------------------------------------------------------------------
run() {
  local name=$1 script=$2 level=$3 mode=$4 corner=$5
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_OUT=$build/$name CLOCK_OUT=$build/$name \
  FLAT_TILE_SPEF=$(spef "$tile_spef_dir" "$corner") FLAT_TOP_SPEF=$(spef "$top_spef_dir" "$corner") \
    sta -no_init -no_splash -exit -threads "$threads" "scripts/$script" > "$build/$name.log" 2>&1
  echo $? > "$build/$name.rc"
}

names=()
start() {
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n
  done
  names+=("$1")
  rm -f "$build/$1.rc"
  run "$@" &
}

if [[ $what == timing || $what == all ]]; then
  for mode in $modes; do
    for corner in $corners; do
      start "$timing_level.$mode.$corner" flat_timing.tcl "$timing_level" "$mode" "$corner"
    done
  done
fi
if [[ $what == clocks || $what == all ]]; then
  for level in $clock_levels; do
    for mode in $modes; do
      for corner in $clock_corners; do
        start "clock.$level.$mode.$corner" clock_tree.tcl "$level" "$mode" "$corner"
      done
    done
  done
fi
if (( ${#names[@]} == 0 )); then
  echo "usage: $0 [timing|clocks|all]" >&2
  exit 2
fi
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
status=0
: > "$build/summary.txt"
for name in "${names[@]}"; do
  rc=$(cat "$build/$name.rc" 2> /dev/null || echo missing)
  grep -E '^(FLAT|TILE|CLOCK|clock|unit|port|worst|excluded|FAIL|ERROR)' "$build/$name.log" >> "$build/summary.txt"
  if [[ $rc != 0 ]]; then
    echo "$name: exit $rc, see $build/$name.log" >> "$build/summary.txt"
    status=1
  fi
done
cat "$build/summary.txt"
exit $status
