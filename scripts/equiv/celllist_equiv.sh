#!/usr/bin/env bash
# Bounded sequential equivalence of rtl/amu_celllist.sv against its version at
# a given commit (default 2a7d571, before the registered queue head and the
# flat round-robin arbiter), then the same check against a mutant of the new
# head register that must fail.
#   scripts/equiv/celllist_equiv.sh [COMMIT] [CYCLES]
# Abstractions, the same on both sides: the clock gate passes the clock
# (both sides gate the same cursors the same way), the list register file
# returns its read address and enable as data (so the outputs show what is
# read), and the package has 4 cells instead of 64 so that the solver ends.
# It proves equal outputs for CYCLES cycles from a reset in the first one;
# it is no unbounded proof. Exits 1 on a miss, a time-out or a mutant that
# passes.
set -u -o pipefail
cd "$(dirname "$0")/../.."
commit=${1:-2a7d571}
cycles=${2:-8}
work=build/equiv-celllist
rm -rf "$work"
mkdir -p "$work"
git show "$commit:rtl/amu_celllist.sv" | sed 's/module amu_celllist/module celllist_old/' > "$work/old.sv" || exit 1
sed 's/module amu_celllist/module celllist_new/' rtl/amu_celllist.sv > "$work/new.sv"
sed 's/head_q <= queue_q\[next_read_pointer\];/head_q <= queue_q[read_pointer_q];/' "$work/new.sv" > "$work/mutant.sv"
if cmp -s "$work/new.sv" "$work/mutant.sv"; then
  echo "FAIL: the mutant's line is not in rtl/amu_celllist.sv"
  exit 1
fi
sed 's/localparam int CELLS = 64;/localparam int CELLS = 4;/; s/localparam int CELL_BITS = 6;/localparam int CELL_BITS = 2;/' \
  rtl/amu_pkg.sv > "$work/pkg.sv"
if cmp -s rtl/amu_pkg.sv "$work/pkg.sv"; then
  echo "FAIL: the package's cell count was not found"
  exit 1
fi

check() {
  local gold=$1 gate=$2 log=$3
  cat > "$work/$log.ys" <<YS
read_slang $work/pkg.sv $work/$gold $work/$gate scripts/equiv/clock_gate_abstract.sv rtl/regfile_128x64.sv scripts/equiv/regfile_abstract.sv --top celllist_old --top celllist_new
proc
opt_clean
miter -equiv -flatten -make_assert -ignore_gold_x celllist_old celllist_new miter
hierarchy -top miter
memory -nomap; memory_map; opt -fast
sat -verify -seq $cycles -set-at 1 in_rst_n 0 -set-init-zero -prove-asserts -timeout 2400 miter
YS
  timeout 3000 yosys "$work/$log.ys" > "$work/$log.log" 2>&1
  local rc=$?
  if grep -q "SAT proof finished - no model found: SUCCESS" "$work/$log.log" && [ $rc -eq 0 ]; then
    echo pass
  elif grep -q "SAT proof finished - model found: FAIL" "$work/$log.log"; then
    echo differ
  else
    echo undecided
  fi
}

verdict=$(check old.sv new.sv equal)
echo "new against $commit over $cycles cycles: $verdict ($work/equal.log)"
mutant=$(check old.sv mutant.sv mutant)
echo "mutant against $commit over $cycles cycles: $mutant ($work/mutant.log)"
if [ "$verdict" = pass ] && [ "$mutant" = differ ]; then
  echo "CELLLIST EQUIV PASS (bounded, $cycles cycles)"
  exit 0
fi
echo "CELLLIST EQUIV FAIL"
exit 1
