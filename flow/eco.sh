#!/bin/bash
# Usage: flow/eco.sh LEVEL
# The timing ECO stage. flow/eco.tcl repairs the base variant's global route database
# and writes 5_1_grt.odb and route.guide of the "eco" variant; the stock detailed route,
# fill, final report and GDS steps then make that variant's 6_final.* (signoff run
# signoff/attn_slice.toml -D variant=eco). flow/eco.tcl says why it starts from the
# global route and not from the routed database.
# The stage reruns when the content of one of its inputs changes, as the flow's stages
# do (flow/stamps.sh). The repair session has a stamp of its own: when its inputs are
# unchanged and its database is there, a rerun starts at the detailed route (the repair
# session takes about 80 minutes at the top, record T29).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
base=$root/build/flow/results/asap7/$level/base
eco=$root/build/flow/results/asap7/$level/eco
stamp=$root/build/stamps/$level/eco.sha256

repair_stamp=$root/build/stamps/$level/eco_repair.sha256

# The repair session's inputs, then the rest of the stage's.
repair_inputs=(
  "$base/5_1_grt.odb" "$base/5_1_grt.sdc" "$base/1_2_yosys.v"
  "$base/scan_chains.txt" "$base/mem.json"
  "$root/flow/eco.tcl" "$root/flow/eco_sdc.tcl" "$root/constraints/$level.sdc"
  "$root/flow/$level/config.mk" "$root/flow/asap7.mk"
)
for view in "$root"/build/attn_partition/views/attn_partition{.lef,_slow.lib,_fast.lib,_typical.lib}; do
  [ "$level" = attn_slice ] && repair_inputs+=("$view")
done
inputs=("${repair_inputs[@]}" "$root/flow/eco.sh" "$root/flow/pre_final_report.tcl"
        "$root/flow/$level/pre_drt.tcl")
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
repair_sum=$(sha256sum "${repair_inputs[@]}" | sed "s|$root/||")
if [ -f "$repair_stamp" ] && [ "$(cat "$repair_stamp")" = "$repair_sum" ] \
   && [ -s "$eco/5_1_grt.odb" ] && [ -s "$eco/route.guide" ] && [ -s "$eco/5_1_grt.sdc" ]; then
  echo "eco.sh: $level ECO repair is up to date, starting at the detailed route"
else
  rm -f "$repair_stamp"
  for dir in results logs reports objects; do
    rm -rf "$root/build/flow/$dir/asap7/$level/eco"
  done
  mkdir -p "$eco" "$(dirname "$stamp")"
  # What the ECO leaves as it was: the synthesized netlist (sign-off's RTL and equivalence
  # checks read it), the scan chains, the macro list and the flow mode's constraints.
  cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$base/mem.json" "$eco/"
  cp "$base/5_1_grt.sdc" "$eco/5_1_grt.sdc"

  ECO_ODB=$base/5_1_grt.odb ECO_SDC=$eco/eco_func.sdc \
    "$root/flow/orfs.sh" "$level" run FLOW_VARIANT=eco \
      RUN_SCRIPT="$root/flow/eco_sdc.tcl" RUN_LOG_NAME_STEM=5_0_eco_sdc
  [ -s "$eco/eco_func.sdc" ] || { echo "eco.sh: the constraints session wrote no file" >&2; exit 1; }
  ECO_ODB=$base/5_1_grt.odb ECO_OUT=$eco ECO_SDC=$eco/eco_func.sdc \
    "$root/flow/orfs.sh" "$level" run FLOW_VARIANT=eco \
      RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=5_0_eco
  [ -s "$eco/5_1_grt.odb" ] || { echo "eco.sh: the ECO wrote no database" >&2; exit 1; }
  echo "$repair_sum" > "$repair_stamp"
fi
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=eco do-finish
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=eco do-gds
[ -s "$eco/6_final.gds" ] || { echo "eco.sh: no GDS" >&2; exit 1; }
echo "$sum" > "$stamp"
