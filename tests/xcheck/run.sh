#!/bin/bash
# Usage: tests/xcheck/run.sh --out DIR --top attn_partition|attn_slice --netlist FILE [--partition FILE]
# A FILE ending in .odb is a database, and OpenROAD writes its netlist. Any other FILE is a netlist.
# The top needs the partition's netlist, which is then simulated in all four instances.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "error: $*"
  echo "XCHECK FAIL"
  exit 1
}

out= top= netlist= partition=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 has no value"
  case $1 in
    --out) out=$2 ;;
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --partition) partition=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$out" ] && [ -n "$top" ] && [ -n "$netlist" ] || fail "--out, --top and --netlist are needed"
case $top in
  attn_partition) bench=xcheck_partition_tb plusargs=(+stitched) ;;
  attn_slice) bench=xcheck_tb plusargs=(); [ -n "$partition" ] || fail "attn_slice needs --partition" ;;
  *) fail "no four-state bench for $top" ;;
esac
for file in $netlist $partition; do
  [ -s "$file" ] || fail "missing input $file"
done
for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
for file in netlist.v partition_netlist.v cells.v cells_extra.v xcheck.vvp compile.log simulation.log; do
  rm -f "$out/$file"
done
start=$SECONDS

# NETLISTS
netlist_of() {
  local input=$1 written=$2 name=$3
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "no openroad on the path"
      SCAN_ODB=$input SCAN_NETLIST=$written timeout 900 openroad -no_init -no_splash -threads 1 -exit \
        "$root/tests/scan/write_netlist.tcl" > "${written%.v}.log" 2>&1 \
        || fail "openroad could not write $written (see ${written%.v}.log)"
      [ -s "$written" ] || fail "openroad wrote no $written"
      printf -v "$name" %s "$written" ;;
    *) printf -v "$name" %s "$(realpath "$input")" ;;
  esac
}

netlist_of "$netlist" "$out/netlist.v" netlist
partitions=()
if [ -n "$partition" ]; then
  netlist_of "$partition" "$out/partition_netlist.v" partition
  partitions=(--partition "$partition")
fi

# CELL MODELS
# Functional models of the SS views of every threshold voltage, as for the scan and BIST
# runs. The clock gates come from models/ or, for other sizes, from a latch model.
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
script=
for vt in L R SL; do
  for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
             OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    [ -s "$nldm/asap7sc7p5t_$lib" ] || fail "missing $nldm/asap7sc7p5t_$lib"
    script+="read_liberty $nldm/asap7sc7p5t_$lib; "
  done
  lib=$nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  [ -s "$lib" ] || fail "missing $lib"
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/cells.log" -p "$script opt_clean; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not make the cell models (see $out/cells.log)"

models=("$root"/models/*.v)
python3 "$here/xcheck.py" prepare --netlist "$netlist" --top "$top" "${partitions[@]}" \
  --library "$out/cells.v" "${models[@]/#/--library=}" --extra "$out/cells_extra.v" \
  || fail "the netlists cannot be simulated"

# SIMULATION
sources=("$root/tb/macro_fault_pkg.sv" "${models[@]}" "$out/cells.v" "$out/cells_extra.v" "$netlist")
[ -n "$partition" ] && sources+=("$partition")
iverilog -g2012 -gno-assertions -s $bench -o "$out/xcheck.vvp" "${sources[@]}" "$root/tb/$bench.sv" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog failed (see $out/compile.log)"; }
timeout "${XCHECK_TIMEOUT:-3600}" vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation timed out (see $out/simulation.log)"
[ $status -eq 0 ] || { tail -20 "$out/simulation.log"; fail "vvp ended with status $status"; }

# CHECK
grep "XCHECK ERROR\|^BENCH\|not checked\|done after" "$out/simulation.log" | head -12
echo "run time $((SECONDS - start)) s"
if grep -q "^BENCH PASS$" "$out/simulation.log" && ! grep -q "XCHECK ERROR" "$out/simulation.log"; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
  exit 1
fi
