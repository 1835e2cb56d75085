#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs to the end, and its exit status decides pass or fail
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL: $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# signoff prints SIGNOFF FAIL or ERROR with a non-zero exit; PARTIAL and OPEN exit 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/signoff_$name"
  grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)' "build/ci/$name.log" || true
}

# Specification side
step lock            signoff lock
step model           python3 model/check_model.py
step vectors         make --no-print-directory vectors-check
step xcheck          make --no-print-directory xcheck
step lint            make --no-print-directory lint

# The project's own checks, each on a bad input it must catch
step spread_pins     openroad -no_init -exit tests/checks/spread_pins_option.tcl
step clock_windows   openroad -no_init -exit tests/checks/clock_windows_input.tcl
step model_case      python3 tests/checks/model_case/run_case.py --work build/ci/model_case

# Bench and mutants at both levels
signoff_step bench_top  signoff/msched_top.toml  --only lock,design,bench,mutants,coverage
signoff_step bench_tile signoff/msched_tile.toml --only lock,design,bench,mutants,coverage

# Tile flow through global placement, its constraints and floorplan targets
step tile_place      make --no-print-directory tile-place
step tile_early      signoff run signoff/msched_tile.toml -D work=build/tile --early build/tile/msched_tile_placed.odb
step tile_floorplan  make --no-print-directory floorplan-check
step tile_chains     make --no-print-directory chain-check

# Top constraints on its synthesized netlist, with the placed tile's views
step top_early       make --no-print-directory top-early-synth

# Top floorplan and pins on the same views, from that netlist
step top_floorplan   make --no-print-directory top-floorplan-synth

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
