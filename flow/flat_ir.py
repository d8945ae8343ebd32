"""Flat static IR drop of the slice from the two levels' sign-off runs.

Usage: python3 flow/flat_ir.py PARTITION_OUT SLICE_OUT SLICE_ODB_DEF SUPPLY_VOLTS LIMIT_PCT

The top's run feeds the grid at the bumps with every partition drawing its own run's
power, and the partition's run feeds the partition at its M6 pins. A cell inside a
partition sees the top's drop at the straps above that partition plus the partition's
own drop, so the flat drop of each rail is bounded by the worst top node over each
partition plus the partition's worst node.
"""
import csv
import re
import sys

import numpy as np


def read_nodes(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for index, name in enumerate(header):
            if any(name == wanted or name.startswith(wanted) for wanted in names):
                return index
        raise SystemExit(f"{path}: no column {names[0]} in {header}")

    x_col, y_col, v_col = column("x"), column("y"), column("voltage", "v")
    points = []
    for line, row in enumerate(rows[1:], start=2):
        try:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            raise SystemExit(f"{path}:{line}: cannot read {row}")
    if not points:
        raise SystemExit(f"{path}: no nodes")
    return np.array(points)


def partition_boxes(def_path):
    # Placed partition instances and the block's size from the top's DEF.
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"-\s+(\S*u_partition)\s+attn_partition\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        boxes.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    if len(boxes) != 4:
        raise SystemExit(f"{def_path}: {len(boxes)} partition instances, expected 4")
    return boxes


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    partition_out, slice_out, def_path = sys.argv[1:4]
    supply, limit = float(sys.argv[4]), float(sys.argv[5])
    boxes = partition_boxes(def_path)
    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        part = read_nodes(f"{partition_out}/ir/{net}.voltage.csv")
        top = read_nodes(f"{slice_out}/ir/{net}.voltage.csv")
        part_drop = part[:, 2] if ground else supply - part[:, 2]
        top_drop = top[:, 2] if ground else supply - top[:, 2]
        size = max(part[:, 0].max(), part[:, 1].max())
        worst = None
        for name, x0, y0 in boxes:
            inside = ((top[:, 0] >= x0) & (top[:, 0] <= x0 + size) &
                      (top[:, 1] >= y0) & (top[:, 1] <= y0 + size))
            if not inside.any():
                raise SystemExit(f"{slice_out}: no {net} node over {name}")
            at_top = top_drop[inside].max()
            total = at_top + part_drop.max()
            if worst is None or total > worst[0]:
                peak = np.argmax(part_drop)
                worst = (total, name, at_top, part[peak, 0] + x0, part[peak, 1] + y0)
        top_only = top_drop.max()
        total, name, at_top, x, y = worst
        flat = max(total, top_only)
        verdict = "PASS" if 100 * flat / supply <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net}: flat {1000 * flat:.2f} mV ({100 * flat / supply:.2f}%, limit {limit}%) {verdict}; "
              f"worst in {name}: top {1000 * at_top:.2f} mV over it, partition {1000 * part_drop.max():.2f} mV "
              f"at {x:.1f} {y:.1f} um; top alone {1000 * top_only:.2f} mV")
    print("FLAT IR FAIL" if failed else "FLAT IR PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
