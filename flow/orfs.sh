#!/bin/sh
# Usage: flow/orfs.sh LEVEL [make targets and variables]
# The thread count is fixed (8 unless NUM_CORES is set) so that every run repeats exactly.
set -e

# ORFS leaves side files such as 2_1_floorplan.sdc without a rule of their own,
# so it runs serially even when the caller's make runs jobs in parallel.
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
shift
exec make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/flow" \
  NUM_CORES="${NUM_CORES:-8}" \
  "$@"
