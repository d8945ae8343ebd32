#!/bin/bash
# Usage: tests/scan/selftest.sh DIR ODB CHAINS
set -u
here=$(cd "$(dirname "$0")" && pwd)
[ $# -eq 3 ] || { echo "usage: $0 DIR ODB CHAINS"; exit 2; }
out=$1 odb=$2 chains=$3
failures=0

expect() {
  local name=$1 status=$2 pattern=$3 log=$out/$1.log
  shift 3
  bash "$here/run.sh" --out "$out/$name" --top attn_partition --reset core_rst_n "$@" > "$log" 2>&1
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

# GOOD NETLIST
expect good 0 "^SCAN PASS$" --odb "$odb" --chains "$chains"
netlist=$out/good/netlist.v
[ -s "$netlist" ] || { echo "SELFTEST FAIL"; exit 1; }

# The whole netlist must give the same result as the shift cone.
expect good_full 0 "^SCAN PASS$" --netlist "$netlist" --chains "$chains" --full

# CUT CHAIN
# Chain 2 is opened at the SI pin of its flop at position 200.
python3 "$here/scan_sim.py" mutate --netlist "$netlist" --top attn_partition --chains "$chains" \
  --cut 2:200 --out "$out/cut.v" || failures=$((failures + 1))
expect cut 1 "^chain 2: .*no stream out.*FAIL$" --netlist "$out/cut.v" --chains "$chains"
[ "$(grep -c '^chain .*PASS$' "$out/cut.log")" -eq 7 ] || failures=$((failures + 1))

# SWAPPED FLOPS
# The flops at positions 300 and 301 of chain 5 trade places. The stream still comes out
# after the chain's length, so only the load check can see it.
python3 "$here/scan_sim.py" mutate --netlist "$netlist" --top attn_partition --chains "$chains" \
  --swap 5:300 --out "$out/swap.v" || failures=$((failures + 1))
expect swap 1 "^chain 5: .*out after [0-9]+ cycles.*FAIL$" --netlist "$out/swap.v" --chains "$chains"
grep -q "^  position 300 .* holds the bits of position 301$" "$out/swap.log" \
  && grep -q "^  position 301 .* holds the bits of position 300$" "$out/swap.log" \
  && [ "$(grep -c '^chain .*PASS$' "$out/swap.log")" -eq 7 ] || failures=$((failures + 1))

# BAD CHAIN LIST
sed '10s/$/ extra/' "$chains" > "$out/bad_chains.txt"
expect bad_list 1 "unparsed line" --netlist "$netlist" --chains "$out/bad_chains.txt"

# MISSING FILE AND TOOL ERROR
expect missing 1 "missing input" --netlist "$netlist" --chains "$out/no_such_list.txt"
SCAN_TIMEOUT=1 expect timeout 1 "vvp failed or timed out" --netlist "$netlist" --chains "$chains"

if [ $failures -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL ($failures)"
  exit 1
fi
