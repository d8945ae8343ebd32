#!/bin/bash
# Usage: tests/xcheck/selftest.sh DIR PARTITION [SLICE]
# PARTITION and SLICE are databases (.odb) or netlists, as for run.sh. With SLICE the
# partition without a reset is also simulated in the top.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: $0 DIR PARTITION [SLICE]"; exit 2; }
out=$1 partition=$2 slice=${3:-}
failures=0

expect() {
  local name=$1 status=$2 pattern=$3 log=$out/$1.log
  shift 3
  bash "$here/run.sh" "$@" > "$log" 2>&1
  local result=$?
  cat "$log"
  if [ $result -ne "$status" ] || ! grep -Eq "$pattern" "$log"; then
    echo "selftest: $name did not end as expected (exit $result)"
    failures=$((failures + 1))
  else
    echo "selftest: $name ended as expected"
  fi
  echo
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
for input in "$partition" $slice; do
  [ -s "$input" ] || { echo "missing input $input"; echo "SELFTEST FAIL"; exit 1; }
done

# NETLISTS
netlist_of() {
  local input=$1 written=$2
  if [ "${input%.odb}" = "$input" ]; then
    echo "$input"
    return
  fi
  SCAN_ODB=$input SCAN_NETLIST=$written timeout 900 openroad -no_init -no_splash -threads 1 -exit \
    "$root/tests/scan/write_netlist.tcl" > "${written%.v}.log" 2>&1 && [ -s "$written" ] \
    || { echo "openroad could not write $written" >&2; return 1; }
  echo "$written"
}

netlist=$(netlist_of "$partition" "$out/partition_netlist.v") || { echo "SELFTEST FAIL"; exit 1; }
if [ -n "$slice" ]; then
  slice_netlist=$(netlist_of "$slice" "$out/slice_netlist.v") || { echo "SELFTEST FAIL"; exit 1; }
fi

# CLEAN NETLIST
expect clean 0 "^XCHECK PASS$" --out "$out/clean" --top attn_partition --netlist "$netlist"

# FLOPS WITHOUT RESET
# The partial emitter's issuing flag loses its reset, so it stays unknown after the core
# reset and part_valid and split_done follow it.
python3 "$here/xcheck.py" unreset --netlist "$netlist" --instance 'u_emitter.issuing$_SDFFE_PN0P_' \
  --out "$out/partition_unreset.v" || failures=$((failures + 1))
expect unreset 1 "XCHECK ERROR .* after reset: split_done x kv_credit . part_valid x" \
  --out "$out/unreset" --top attn_partition --netlist "$out/partition_unreset.v"

# In the top one free slot is enough for query_ready, so all four slot flags lose their reset.
if [ -n "$slice" ]; then
  slots=()
  for slot in 0 1 2 3; do
    slots+=(--instance "u_query_intake.slot_busy[$slot]\$_SDFF_PN0_")
  done
  python3 "$here/xcheck.py" unreset --netlist "$slice_netlist" --module attn_slice "${slots[@]}" \
    --reset-register 'u_reset_tree.top_rst_n$_DFF_P_' --out "$out/slice_unreset.v" || failures=$((failures + 1))
  expect unreset_slice 1 "XCHECK ERROR .* after reset: core outputs query_ready x" \
    --out "$out/unreset_slice" --top attn_slice --netlist "$out/slice_unreset.v" --partition "$netlist"
fi

# MISSING FILE AND MISSING MODEL
expect missing 1 "missing input" --out "$out/missing" --top attn_partition --netlist "$out/no_such_netlist.v"
sed 's/^\( *\)fakeram7_128x64 \(\\u_query\.u_query\.macro \)/\1fakeram7_128x64_spare \2/' "$netlist" \
  > "$out/partition_unknown.v"
expect unknown 1 "no simulation model for fakeram7_128x64_spare" \
  --out "$out/unknown" --top attn_partition --netlist "$out/partition_unknown.v"

if [ $failures -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL ($failures)"
  exit 1
fi
