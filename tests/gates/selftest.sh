#!/bin/bash
# Usage: tests/gates/selftest.sh DIR SLICE PARTITION
# SLICE and PARTITION are databases (.odb) or netlists, as for run.sh.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
[ $# -eq 3 ] || { echo "usage: $0 DIR SLICE PARTITION"; exit 2; }
out=$1 slice=$2 partition=$3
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
for input in "$slice" "$partition"; do
  [ -s "$input" ] || { echo "missing input $input"; echo "SELFTEST FAIL"; exit 1; }
done

# PARTITION NETLIST
netlist=$partition
if [ "${partition%.odb}" != "$partition" ]; then
  netlist=$out/partition_netlist.v
  SCAN_ODB=$partition SCAN_NETLIST=$netlist timeout 900 openroad -no_init -no_splash -exit \
    "$root/tests/scan/write_netlist.tcl" > "$out/partition_netlist.log" 2>&1 \
    || { echo "openroad could not write $netlist"; echo "SELFTEST FAIL"; exit 1; }
fi

# STUCK DATA BIT
# Bit 9 of the query buffer's read data is tied to 1 in the partition netlist, so every
# partition's QBUF (map bits 6, 13, 20 and 27) must fail and every other macro must pass.
python3 "$here/gate_bist.py" stuck --netlist "$netlist" --instance u_query.u_query.macro \
  --pin rd_out --bit 9 --value 1 --out "$out/partition_stuck.v" || failures=$((failures + 1))
expect stuck 1 "^GATE BIST FAIL$" --out "$out/stuck" --slice "$slice" --partition "$out/partition_stuck.v"
grep -q "AHB read 00000018: 77efdfbf, expected 7fffffff" "$out/stuck.log" \
  && grep -q "^FIGURE mbist_cycles [0-9]" "$out/stuck.log" || failures=$((failures + 1))

# TIME-OUT
# The stuck run's build is kept, so only the simulation runs here.
GATE_BIST_TIMEOUT=1 expect timeout 1 "the simulation timed out" \
  --out "$out/stuck" --slice "$slice" --partition "$out/partition_stuck.v"
grep -q "^build: unchanged, kept$" "$out/timeout.log" || failures=$((failures + 1))

# MISSING FILE AND MISSING MODEL
expect missing 1 "missing input" --out "$out/missing" --slice "$slice" --partition "$out/no_such_netlist.v"
sed 's/^\( *\)fakeram7_128x64 \(\\u_query\.u_query\.macro \)/\1fakeram7_128x64_spare \2/' "$netlist" \
  > "$out/partition_unknown.v"
expect unknown 1 "no simulation model for fakeram7_128x64_spare" \
  --out "$out/unknown" --slice "$slice" --partition "$out/partition_unknown.v"

if [ $failures -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL ($failures)"
  exit 1
fi
