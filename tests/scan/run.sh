#!/bin/bash
# Usage: tests/scan/run.sh --out DIR --top MODULE (--odb FILE | --netlist FILE) --chains FILE
#          [--partition-odb FILE | --partition-netlist FILE] [--partition-chains FILE] [--reset PORT]...
#          [--full]
set -u
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "error: $*"
  echo "SCAN FAIL"
  exit 1
}

out= top= odb= netlist= chains= partition_odb= partition_netlist= partition_chains=
resets=() full=()
while [ $# -gt 0 ]; do
  if [ "$1" = --full ]; then
    full=(--full)
    shift
    continue
  fi
  [ $# -ge 2 ] || fail "option $1 has no value"
  case $1 in
    --out) out=$2 ;;
    --top) top=$2 ;;
    --odb) odb=$2 ;;
    --netlist) netlist=$2 ;;
    --chains) chains=$2 ;;
    --partition-odb) partition_odb=$2 ;;
    --partition-netlist) partition_netlist=$2 ;;
    --partition-chains) partition_chains=$2 ;;
    --reset) resets+=(--reset "$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$out" ] && [ -n "$top" ] && [ -n "$chains" ] || fail "--out, --top and --chains are needed"
[ -n "$odb$netlist" ] || fail "--odb or --netlist is needed"
for file in $odb $netlist $chains $partition_odb $partition_netlist $partition_chains; do
  [ -s "$file" ] || fail "missing input $file"
done
for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
for file in cells.v macros.v models.v dut.v scan_tb.sv scan_tb.vvp shift.log plan.json pattern.txt; do
  rm -f "$out/$file"
done
start=$SECONDS

# NETLISTS
write_netlist() {
  command -v openroad > /dev/null || fail "no openroad on the path"
  SCAN_ODB=$1 SCAN_NETLIST=$2 timeout 600 openroad -no_init -no_splash -exit \
    "$here/write_netlist.tcl" > "$3" 2>&1 || fail "openroad could not write $2 (see $3)"
  [ -s "$2" ] || fail "openroad wrote no $2"
}

if [ -n "$odb" ]; then
  netlist=$out/netlist.v
  write_netlist "$odb" "$netlist" "$out/netlist.log"
fi
if [ -n "$partition_odb" ]; then
  partition_netlist=$out/partition_netlist.v
  write_netlist "$partition_odb" "$partition_netlist" "$out/partition_netlist.log"
fi

# CELL MODELS
# Functional models of the SS views of every threshold voltage. The clock gates have no
# function that Yosys reads, so the bench adds its own latch model for them.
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

# The SRAM macros are in no chain, so their models are empty.
for lib in "$nldm"/fakeram*.lib "$nldm"/fakeregfile*.lib; do
  script+="read_liberty -lib $lib; "
done
yosys -q -l "$out/cells.log" -p "$script opt_clean; write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" \
  > /dev/null 2>&1 || fail "yosys could not make the cell models (see $out/cells.log)"

# BENCH
partition=()
if [ -n "$partition_netlist" ]; then
  partition=(--partition-netlist "$partition_netlist" --partition-chains "$partition_chains")
fi
python3 "$here/scan_sim.py" bench --netlist "$netlist" --top "$top" --chains "$chains" \
  --library "$out/cells.v" --library "$out/macros.v" --out "$out" "${partition[@]}" "${resets[@]}" "${full[@]}" || fail "no bench"

# SIMULATION
iverilog -g2012 -o "$out/scan_tb.vvp" -s scan_tb "$out/scan_tb.sv" "$out/dut.v" \
  "$out/cells.v" "$out/macros.v" "$out/models.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog failed (see $out/compile.log)"; }
timeout "${SCAN_TIMEOUT:-1800}" vvp -n "$out/scan_tb.vvp" > "$out/simulation.log" 2>&1 \
  || { tail -20 "$out/simulation.log"; fail "vvp failed or timed out (see $out/simulation.log)"; }

# CHECK
python3 "$here/scan_sim.py" check --plan "$out/plan.json" --pattern "$out/pattern.txt" \
  --log "$out/shift.log"
status=$?
echo "run time $((SECONDS - start)) s"
case $status in
  0) echo "SCAN PASS" ;;
  1) echo "SCAN FAIL"; exit 1 ;;
  *) fail "the shift log could not be checked" ;;
esac
