#!/bin/bash
# Usage: flow/handoff.sh LEVEL
# Writes LEVEL's hand-off views into build/handoff/LEVEL. FLOW_VARIANT names the run
# (default base).
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
variant=${FLOW_VARIANT:-base}
results=$root/build/flow/results/asap7/$level/$variant
views=$root/build/$level/views
handoff=$root/build/handoff/$level
corners="slow typical fast"
modes="func shift capture bist"

# INPUTS
missing=0
for file in "$results"/6_final.{odb,gds,v} "$views/$level.lef" "$views/${level}"_{slow,typical,fast}.lib \
            "$root/constraints/$level.sdc"; do
  if [ ! -s "$file" ]; then
    echo "handoff.sh: no $file" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
rm -rf "$handoff"
mkdir -p "$handoff"

# LAYOUT, ABSTRACT, TIMING MODELS, NETLIST
cp "$results/6_final.gds" "$handoff/$level.gds"
cp "$views/$level.lef" "$handoff/$level.lef"
for corner in $corners; do
  cp "$views/${level}_$corner.lib" "$handoff/${level}_$corner.lib"
done
cp "$results/6_final.v" "$handoff/$level.v"

# PARASITICS
HANDOFF_ODB=$results/6_final.odb HANDOFF_DIR=$handoff HANDOFF_CORNERS=$corners \
  "$root/flow/orfs.sh" "$level" run FLOW_VARIANT="$variant" \
    RUN_SCRIPT="$root/flow/handoff_spef.tcl" RUN_LOG_NAME_STEM=handoff_spef \
    > "$handoff/spef.log" 2>&1 || { tail -20 "$handoff/spef.log"; exit 1; }

# MODES
for mode in $modes; do
  HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$handoff/${level}_typical.spef HANDOFF_DIR=$handoff \
  HANDOFF_SDC=$root/constraints/$level.sdc HANDOFF_MODE=$mode \
    "$root/flow/orfs.sh" "$level" run FLOW_VARIANT="$variant" \
      RUN_SCRIPT="$root/flow/handoff_sdc.tcl" RUN_LOG_NAME_STEM=handoff_sdc_$mode \
      > "$handoff/sdc_$mode.log" 2>&1 || { tail -20 "$handoff/sdc_$mode.log"; exit 1; }
done

ls -l "$handoff"
