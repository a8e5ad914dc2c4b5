#!/usr/bin/env bash
# Every level from a clean checkout to GDS, the sign-off command at each level, and the own checks
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
mkdir -p "$logs"
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s (log: $logs/$name.log)"
    tail -n 15 "$logs/$name.log"
    failed+=("$name")
  fi
}

# layout of every level, the partitions' views for the top, and revision B
step build make gds abstract
step eco-b make eco-b

# Partitions first: the top's levels check reads their verdicts. Each run
# empties its own folder, so the flat checks read them only after all three.
for level in amu_slice amu_exchange amu amu_b; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j 8
  grep -E "^SIGNOFF" "$logs/signoff-$level.log" || echo "no verdict line in $logs/signoff-$level.log"
done

# own checks
step floorplan-check make floorplan-check
step floorplan-check-cases make floorplan-check-cases
step scan-sim make scan-sim
step xcheck make xcheck
step scan-capture make scan-capture
for corner in SS FF TT; do
  step "flat-timing-$corner" make "flat-timing-$corner"
done
for corner in SS FF; do
  step "flat-timing-shift-$corner" make "flat-timing-shift-$corner"
done
step flat-timing-cases make flat-timing-cases
step drc-macro-pads make drc-macro-pads
step drc-macro-pads-cases make drc-macro-pads-cases
step utilization make utilization
step vt-share make vt-share
step disturbance make disturbance
step handoff bash scripts/handoff.sh

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
