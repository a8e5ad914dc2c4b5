#!/usr/bin/env bash
# Four-state reset check of the top in Icarus
#   scripts/xcheck.sh [PATCH=tests/cases/xcheck_phase_reset.patch]
# Prints XCHECK PASS or XCHECK FAIL and exits 1 on a failure or when the check can't run.
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "XCHECK FAIL"
  exit 1
}

PATCH=
for argument in "$@"; do
  case $argument in
    PATCH=*) PATCH=${argument#PATCH=} ;;
    *) fail "unknown argument: $argument" ;;
  esac
done
work=build/xcheck
time_limit=900

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/source" "$work/rtl.v" "$work/xcheck.vvp"

# RTL file list from the design description
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"
[ -n "$rtl_files" ] || fail "design.json lists no RTL files"
models=$(ls tb/models/*.sv 2> /dev/null) || fail "no SRAM models in tb/models"
for file in $rtl_files $models tests/xcheck_tb.v tests/xcheck_cells.v; do
  [ -f "$file" ] || fail "missing file: $file"
done

# scratch copy of the sources, with a fault applied when asked
mkdir -p "$work/source"
for file in $rtl_files $models; do
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file"
done
if [ -n "$PATCH" ]; then
  [ -f "$PATCH" ] || fail "missing patch: $PATCH"
  patch -s -p1 -d "$work/source" < "$PATCH" || fail "patch $PATCH does not apply"
  echo "applied $PATCH"
fi

# Icarus can't elaborate parts of the RTL, so Yosys turns it into plain
# Verilog at word level; bwmuxmap writes the bit-wise multiplexers of
# indexed writes into packed arrays (the cell list's read queues) as
# gates, which Icarus has no model for as cells. The clock gate stays a
# black box so that Icarus runs the four-state model beside the bench, and
# no register is given an initial value.
sources=$(for file in $rtl_files $models; do echo "$work/source/$file"; done)
cat > "$work/convert.ys" << EOF
read_slang --top amu --blackboxed-module ICGx2_ASAP7_75t_R $(echo $sources) tests/xcheck_cells.v
hierarchy -check -top amu
proc
bwmuxmap
setattr -unset init
write_verilog -noattr $work/rtl.v
EOF
timeout $time_limit yosys -q -l "$work/convert.log" -s "$work/convert.ys" > /dev/null 2>&1 \
  || fail "Yosys conversion failed or timed out (see $work/convert.log)"
[ -s "$work/rtl.v" ] || fail "Yosys wrote no netlist"
if grep -n -m 5 -E '^\s*initial\b' "$work/rtl.v"; then
  fail "the converted RTL gives registers an initial value"
fi

# simulate
timeout $time_limit iverilog -g2005 -o "$work/xcheck.vvp" -s xcheck_tb \
  tests/xcheck_tb.v tests/xcheck_cells.v "$work/rtl.v" > "$work/iverilog.log" 2>&1 \
  || { tail -20 "$work/iverilog.log"; fail "Icarus build failed or timed out"; }
timeout $time_limit vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -v '^VCD' "$work/simulation.log" | tail -30
[ $status -eq 0 ] || fail "simulation ended with status $status"
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$work/simulation.log" | tail -1)
case $verdict in
  "XCHECK PASS") exit 0 ;;
  "XCHECK FAIL") exit 1 ;;
  *) fail "the bench gave no verdict" ;;
esac
