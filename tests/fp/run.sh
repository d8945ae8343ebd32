#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/fp/sim
mkdir -p build/fp
cases=tests/cases/fp

if [ ! -f "$cases/fp32_add.txt" ]; then
  python3 model/gen_fp_cases.py "$cases"
fi

verilator --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT \
  --top-module fp_tb -Mdir "$out" \
  rtl/attn_pkg.sv rtl/fp_*.sv rtl/bf16_mul.sv rtl/fp32_*.sv tests/fp/fp_tb.sv > "$out.log" 2>&1 \
  || { cat "$out.log"; exit 1; }

"$out/Vfp_tb" +cases="$cases"
