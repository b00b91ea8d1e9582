#!/usr/bin/env bash
# The CI sequence: every step runs, and the summary line counts the steps that passed.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
cores=${CI_CORES:-8}
mkdir -p "$build/ci"
passed=0
failed=0
listed=0
failures=()

# A step that fails may land only while signoff/pending lists it, under the step's name as
# its key, with its figure and cause.
pending_reason() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-26s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    local reason
    reason=$(pending_reason "$name")
    # A crash is never a listed miss: the listed figure must come from a check that ran.
    if grep -qE '^(Error|ERROR)[: ]|invalid command name|Traceback' "$log"; then
      reason=""
    fi
    if [ -n "$reason" ]; then
      listed=$((listed + 1))
      printf '%-26s FAIL  %4d s  (listed in signoff/pending: %s)\n' "$name" $((SECONDS - start)) "$reason"
    else
      failed=$((failed + 1))
      failures+=("$name")
      printf '%-26s FAIL  %4d s\n' "$name" $((SECONDS - start))
    fi
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Lock, design description, testbench, mutants and, since RTL freeze, coverage on the RTL
step signoff-function signoff run signoff/flamenco_trd.toml -j "$cores" --only lock,design,bench,mutants,coverage --out "$build/signoff/ci-function"

# Reference model against the committed cases
step model make --no-print-directory BUILD="$build" bench-model

# The ingest region's clock gate in its unit testbench, and its failure with the test pin inverted
step ingest-gate make --no-print-directory BENCH_BUILD="$build/bench" bench-gate
step ingest-gate-fails make --no-print-directory BENCH_BUILD="$build/bench" bench-gate-fails

# The reset runs inside the wrapper that fails when trc_rst_n or hresetn moves an input of
# the tracking or the core between two CORE_CLK rises
step reset-crossings make --no-print-directory BENCH_BUILD="$build/bench" \
  CROSSING_RUNS="test=registers test=reset_core test=reset_trace test=reset_min" bench-crossings

# Gray pointer proof at three depths, and its failure on a plain Gray count
step gray-proof make --no-print-directory BUILD="$build" formal

# Synthesis through global placement and scan stitching
step place make --no-print-directory BUILD="$build" place

# Floorplan and scan targets on the placed design, and the check's failure on a bad floorplan
step floorplan-check make --no-print-directory BUILD="$build" check-floorplan
step floorplan-check-fails make --no-print-directory BUILD="$build" check-floorplan-fails

# Constraints and taps in every mode and corner on the placed DEF
step signoff-early make --no-print-directory BUILD="$build" early

# Scan shift through every chain and known control outputs after reset, on the placed
# netlist, each with its broken copy
step scan-shift make --no-print-directory BUILD="$build" scan-sim
step scan-shift-fails make --no-print-directory BUILD="$build" scan-sim-fails
step reset-known make --no-print-directory BUILD="$build" reset-sim
step reset-known-fails make --no-print-directory BUILD="$build" reset-sim-fails

# The placed netlist against the RTL
step equivalence make --no-print-directory BUILD="$build" equiv
step equivalence-fails make --no-print-directory BUILD="$build" equiv-fails

for name in "${failures[@]}"; do
  echo "failed: $name (log in $build/ci/$name.log)"
done
echo "$listed failed steps are listed misses in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
