#!/bin/bash
# Usage: flow/views.sh LEVEL
# Writes LEVEL's abstract LEF and one Liberty view per corner into build/LEVEL/views.
# ABSTRACT_SOURCE names the stage (default 6_final) and FLOW_VARIANT the run (default base).
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
variant=${FLOW_VARIANT:-base}
source_stage=${ABSTRACT_SOURCE:-6_final}
results=$root/build/flow/results/asap7/$level/$variant
views=$root/build/$level/views
mkdir -p "$views"

if [ ! -f "$results/$source_stage.odb" ]; then
  echo "views.sh: no $results/$source_stage.odb" >&2
  exit 1
fi
sdc=$results/$source_stage.sdc
[ -f "$sdc" ] || sdc=$results/3_place.sdc

# A routed database is modelled with its extraction, an earlier one with placement estimates.
spef=""
if [[ $source_stage == 6_* ]]; then
  spef=$results/$source_stage.spef
  if [ ! -s "$spef" ]; then
    echo "views.sh: no $spef" >&2
    exit 1
  fi
fi

# VIEW SDC
# write_timing_model counts an input's driving cell into every arc, clock included,
# which hides hold at the top, so the views are written without the drivers.
grep -v '^set_driving_cell' "$sdc" > "$views/$level.views.sdc"

cat > "$views/write_views.tcl" <<'TCL'
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} [file tail $::env(VIEW_ODB)]]} {
  set_propagated_clock [all_clocks]
}

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
TCL

# ONE SESSION A CORNER
# With several corners loaded every view gets the slow clock-to-output.
run_corner() {
  local corner=$1 lef=$2
  shift 2
  VIEW_ODB=$results/$source_stage.odb VIEW_SPEF=$spef VIEW_SDC=$views/$level.views.sdc \
  VIEW_LIB=$views/${level}_$corner.lib VIEW_LIBRARY=${level}_$corner VIEW_LEF=$lef \
    "$root/flow/orfs.sh" "$level" run FLOW_VARIANT="$variant" \
      RUN_SCRIPT="$views/write_views.tcl" RUN_LOG_NAME_STEM=views_$corner "$@" \
      > "$views/views_$corner.log" 2>&1
}
run_corner slow "$views/$level.lef" CORNERS=slow &
slow=$!
run_corner fast "" CORNERS=fast &
fast=$!
run_corner typical "" CORNERS= CORNER=TC &
typical=$!
status=0
wait $slow || status=1
wait $fast || status=1
wait $typical || status=1
if [ $status -ne 0 ]; then
  echo "views.sh: a corner failed, see $views/views_*.log" >&2
  exit 1
fi
ls -l "$views"
