#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : run the CI steps and count the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of its log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Steps in order; later steps read what earlier ones built
step bench      make bench-ci
step synthesis  make synth
step placement  make place
step equivalence make equiv
step early      make early
step floorplan  make check-floorplan
step vias       make macro-vias
step scan       make scan-sim
step xcheck     make xcheck
step decap      make decap-cells

# The 1,024-context derivative to placement, with its own checks
derivative=LEVEL=shavano_mir_1k
step bench_1k       make bench-ci-1k
step synthesis_1k   make synth $derivative
step placement_1k   make place $derivative
step equivalence_1k make equiv $derivative
step early_1k       make early $derivative
step floorplan_1k   make check-floorplan $derivative
step vias_1k        make macro-vias $derivative
step scan_1k        make scan-sim $derivative
step xcheck_1k      make xcheck $derivative

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
