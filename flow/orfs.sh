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

# Address space randomization is turned off for the flow's tools. Two runs of the top's
# timing-driven global placement at one thread each, with the same inputs, parted at
# iteration 720; with randomization off they gave the same iterations (run T21).
run="make"
if setarch "$(uname -m)" -R true 2>/dev/null; then
  run="setarch $(uname -m) -R make"
else
  echo "flow/orfs.sh: setarch -R is refused on this machine, so placement may not repeat itself" >&2
fi
exec $run --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/flow" \
  NUM_CORES="${NUM_CORES:-8}" \
  "$@"
