#!/bin/bash
# Usage: flow/stamps.sh LEVEL [--record]
# ORFS decides by file dates, so a fresh checkout would rebuild everything and a changed
# hook script would rebuild nothing. Each stage's inputs are hashed here instead: a stage
# whose hash has changed loses its results and those of every later stage, and the
# results of unchanged stages all get one date, newer than the sources, so that ORFS
# keeps them.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
record=${2:-}
variant=${FLOW_VARIANT:-base}
work=$root/build/flow
stamps=$root/build/stamps/$level/$variant
mkdir -p "$stamps"
cd "$root"

rtl_files() {
  if [ "$level" = attn_partition ]; then
    python3 -c "import json; print('\n'.join(json.load(open('designs/attn_partition.json'))['files']))"
  else
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
  fi
}

# STAGE INPUTS
stage_inputs() {
  case $1 in
    1) rtl_files; echo flow/synth.tcl flow/asap7.mk flow/$level/config.mk constraints/$level.sdc ;;
    2) echo flow/$level/config.mk flow/$level/macros.tcl flow/$level/pins.tcl flow/$level/pdn.tcl \
         flow/scan_swap.tcl
       if [ "$level" = attn_slice ]; then echo build/attn_partition/views/attn_partition.lef; fi ;;
    3) echo flow/scan_stitch.tcl flow/$level/scan.tcl flow/clone_resets.tcl flow/release_fences.tcl \
         flow/post_place.tcl
       # The top's timing-driven placement reads the partition's timing views (run T17).
       if [ "$level" = attn_slice ]; then
         echo flow/gpl_threads.tcl flow/attn_slice/pre_gpl.tcl flow/attn_slice/post_resize.tcl flow/attn_slice/band_cells.tcl flow/attn_slice/post_place.tcl flow/attn_slice/post_gpl.tcl flow/attn_slice/band_pipes.tcl flow/attn_slice/buffer_chains.tcl flow/attn_slice/gain_trees.tcl
         echo build/attn_partition/views/attn_partition_slow.lib build/attn_partition/views/attn_partition_fast.lib
       fi ;;
    4) echo flow/pre_cts.tcl flow/post_cts.tcl
       if [ "$level" = attn_partition ]; then echo flow/attn_partition/post_cts.tcl; fi
       if [ "$level" = attn_slice ]; then
         echo build/attn_partition/views/attn_partition_slow.lib build/attn_partition/views/attn_partition_fast.lib
         echo flow/attn_slice/pre_cts.tcl flow/attn_slice/clock_trunk.tcl flow/attn_slice/post_cts.tcl flow/attn_slice/band_cells.tcl
       fi ;;
    5) if [ "$level" = attn_slice ]; then echo flow/attn_slice/pre_grt.tcl; fi ;;
    5d) if [ "$level" = attn_slice ]; then echo flow/attn_slice/pre_drt.tcl; fi ;;
    6) echo flow/pre_final_report.tcl ;;
  esac
}

stage_hash() {
  local previous=$2
  {
    echo "$previous"
    for file in $(stage_inputs "$1"); do
      if [ -f "$file" ]; then
        echo "$file $(sha1sum < "$file")"
      else
        echo "$file missing"
      fi
    done
  } | sha1sum | cut -c1-40
}

previous=""
stale=0
# One second ahead: touch sets whole seconds, and an input written earlier in the same
# second (the partition's views, just rewritten by flow/views.sh) was otherwise newer
# than the results, so ORFS rebuilt the top from its synthesis database (run T24).
now=@$(( $(date +%s) + 1 ))
# The global route (5) and the detailed route with the fill (5d) are stamped apart, so
# that a change to the detailed route's hook keeps the global route.
for stage in 1 2 3 4 5 5d 6; do
  hash=$(stage_hash $stage "$previous")
  previous=$hash
  stamp=$stamps/$stage
  case $stage in
    5) patterns="5_1_*" ;;
    5d) patterns="5_2_* 5_3_* 5_route*" ;;
    *) patterns="${stage}_*" ;;
  esac
  results=$(for pattern in $patterns; do
    ls "$work"/results/asap7/$level/$variant/$pattern "$work"/logs/asap7/$level/$variant/$pattern 2>/dev/null
  done || true)
  # ORFS makes clock_period.txt from the SDC and synthesizes again when it is older, so
  # in a fresh checkout, whose SDC is newer than every result, it belongs to stage 1.
  if [ "$stage" = 1 ] && [ -n "$results" ] && [ -f "$work"/results/asap7/$level/$variant/clock_period.txt ]; then
    results="$results $work/results/asap7/$level/$variant/clock_period.txt"
  fi
  if [ -n "$record" ]; then
    [ -n "$results" ] && echo "$hash" > "$stamp"
    continue
  fi
  if [ $stale -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    if [ "$stage" = 1 ]; then
      find "$work"/objects/asap7/$level/$variant -type f -exec touch -d "$now" {} + 2>/dev/null || true
    fi
    if [ -n "$results" ]; then touch -d "$now" $results; fi
  else
    stale=1
    rm -f $results "$stamp"
  fi
done
