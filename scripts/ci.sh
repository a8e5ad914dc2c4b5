#!/usr/bin/env bash
# Continuous integration: bench, placement of the slice partition, early sign-off of every level, floorplan check,
# disturbance cases
set -u -o pipefail
cd "$(dirname "$0")/.."

# The mutant check runs with the bench; set RUN_MUTANTS=0 to leave it out while working.
RUN_MUTANTS=${RUN_MUTANTS:-1}

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $seconds s (log: $logs/$name.log)"
    tail -25 "$logs/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# The other levels' synthesis and the bench run beside the slice's placement.
declare -A background_pids
declare -A background_starts

background() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  "$@" > "$logs/$name.log" 2>&1 &
  background_pids[$name]=$!
  background_starts[$name]=$SECONDS
}

finish() {
  local name=$1
  wait "${background_pids[$name]}"
  record "$name" $? $((SECONDS - background_starts[$name]))
}

floorplan_check() {
  LEVEL=$1 DATABASE=$2 openroad -no_init -exit -no_splash scripts/check_floorplan.tcl \
    && grep -q "^FLOORPLAN PASS" "$logs/floorplan-$1.log"
}

background synth-amu_exchange make synth-amu_exchange
background synth-amu make synth-amu

# Function, beside the slice's placement
bench_checks=lock,design,bench,coverage
if [ "$RUN_MUTANTS" = 1 ]; then
  bench_checks=$bench_checks,mutants
fi
background bench signoff run signoff/amu.toml --only "$bench_checks" --out build/signoff-ci-bench -j 4

# Flow through global placement of the main partition
step place-amu_slice make place-amu_slice
finish synth-amu_exchange
finish synth-amu
finish bench

# Early sign-off: constraints, exceptions and taps in every mode and corner
step early-amu_slice signoff run signoff/amu_slice.toml --early build/amu_slice/7_place.odb -j 4
step early-amu_exchange signoff run signoff/amu_exchange.toml --early build/amu_exchange/1_synth.v -j 4
step early-amu signoff run signoff/amu.toml --early build/amu/1_synth.v -j 4

# Floorplan and scan targets on the placed partition
step floorplan-amu_slice floorplan_check amu_slice build/amu_slice/7_place.odb

# Revision B's disturbance count on its own cases
step disturbance-cases make disturbance-cases

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
