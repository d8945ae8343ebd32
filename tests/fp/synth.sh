#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/fp/synth
mkdir -p "$out"

units="${*:-bf16_mul fp32_add fp32_mul fp32_max fp32_to_bf16 fp32_exp fp32_exp_lnadd fp32_ln fp32_recip}"
for unit in $units; do
  yosys -p "read_slang rtl/attn_pkg.sv rtl/fp_*.sv rtl/bf16_mul.sv rtl/fp32_*.sv --top $unit; synth -flatten -top $unit; write_verilog -noattr $out/$unit.v; stat" > "$out/$unit.log" 2>&1 &
done
wait

status=0
for unit in $units; do
  cells=$(grep -E '^ +[0-9]+ +cells$' "$out/$unit.log" | tail -1 | awk '{print $1}')
  flops=$(awk '/Printing statistics/,0' "$out/$unit.log" | grep -E '\$_.*DFF' | awk '{s+=$1} END {print s+0}')
  if [ -z "$cells" ]; then
    echo "$unit: synthesis failed, see $out/$unit.log"
    status=1
  else
    printf '%-13s %6s cells %5s flops\n' "$unit" "$cells" "$flops"
  fi
done
exit $status
