#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# run one step, log to a file, keep going
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
  grep -E '^SIGNOFF|^(PASS|FAIL|OPEN|N/A) ' "$log" | sed 's/^/  /' || true
}

# function checks at both levels
# Three cores each, because every bench build takes 6 to 13 GB.
step slice_function signoff run -j 3 signoff/agg_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_agg_slice
step top_function signoff run -j 3 signoff/rorqual_agg.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rorqual_agg

# slice unit testbench and the hash check
step slice_unit make slice-unit
step hash make hash

# slice flow through placement
step slice_place make slice-place
step slice_early make slice-early
step floorplan_check make check-floorplan

# own checks: reset to known values in four states, and the slice's scan flush
step four_state make four-state
step four_state_bad make four-state-bad
step scan_flush_slice make scan-flush-slice
step scan_flush_bad make scan-flush-bad

# top level netlist
step top_synth make top-synth
step top_early make top-early SLICE_ABSTRACT_STAGE=3_place

# top level placed on the slice's placement views, and its floorplan targets
step top_place make top-place SLICE_ABSTRACT_STAGE=3_place TOP_THREADS=12
step top_floorplan_check make check-floorplan-top SLICE_ABSTRACT_STAGE=3_place TOP_THREADS=12

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
