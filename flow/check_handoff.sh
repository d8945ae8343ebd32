#!/bin/bash
# Usage: flow/check_handoff.sh LEVEL DIR PARTITION_GDS
# Every check runs, and any failure fails the whole.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
handoff=$2
partition_gds=$3
status=0

fail() {
  echo "FAIL $*"
  status=1
}

# FILES
for view in $level.gds $level.lef $level.v "${level}"_{slow,typical,fast}.{lib,spef} \
            "${level}"_{func,shift,capture,bist}.sdc; do
  [ -s "$handoff/$view" ] || fail "no view $view"
done

# PARASITICS
for corner in slow typical fast; do
  spef=$handoff/${level}_$corner.spef
  [ -s "$spef" ] || continue
  grep -q "^\*DESIGN \"$level\"" "$spef" || fail "$spef is not of $level"
  grep -q "^\*D_NET" "$spef" || fail "$spef has no net"
done

# MODES
# Shift and capture hold test_mode and scan_en at values of their own, so a file equal to
# another means that the mode did not reach the SDC. The at-speed modes func and bist hold
# the same values and may be equal.
for mode in func shift capture bist; do
  sdc=$handoff/${level}_$mode.sdc
  [ -s "$sdc" ] || continue
  grep -q "^create_clock" "$sdc" || fail "$sdc has no clock"
  for other in func shift capture bist; do
    case $mode$other in funcbist|bistfunc) continue ;; esac
    if [[ "$other" > "$mode" ]] && [ -s "$handoff/${level}_$other.sdc" ] \
       && cmp -s "$sdc" "$handoff/${level}_$other.sdc"; then
      fail "the $mode and $other SDC are equal"
    fi
  done
done

# NETLIST
netlist=$handoff/$level.v
if [ -s "$netlist" ]; then
  grep -q "^module $level" "$netlist" || fail "$netlist has no module $level"
  grep -q "^ *SDFH" "$netlist" || fail "$netlist has no scan flop"
fi

# LAYOUT
if [ "$level" = attn_slice ]; then
  if [ ! -s "$partition_gds" ]; then
    fail "no partition GDS $partition_gds to compare with"
  elif [ -s "$handoff/$level.gds" ]; then
    python3 "$root/flow/check_merge.py" "$handoff/$level.gds" "$partition_gds" || status=1
  fi
fi

# ABSTRACT
if [ -s "$handoff/$level.lef" ] && [ -s "$handoff/$level.gds" ]; then
  python3 "$root/flow/check_abstract.py" "$handoff/$level.lef" "$handoff/$level.gds" \
    "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" > "$handoff/abstract.rpt" 2>&1 || status=1
  grep -v "^pass" "$handoff/abstract.rpt"
fi

if [ $status -ne 0 ]; then
  echo "handoff FAIL $level"
  exit 1
fi
echo "handoff PASS $level"
