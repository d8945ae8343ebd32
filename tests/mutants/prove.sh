#!/bin/bash
# Usage: tests/mutants/prove.sh NAME TOP PATCH EXPECT [SECONDS]
# EXPECT is "equivalent" (the proof must close) or "differs" (it must find a trace).
set -euo pipefail

name=$1
top=$2
patch=$3
expect=$4
seconds=${5:-900}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=$root/build/mutant-proofs/$name
verdict() {
  echo "$1" > "$out/verdict"
  echo "$name ($top, $patch): $1"
  [ "${1%% *}" = PASS ]
}

# COPIES
rm -rf "$out" && mkdir -p "$out/gold" "$out/gate"
cp -r "$root/rtl" "$out/gold/rtl"
cp -r "$root/rtl" "$out/gate/rtl"
(cd "$out/gate" && patch -s -p1 --no-backup-if-mismatch < "$here/$patch") || { verdict "FAIL patch does not apply"; exit 1; }
if diff -rq "$out/gold/rtl" "$out/gate/rtl" > /dev/null; then
  verdict "FAIL the patch changes nothing"
  exit 1
fi

files=$(python3 -c "import json,sys;print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/attn_partition.json")
# The partition's reset is held for the 4 cycles that the core needs, then left free.
case $top in
  pv_lane)        ports="--clock clk" ;;
  attn_partition) ports="--clock core_clk --reset core_rst_n --active-low --reset-cycles 4" ;;
  *)              ports="--clock core_clk --reset rst_n --active-low --reset-cycles 4" ;;
esac

for side in gold gate; do
  (cd "$out/$side" && yosys -q -l read.log -p "
    read_verilog -sv -lib $here/boxes.v
    read_slang --top $top --ignore-assertions $files
    hierarchy -top $top
    proc
    flatten
    memory -nomap
    memory_map
    opt_clean
    write_json $side.json") > /dev/null || { verdict "FAIL Yosys cannot read the $side copy"; exit 1; }
done

# MITER
python3 "$here/miter.py" "$out/gold/gold.json" "$out/gate/gate.json" $ports \
  --json "$out/copies.json" --verilog "$out/miter.v" | tee "$out/miter.log" \
  || { verdict "FAIL no miter"; exit 1; }

(cd "$out" && yosys -q -l aiger.log -p "
  read_json copies.json
  read_verilog -sv miter.v
  hierarchy -top miter
  proc
  flatten
  opt_clean
  setundef -undriven -anyseq
  setundef -init -zero
  opt -fast
  techmap
  opt -fast
  dffunmap
  aigmap
  opt_clean
  write_aiger -map miter.aim miter.aig") > /dev/null || { verdict "FAIL no AIGER"; exit 1; }

# PROOF
# PDR closes the property or returns a trace; a time-out leaves it undecided.
(cd "$out" && timeout $((seconds + 60)) yosys-abc -c \
  "read_aiger miter.aig; print_stats; strash; &get -n; &scorr; &put; print_stats; write_aiger reduced.aig; pdr -T $seconds" \
  > proof.log 2>&1) || true
tail -3 "$out/proof.log"

# When &scorr has already merged the two copies, the reduced miter's output is the constant 0.
if grep -q "^Property proved" "$out/proof.log" \
   || { [ -f "$out/reduced.aig" ] && [ "$(head -2 "$out/reduced.aig" | tr '\n' ' ' | cut -d' ' -f1,4,6,7)" = "aig 0 0 0" ]; }; then
  result=equivalent
elif grep -q "was asserted in frame" "$out/proof.log"; then
  result=differs
else
  verdict "FAIL undecided ($(tail -1 "$out/proof.log"))"
  exit 1
fi

if [ "$result" = "$expect" ]; then
  verdict "PASS $result"
else
  verdict "FAIL $result, expected $expect"
  exit 1
fi
