#!/bin/bash
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$ROOT/build/partition/tests
mkdir -p "$WORK"

RTL="attn_pkg part_types attn_partition part_bist part_query_buffer part_kv_buffers part_split_ctrl
  score_unit softmax_unit pv_unit pv_lane partial_emitter bist_seq clock_gate sram_256x128
  sram_64x64_1r1w sram_128x64 bf16_mul fp32_add fp32_mul fp_carry_save fp32_max fp32_exp fp_exp_front fp_interpolate fp32_ln fp32_recip
  fp_leading_zeros fp_exp_table fp_log2_table"
MODELS="ICGx1_ASAP7_75t_R fakeram_256x128 fakeregfile_64x64 fakeram7_128x64"

# FILE LISTS
sources() {
  local package=$1
  echo "$package"
  for name in $RTL; do
    [ "$name" = attn_pkg ] || echo "$ROOT/rtl/$name.sv"
  done
  echo "$ROOT/tb/macro_fault_pkg.sv"
  for name in $MODELS; do
    echo "$ROOT/models/$name.v"
  done
}

# The one-lane build takes a copy of the package with LANES changed.
sed 's/LANES           = 2;/LANES           = 1;/' "$ROOT/rtl/attn_pkg.sv" > "$WORK/attn_pkg_lanes1.sv"

build() {
  local top=$1 directory=$2 package=$3
  shift 3
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$WORK/$directory" \
    "$@" $(sources "$package") "$ROOT/tests/partition/$top.sv" > "$WORK/$directory.log" 2>&1
}

build tb_partition lanes2 "$ROOT/rtl/attn_pkg.sv"
build tb_partition lanes1 "$WORK/attn_pkg_lanes1.sv"
build tb_partition random_start "$ROOT/rtl/attn_pkg.sv" --x-initial unique --x-assign unique
build tb_partition_bist bist "$ROOT/rtl/attn_pkg.sv"

# CASES
status=0
run() {
  local label=$1 binary=$2 case=$3 seed=$4
  shift 4
  local directory=$WORK/cases/$case.$seed
  python3 "$ROOT/tests/partition/partition_cases.py" "$case" "$directory" "$seed"
  local result
  result=$(cd "$directory" && "$WORK/$binary/Vtb_partition" $(cat args) "$@" | grep -E "FIGURE|PASS|FAIL|ERROR" | head -8)
  echo "$label $case seed $seed $*"
  echo "$result" | sed 's/^/  /'
  echo "$result" | grep -q "^PASS" || status=1
}

for case in one two back queue special inf long; do
  run lanes2 lanes2 "$case" 1
done
run lanes2 lanes2 back 2 +gaps=3
run lanes2 lanes2 long 3 +midreset
for seed in 1 2 3; do
  run random_start random_start back "$seed" +verilator+rand+reset+2 +verilator+seed+$seed +gaps=$((seed - 1))
  run random_start random_start special "$seed" +verilator+rand+reset+2 +verilator+seed+$seed
done
for case in one back queue; do
  run lanes1 lanes1 "$case" 1
done

echo "bist"
result=$("$WORK/bist/Vtb_partition_bist" | grep -E "element|PASS|FAIL|ERROR")
echo "$result" | sed 's/^/  /'
echo "$result" | grep -q "^PASS" || status=1

exit $status
