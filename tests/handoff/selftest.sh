#!/bin/bash
# Usage: tests/handoff/selftest.sh DIR [PARTITION_HANDOFF] [PARTITION_RESULTS]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
views=${2:-$root/build/handoff/attn_partition}
results=${3:-$root/build/flow/results/asap7/attn_partition/vt}
failures=0

expect() {
  local name=$1 status=$2 log=$3 result=$4
  shift 4
  local pattern
  if [ "$result" -ne "$status" ]; then
    echo "selftest: $name exit $result, expected $status"
    failures=$((failures + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -Eq -- "$pattern" "$log"; then
      echo "selftest: $name printed no line like '$pattern'"
      failures=$((failures + 1))
      return
    fi
  done
  echo "selftest: $name ended as expected"
}

for file in "$views"/attn_partition.{gds,lef,v} "$views"/attn_partition_{func,bist}.sdc \
            "$results/1_2_yosys.v" "$results/6_final.gds"; do
  [ -s "$file" ] || { echo "selftest: no $file"; echo "SELFTEST FAIL"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/bad"

# BAD HAND-OFF
# The typical SPEF is left out, capture gets the func SDC, the netlist is the one from before
# scan, and the abstract is narrower than the layout, has bist_active and bist_clear
# swapped and no obstruction on M2.
for view in "$views"/*; do
  ln -s "$view" "$out/bad/$(basename "$view")"
done
rm -f "$out/bad/attn_partition_typical.spef" "$out/bad/attn_partition_capture.sdc" \
      "$out/bad/attn_partition.v" "$out/bad/attn_partition.lef" "$out/bad/abstract.rpt"
cp "$views/attn_partition_func.sdc" "$out/bad/attn_partition_capture.sdc"
ln -s "$results/1_2_yosys.v" "$out/bad/attn_partition.v"
python3 - "$views/attn_partition.lef" "$out/bad/attn_partition.lef" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"SIZE (\S+) BY", "SIZE 150 BY", text, count=1)
text = re.sub(r"\b(PIN|END) bist_active\b", r"\1 swap_name", text)
text = re.sub(r"\b(PIN|END) bist_clear\b", r"\1 bist_active", text)
text = re.sub(r"\b(PIN|END) swap_name\b", r"\1 bist_clear", text)
obs = text.index("  OBS")
text = text[:obs] + re.sub(r"    LAYER M2 ;\n( +RECT [^\n]*\n)+", "", text[obs:], count=1)
open(sys.argv[2], "w").write(text)
PYTHON
bash "$root/flow/check_handoff.sh" attn_partition "$out/bad" "$results/6_final.gds" > "$out/bad.log" 2>&1
expect bad 1 "$out/bad.log" $? "^FAIL no view attn_partition_typical.spef" "^FAIL the capture and func SDC are equal" \
  "^FAIL .*has no scan flop" "^handoff FAIL attn_partition"
expect abstract 1 "$out/bad/abstract.rpt" 1 "^FAIL size" "^FAIL covered/M2" \
  "bist_active: M5 .* lies on bist_clear" "^abstract FAIL"

# MERGED TOP
# A top made the way the flow merges, kit cells first and then the partition, must pass.
# One whose partition cell is empty, or lacks one shape, must fail.
python3 - "$results/6_final.gds" "$out" "$FLOW_HOME/platforms/asap7/gds" <<'PYTHON'
import glob
import sys

import klayout.db as db

block, out, kit = sys.argv[1:]
layout = db.Layout()
for path in sorted(glob.glob(f"{kit}/asap7sc7p5t_28_*.gds")):
    layout.read(path)
layout.read(block)
top = layout.create_cell("attn_slice")
partition = layout.cell("attn_partition")
for column in range(4):
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(4.32 + 164.16 * column, 27.0))))
layout.write(f"{out}/merged.gds")

empty = db.Layout()
empty.dbu = layout.dbu
empty_top = empty.create_cell("attn_slice")
empty_top.insert(db.CellInstArray(empty.create_cell("attn_partition").cell_index(), db.Trans()))
empty.write(f"{out}/empty.gds")

shapes = partition.shapes(layout.find_layer(50, 0))
shapes.erase(next(iter(shapes.each())))
layout.write(f"{out}/changed.gds")
PYTHON
for case in merged empty changed; do
  python3 "$root/flow/check_merge.py" "$out/$case.gds" "$results/6_final.gds" > "$out/$case.log" 2>&1
  eval "result_$case=$?"
done
expect merged 0 "$out/merged.log" "$result_merged" "^merge PASS attn_partition"
expect empty 1 "$out/empty.log" "$result_empty" "^FAIL cell attn_partition .* is empty"
expect changed 1 "$out/changed.log" "$result_changed" "^FAIL cell attn_partition .* differs .*shapes on 50/0"

if [ $failures -ne 0 ]; then
  echo "SELFTEST FAIL ($failures)"
  exit 1
fi
echo "handoff-selftest PASS"
