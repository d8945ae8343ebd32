#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/fp/synth

tests/fp/synth.sh

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fp_tb -Mdir "$out/obj" \
  rtl/attn_pkg.sv "$out"/bf16_mul.v "$out"/fp32_*.v tests/fp/fp_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }

"$out/obj/Vfp_tb" +cases=tests/cases/fp
