#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : run the CI steps and count the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >> "$results"
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED $((SECONDS - start))" >> "$results"
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of its log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Each level runs in a lane of its own, beside the other, and its steps run
# in order, because later steps read what earlier ones built. The two levels
# share no build folder.
lane_768() {
  step bench       make bench-ci
  step synthesis   make synth
  step placement   make place
  step equivalence make equiv
  step early       make early
  step floorplan   make check-floorplan
  step vias        make macro-vias
  step scan        make scan-sim
  step xcheck      make xcheck
  step decap       make decap-cells
}

lane_1k() {
  local level=LEVEL=shavano_mir_1k
  step bench_1k       make bench-ci-1k
  step synthesis_1k   make synth $level
  step placement_1k   make place $level
  step equivalence_1k make equiv $level
  step early_1k       make early $level
  step floorplan_1k   make check-floorplan $level
  step vias_1k        make macro-vias $level
  step scan_1k        make scan-sim $level
  step xcheck_1k      make xcheck $level
}

start=$SECONDS
lane_768 > "$log_dir/lane_768.txt" 2>&1 &
lane_768_pid=$!
lane_1k > "$log_dir/lane_1k.txt" 2>&1 &
lane_1k_pid=$!
wait $lane_768_pid $lane_1k_pid
cat "$log_dir/lane_768.txt" "$log_dir/lane_1k.txt"

expected=19
passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
echo "ci: failed steps: $(awk '$2 == "FAILED" {print $1}' "$results" | tr '\n' ' ')"
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
