#!/bin/bash
# Usage: flow/vt_eco.sh LEVEL SIGNOFF_OUT [JOBS]
# The threshold ECO stage on the routed database. Sign-off extracts the base variant's final
# database into SIGNOFF_OUT (signoff run --only parasitics); flow/vt_eco.tcl times the base
# variant's 6_1_fill.odb on that extraction, swaps cells of paths under the margin to a
# faster flavour and writes the "vt" variant's 6_1_fill.odb; the stock final report and GDS
# steps then make that variant's 6_final.*. No wire moves, so the extraction stays valid.
# The stage reruns when the content of one of its inputs changes, as the flow's stages do
# (flow/stamps.sh); the extraction follows from the base database, which is one of them.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
signoff_out=$2
jobs=${3:-8}
base=$root/build/flow/results/asap7/$level/base
vt=$root/build/flow/results/asap7/$level/vt
stamp=$root/build/stamps/$level/vt.sha256

inputs=(
  "$base/6_1_fill.odb" "$base/6_1_fill.sdc" "$base/5_route.sdc" "$base/1_2_yosys.v"
  "$base/6_final.odb" "$base/6_final.gds" "$base/scan_chains.txt" "$base/mem.json"
  "$root/flow/vt_eco.sh" "$root/flow/vt_eco.tcl" "$root/constraints/$level.sdc"
  "$root/flow/$level/config.mk" "$root/flow/asap7.mk"
)
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "vt_eco.sh: no $input" >&2
    exit 1
  fi
done
sum=$(sha256sum "${inputs[@]}" | sed "s|$root/||")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] && [ -s "$vt/6_final.gds" ] && [ -s "$vt/6_final.odb" ]; then
  echo "vt_eco.sh: $level threshold ECO is up to date"
  exit 0
fi

rm -f "$stamp"
for dir in results logs reports objects; do
  rm -rf "$root/build/flow/$dir/asap7/$level/vt"
done
mkdir -p "$vt" "$(dirname "$stamp")"
cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$base/mem.json" "$base/5_route.sdc" "$base/6_1_fill.sdc" "$vt/"

(cd "$root" && signoff run "signoff/$level.toml" --only parasitics -j "$jobs" --out "$signoff_out")
for corner in SS FF; do
  [ -s "$signoff_out/parasitics/$corner.spef" ] || { echo "vt_eco.sh: sign-off wrote no $corner extraction" >&2; exit 1; }
done

VT_ODB=$base/6_1_fill.odb VT_SDC=$root/constraints/$level.sdc \
VT_SPEF_SLOW=$signoff_out/parasitics/SS.spef VT_SPEF_FAST=$signoff_out/parasitics/FF.spef \
VT_OUT=$vt/6_1_fill.odb \
  "$root/flow/orfs.sh" "$level" run FLOW_VARIANT=vt RUN_SCRIPT="$root/flow/vt_eco.tcl" RUN_LOG_NAME_STEM=6_0_vt_eco
[ -s "$vt/6_1_fill.odb" ] || { echo "vt_eco.sh: the ECO wrote no database" >&2; exit 1; }
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=vt do-6_final.sdc do-6_report
"$root/flow/orfs.sh" "$level" FLOW_VARIANT=vt do-gds
[ -s "$vt/6_final.gds" ] || { echo "vt_eco.sh: no GDS" >&2; exit 1; }
echo "$sum" > "$stamp"
