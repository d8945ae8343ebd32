#!/bin/bash
# Usage: tests/gates/run.sh --out DIR --slice FILE --partition FILE [--plusarg ARG]...
# A FILE ending in .odb is a database, and OpenROAD writes its netlist. Any other FILE is a netlist.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "error: $*"
  echo "GATE BIST FAIL"
  exit 1
}

out= slice= partition=
plusargs=()
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 has no value"
  case $1 in
    --out) out=$2 ;;
    --slice) slice=$2 ;;
    --partition) partition=$2 ;;
    --plusarg) plusargs+=("$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$out" ] && [ -n "$slice" ] && [ -n "$partition" ] || fail "--out, --slice and --partition are needed"
for file in "$slice" "$partition"; do
  [ -s "$file" ] || fail "missing input $file"
done
for tool in python3 yosys verilator make timeout /usr/bin/time; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
for file in slice_netlist.v partition_netlist.v cells.v cells_extra.v top.v build.log build.time \
            simulation.log simulation.time; do
  rm -f "$out/$file"
done
start=$SECONDS

# NETLISTS
netlist() {
  local input=$1 written=$2 name=$3
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "no openroad on the path"
      SCAN_ODB=$input SCAN_NETLIST=$written timeout 900 openroad -no_init -no_splash -exit \
        "$root/tests/scan/write_netlist.tcl" > "${written%.v}.log" 2>&1 \
        || fail "openroad could not write $written (see ${written%.v}.log)"
      [ -s "$written" ] || fail "openroad wrote no $written"
      printf -v "$name" %s "$written" ;;
    *) printf -v "$name" %s "$(realpath "$input")" ;;
  esac
}

netlist "$slice" "$out/slice_netlist.v" slice_netlist
netlist "$partition" "$out/partition_netlist.v" partition_netlist

# CELL MODELS
# Functional models of the SS views of every threshold voltage. Yosys skips the clock gates
# because their Liberty function is a state table, so gate_bist.py writes a latch model for them.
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

# BENCH FILES
bench=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
  || fail "no bench file list in design.json"
timescale=$(cd "$root" && python3 -c "import json; print(json.load(open('design.json'))['bench']['timescale'])") \
  || fail "no bench timescale in design.json"
models=("$root"/models/*.v)
sources=()
for file in $bench; do
  [ -s "$root/$file" ] || fail "missing bench file $file"
  sources+=("$root/$file")
done

python3 "$here/gate_bist.py" prepare --netlist "$slice_netlist" --partition-netlist "$partition_netlist" \
  --bench "$root/tb/attn_slice_tb.sv" --library "$out/cells.v" "${models[@]/#/--library=}" \
  --out "$out" || fail "the netlists cannot be simulated"

# BUILD
# The build is skipped when its inputs and options are the same as last time.
sources=("${sources[0]}" "${models[@]}" "$out/cells.v" "$out/cells_extra.v" "$out/top.v"
         "$partition_netlist" "${sources[@]:1}")
command=(verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale"
         --top-module attn_slice_tb -Mdir "$out/obj" "${sources[@]}")
stamp=$( (echo "${command[@]}"; cat "${sources[@]}") | sha1sum | cut -d' ' -f1)
if [ -x "$out/obj/Vattn_slice_tb" ] && [ "$(cat "$out/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "build: unchanged, kept"
else
  rm -f "$out/obj/stamp" "$out/obj/Vattn_slice_tb"
  build_start=$SECONDS
  /usr/bin/time -v -o "$out/build.time" timeout "${GATE_BIST_BUILD_TIMEOUT:-5400}" "${command[@]}" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator failed or timed out (see $out/build.log)"; }
  echo "$stamp" > "$out/obj/stamp"
  echo "build: $((SECONDS - build_start)) s, $(awk '/Maximum resident/ {printf "%.0f", $NF / 1024}' "$out/build.time") MB"
fi

# SIMULATION
sim_start=$SECONDS
(cd "$root" && /usr/bin/time -v -o "$out/simulation.time" timeout "${GATE_BIST_TIMEOUT:-3600}" \
  "$out/obj/Vattn_slice_tb" +test=mbist "${plusargs[@]}") > "$out/simulation.log" 2>&1
status=$?
echo "simulation: $((SECONDS - sim_start)) s, $(awk '/Maximum resident/ {printf "%.0f", $NF / 1024}' "$out/simulation.time") MB"
[ $status -eq 124 ] && fail "the simulation timed out (see $out/simulation.log)"
[ $status -eq 0 ] || { tail -20 "$out/simulation.log"; fail "the simulation ended with status $status (see $out/simulation.log)"; }

# CHECK
python3 "$here/gate_bist.py" check --log "$out/simulation.log"
status=$?
echo "run time $((SECONDS - start)) s"
case $status in
  0) echo "GATE BIST PASS" ;;
  1) echo "GATE BIST FAIL"; exit 1 ;;
  *) fail "the simulation log could not be checked" ;;
esac
