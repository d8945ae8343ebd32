#!/bin/bash
# Usage: flow/eco.sh LEVEL
# The timing ECO stage. flow/eco.tcl repairs the base variant's routed database and
# writes 6_1_fill.odb of the "eco" variant; the stock final report and GDS steps then
# make that variant's 6_final.* (signoff run signoff/attn_slice.toml -D variant=eco).
# The stage reruns when the content of one of its inputs changes, as the flow's stages
# do (flow/stamps.sh). It is not part of the rebuild (make slice-eco): its one run, on
# T25, did not converge in detailed routing.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
base=$root/build/flow/results/asap7/$level/base
eco=$root/build/flow/results/asap7/$level/eco
stamp=$root/build/stamps/$level/eco.sha256

inputs=(
  "$base/6_final.odb" "$base/6_final.spef" "$base/6_final.sdc" "$base/1_2_yosys.v"
  "$base/scan_chains.txt" "$base/mem.json"
  "$root/flow/eco.sh" "$root/flow/eco.tcl" "$root/constraints/$level.sdc"
  "$root/flow/$level/config.mk" "$root/flow/asap7.mk" "$root/flow/pre_final_report.tcl"
)
for view in "$root"/build/attn_partition/views/attn_partition{.lef,_slow.lib,_fast.lib,_typical.lib}; do
  [ "$level" = attn_slice ] && inputs+=("$view")
done
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "eco.sh: no $input" >&2
    exit 1
  fi
done
sum=$(sha256sum "${inputs[@]}" | sed "s|$root/||")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] && [ -s "$eco/6_final.gds" ] && [ -s "$eco/6_final.odb" ]; then
  echo "eco.sh: $level ECO is up to date"
  exit 0
fi

rm -f "$stamp"
for dir in results logs reports objects; do
  rm -rf "$root/build/flow/$dir/asap7/$level/eco"
done
mkdir -p "$eco" "$(dirname "$stamp")"
# What the ECO leaves as it was: the synthesized netlist (sign-off's RTL and equivalence
# checks read it), the scan chains, the macro list and the flow mode's constraints.
cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$base/mem.json" "$eco/"
cp "$base/6_final.sdc" "$eco/6_1_fill.sdc"
cp "$base/6_final.sdc" "$eco/6_final.sdc"

# A clock leaf with a register more than this far (um) from its driver gets a buffer
# beside its far registers (flow/eco.tcl, CLOCK LEAVES).
export ECO_LEAF_REACH=60

# Test-mode hold first, then the functional mode, each in a session of its own
# (flow/eco.tcl says why).
ECO_PHASE=test ECO_ODB=$base/6_final.odb ECO_SPEF=$base/6_final.spef ECO_OUT=$eco \
  "$root/flow/orfs.sh" "$level" run FLOW_VARIANT=eco \
    RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_test
[ -s "$eco/eco_test.odb" ] || { echo "eco.sh: the test-mode phase wrote no database" >&2; exit 1; }
ECO_PHASE=func ECO_ODB=$eco/eco_test.odb ECO_SPEF=$base/6_final.spef ECO_OUT=$eco \
  "$root/flow/orfs.sh" "$level" run FLOW_VARIANT=eco \
    RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_func
[ -s "$eco/6_1_fill.odb" ] || { echo "eco.sh: the ECO wrote no database" >&2; exit 1; }
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=eco do-6_report
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=eco do-gds
[ -s "$eco/6_final.gds" ] || { echo "eco.sh: no GDS" >&2; exit 1; }
echo "$sum" > "$stamp"
