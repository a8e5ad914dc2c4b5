#!/usr/bin/env bash
# Scan capture proof: with scan_en at 0 no flip-flop takes its scan input
#   scripts/proofs/scan_capture.sh [WORK=build/scan-capture] [CELL_EDIT=tests/cases/x.sed] [NETLIST_EDIT=tests/cases/x.tcl] NETLIST ...
# Prints a line per Liberty file and netlist and SCAN CAPTURE PASS or SCAN CAPTURE FAIL, and exits 1 on a
# failure or when the proof can't run.
set -u -o pipefail
cd "$(dirname "$0")/../.."

WORK=build/scan-capture
CELL_EDIT=
NETLIST_EDIT=
netlists=()
report=/dev/null

say() {
  echo "$*" | tee -a "$report"
}

fail() {
  say "$*"
  say "SCAN CAPTURE FAIL"
  exit 1
}

for argument in "$@"; do
  case $argument in
    WORK=*) WORK=${argument#WORK=} ;;
    CELL_EDIT=*) CELL_EDIT=${argument#CELL_EDIT=} ;;
    NETLIST_EDIT=*) NETLIST_EDIT=${argument#NETLIST_EDIT=} ;;
    -* | *=*) fail "unknown argument: $argument" ;;
    *) netlists+=("$argument") ;;
  esac
done
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=$PLATFORM_DIR/lib/NLDM
time_limit=900

[ ${#netlists[@]} -gt 0 ] || fail "usage: scripts/proofs/scan_capture.sh [WORK=dir] [CELL_EDIT=file] [NETLIST_EDIT=file] NETLIST ..."
for tool in yosys python3 tclsh sed cmp; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -d "$lib_dir" ] || fail "missing platform Liberty: $lib_dir"
[ -z "$CELL_EDIT" ] || [ -f "$CELL_EDIT" ] || fail "missing cell edit: $CELL_EDIT"
[ -z "$NETLIST_EDIT" ] || [ -f "$NETLIST_EDIT" ] || fail "missing netlist edit: $NETLIST_EDIT"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "missing netlist: $netlist"
done
mkdir -p "$WORK" || fail "cannot create $WORK"
rm -rf "$WORK/cells" "$WORK/netlists" "$WORK/proven.txt" "$WORK/report.txt"
mkdir -p "$WORK/cells" "$WORK/netlists"
report=$WORK/report.txt

# Edited Liberty goes to a temporary folder outside the checkout, so that no
# copy of the kit's files is left under build/.
copies=$(mktemp -d) || fail "cannot create a temporary folder"
trap 'rm -rf "$copies"' EXIT

# one kit file by its pattern
kit_file() {
  local files=($1)
  [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || return 1
  echo "${files[0]}"
}

# Cell functions
failed_cells=()
declare -A seen_masters
declare -A failed_masters
for vt in LVT RVT SLVT; do
  for corner in SS TT FF; do
    name=SEQ_${vt}_${corner}
    liberty=$(kit_file "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib*") \
      || fail "expected one SEQ Liberty file for $vt at $corner in $lib_dir"
    if [ -n "$CELL_EDIT" ]; then
      zcat -f "$liberty" | sed -f "$CELL_EDIT" > "$copies/$name.lib" || fail "$CELL_EDIT does not apply to $liberty"
      if zcat -f "$liberty" | cmp -s - "$copies/$name.lib"; then
        fail "$CELL_EDIT changes nothing in $liberty"
      fi
      liberty=$copies/$name.lib
    fi
    cells=$(zcat -f "$liberty" | sed -n -E 's/^\s*cell\s*\(\s*"?(SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+)"?\s*\).*/\1/p')
    [ -n "$cells" ] || fail "no scan flop in $liberty"

    mkdir -p "$WORK/cells/$name"
    LIBERTY=$liberty CELLS=$cells WORK=$WORK/cells/$name \
      timeout $time_limit yosys -c scripts/proofs/scan_capture.tcl > "$WORK/cells/$name/yosys.log" 2>&1 \
      || { grep -m 5 ERROR "$WORK/cells/$name/yosys.log"; fail "Yosys could not model or prove the scan flops of $liberty (see $WORK/cells/$name/yosys.log)"; }

    passed=()
    declare -A reasons=()
    for cell in $cells; do
      seen_masters[$cell]=1
      func=$WORK/cells/$name/$cell.func.log
      shift_log=$WORK/cells/$name/$cell.shift.log
      reason=
      if grep -q "^Induction step proven: SUCCESS!" "$func" 2> /dev/null; then
        grep -q "^SAT proof finished - model found: FAIL!" "$shift_log" 2> /dev/null \
          || reason="SI does not reach the state with SE at 1 either, so the model is not a scan flop's"
      elif grep -q "model found for base case: FAIL!" "$func" 2> /dev/null; then
        reason="SI reaches the state with SE at 0"
      else
        reason="the proof with SE at 0 is undecided"
      fi
      if [ -n "$reason" ]; then
        failed_masters[$cell]=1
        failed_cells+=("$cell")
        reasons[$reason]+=" ${cell%%_ASAP7_75t_*}"
      else
        passed+=("${cell%%_ASAP7_75t_*}")
      fi
    done
    for reason in "${!reasons[@]}"; do
      say "$name: $reason:${reasons[$reason]}"
    done
    unset reasons
    say "$name: ${#passed[@]} of $(echo $cells | wc -w) scan flops proven${passed[*]:+: ${passed[*]}}"
  done
done
for master in "${!seen_masters[@]}"; do
  [ -n "${failed_masters[$master]:-}" ] || echo "$master"
done | sort > "$WORK/proven.txt"

# Scan enables
# Buffers are read with their Liberty functions, every other cell as a black box with pin directions.
cell_models=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(kit_file "$lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2[12]*.lib*") \
      || fail "expected one $group Liberty file for $vt at TT in $lib_dir"
    if [ $group = INVBUF ]; then
      cell_models+=("read_liberty $file")
    else
      cell_models+=("read_liberty -lib $file")
    fi
  done
done
for file in "$lib_dir"/fake*.lib; do
  [ -f "$file" ] && cell_models+=("read_liberty -lib $file")
done

failed_netlists=()
index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  work=$WORK/netlists/$index
  mkdir -p "$work"
  if [ -n "$NETLIST_EDIT" ]; then
    INPUT=$netlist OUTPUT=$work/edited.v timeout $time_limit tclsh "$NETLIST_EDIT" > "$work/edit.log" 2>&1 \
      || { tail -5 "$work/edit.log"; fail "$NETLIST_EDIT does not apply to $netlist"; }
    say "$(cat "$work/edit.log")"
    netlist=$work/edited.v
  fi

  printf '%s\n' "read_verilog $netlist" "hierarchy -auto-top" "flatten" "${cell_models[@]}" \
    "write_json $work/netlist.json" > "$work/read.ys"
  timeout $time_limit yosys -q -l "$work/read.log" -s "$work/read.ys" > /dev/null 2>&1 \
    || { grep -m 5 ERROR "$work/read.log"; fail "Yosys could not read $netlist (see $work/read.log)"; }

  timeout $time_limit python3 scripts/proofs/scan_enable.py --json "$work/netlist.json" --proven "$WORK/proven.txt" \
    > "$work/check.txt" 2>&1
  status=$?
  while IFS= read -r line; do
    say "$line"
  done < "$work/check.txt"
  [ $status -eq 0 ] || failed_netlists+=("$netlist")
done

if [ ${#failed_cells[@]} -gt 0 ] || [ ${#failed_netlists[@]} -gt 0 ]; then
  fail "failed: ${#failed_cells[@]} cell proofs, ${#failed_netlists[@]} of ${#netlists[@]} netlists"
fi
say "SCAN CAPTURE PASS"
