#!/usr/bin/env bash
# Hand-off views of both revisions under build/handoff/A and build/handoff/B:
# GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and
# the pin order, for each level. Revision B changes only the top.
set -euo pipefail
cd "$(dirname "$0")/.."
export FLOW_DIR=flow FLOW_THREADS=${FLOW_THREADS:-4}
views="VIEWS_AMU_SLICE=build/amu_slice/amu_slice VIEWS_AMU_EXCHANGE=build/amu_exchange/amu_exchange"

level_views() {
  local level=$1 dir=$2 out=$3
  test -f "$dir/final.odb" -a -f "$dir/final.gds" -a -f "$dir/final.v" -a -f "$dir/final.spef" \
    || { echo "handoff: $dir has no finished layout"; exit 1; }
  local design
  design=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$dir/final.v" | tail -1)
  cp "$dir/final.gds" "$out/$design.gds"
  cp "$dir/final.v" "$out/$design.v"
  # The kit has one extraction model, so the three corners share the parasitics.
  for corner in ss tt ff; do
    cp "$dir/final.spef" "$out/${design}_$corner.spef"
  done
  for mode in func shift; do
    env $views LEVEL=$level LEVEL_DIR=$out/ DATABASE=$dir/final.odb SPEF=$dir/final.spef MODE=$mode \
      SDC=constraints/${level}_$mode.sdc OUT=$out \
      openroad -no_init -exit scripts/handoff_views.tcl > "$out/logs/${level}_views_$mode.log" 2>&1 \
      || { tail -5 "$out/logs/${level}_views_$mode.log"; exit 1; }
  done
}

# The partitions' LEF and Liberty come from the flow; the top's are written
# here, one corner a session.
top_abstract() {
  local level=$1 dir=$2 out=$3
  for corner in ss tt ff; do
    local lef=""
    if [ $corner = ss ]; then
      lef="LEF_OUTPUT=$out/amu.lef"
    fi
    env $views LEVEL=$level LEVEL_DIR=$out/ INPUT=$dir/final.odb VIEW_SPEF=$dir/final.spef CORNER=$corner \
      SDC=constraints/${level}_func.sdc OUTPUT=$out/amu_$corner.lib $lef \
      openroad -no_init -exit flow/abstract.tcl > "$out/logs/${level}_abstract_$corner.log" 2>&1 \
      || { tail -5 "$out/logs/${level}_abstract_$corner.log"; exit 1; }
  done
}

for revision in A B; do
  out=build/handoff/$revision
  rm -rf "$out"
  mkdir -p "$out/logs"
  for partition in amu_slice amu_exchange; do
    level_views $partition build/$partition "$out"
    cp build/$partition/$partition.lef "$out/"
    for corner in ss tt ff; do
      cp build/$partition/${partition}_$corner.lib "$out/"
    done
  done
  top=amu
  if [ $revision = B ]; then
    top=amu_b
  fi
  level_views $top build/$top "$out"
  top_abstract $top build/$top "$out"
  echo "handoff $revision: $(ls "$out" | grep -vc logs) files in $out"
done
