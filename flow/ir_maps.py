import argparse
import csv
import os
import re
import sys

import numpy as np

from ir_map import BINS, BLOCK, colour, write_png

LIMIT_PCT = 3.0      # static drop per rail at 1.25 times the power virus
POWER_SCALE = 1.25
RAILS = (("VDD", False), ("VSS", True))
PARTITION = "attn_partition"


class InputError(Exception):
    pass


# SIGN-OFF IR OUTPUT
def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing input {path}")
    return path


def read_rail(out_dir, net, ground):
    voltages = need(f"{out_dir}/ir/{net}.voltage.csv")
    script = open(need(f"{out_dir}/ir/{net}.tcl")).read()
    log = open(need(f"{out_dir}/ir/{net}.log")).read()
    match = re.search(r'set ::so::volts "([0-9.eE+-]+)"', script)
    if not match:
        raise InputError(f"{out_dir}/ir/{net}.tcl gives no supply voltage")
    supply = float(match.group(1))
    match = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log)
    if not match or "SCRIPT FINISHED" not in log:
        raise InputError(f"{out_dir}/ir/{net}.log is not a finished IR run")
    power = float(match.group(1))

    names, points = [], []
    with open(voltages, newline="") as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows)]
        try:
            columns = [header.index(name) for name in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            raise InputError(f"{voltages}: unexpected columns {header}")
        for line, row in enumerate(rows, start=2):
            try:
                names.append(row[columns[0]].replace("\\", ""))
                points.append([float(row[column]) for column in columns[1:]])
            except (ValueError, IndexError):
                raise InputError(f"{voltages}:{line}: cannot read {row}")
    if not points:
        raise InputError(f"{voltages}: no nodes")
    nodes = np.array(points)
    drop = nodes[:, 2] if ground else supply - nodes[:, 2]
    return {"x": nodes[:, 0], "y": nodes[:, 1], "drop": drop, "names": np.array(names, dtype=object),
            "supply": supply, "power": power}


# MACROS
# Placed macros from the run's own DEF, with their size from the kit's LEF or, for the
# partition, from the partition run's die.
def lef_size(master):
    path = need(f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lef/{master}.lef")
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(path).read())
    if not match:
        raise InputError(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_layout(def_path, partition_size=None):
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\w*|fakeregfile\w*|" + PARTITION +
                           r")\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units, die, macros, sizes = None, None, [], {}
    with open(need(def_path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master == PARTITION:
                    if partition_size is None:
                        raise InputError(f"{def_path} holds {PARTITION}, whose size needs the partition's run")
                    size = partition_size
                else:
                    size = sizes.setdefault(master, lef_size(master))
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height,
                               orient))
    if units is None or die is None:
        raise InputError(f"{def_path} has no units or die area")
    return (die[0] / units, die[1] / units), macros


def nearest_macro(macros, x, y):
    best = None
    for name, _, x0, y0, width, height, _ in macros:
        dx = max(x0 - x, 0.0, x - (x0 + width))
        dy = max(y0 - y, 0.0, y - (y0 + height))
        distance = float(np.hypot(dx, dy))
        if best is None or distance < best[1]:
            best = (name, distance)
    return best or ("none", float("nan"))


# FLAT
# A partition cell sees the top's drop at that partition's pins plus the partition's own
# drop (flow/flat_ir.py), so each partition is drawn with its run's map lifted by the worst
# top node over it. The top's nodes over a partition are its pins and are left out.
def place(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "S":
        return width - x, height - y
    raise InputError(f"partition orientation {orient} is not handled")


def flat_rail(top, part, macros, partition_size):
    keep = np.ones(len(top["x"]), dtype=bool)
    xs, ys, drops, names = [], [], [], []
    for name, master, x0, y0, width, height, orient in macros:
        if master != PARTITION:
            continue
        inside = ((top["x"] >= x0) & (top["x"] <= x0 + width) & (top["y"] >= y0) & (top["y"] <= y0 + height))
        if not inside.any():
            raise InputError(f"no top node over {name}")
        lift = top["drop"][inside].max()
        keep &= ~inside
        local_x, local_y = place(orient, part["x"], part["y"], *partition_size)
        xs.append(local_x + x0)
        ys.append(local_y + y0)
        drops.append(part["drop"] + lift)
        names.append(np.array([f"{name}/{node}" for node in part["names"]], dtype=object))
    if not xs:
        raise InputError(f"the top holds no {PARTITION}")
    return {"x": np.concatenate([top["x"][keep]] + xs), "y": np.concatenate([top["y"][keep]] + ys),
            "drop": np.concatenate([top["drop"][keep]] + drops),
            "names": np.concatenate([top["names"][keep]] + names), "supply": top["supply"],
            "power": top["power"]}


def flat_macros(macros, partition_macros, partition_size):
    found = []
    for name, master, x0, y0, width, height, orient in macros:
        if master != PARTITION:
            found.append((name, master, x0, y0, width, height, orient))
            continue
        for inner, inner_master, x, y, inner_width, inner_height, inner_orient in partition_macros:
            corner_x, corner_y = place(orient, x, y, *partition_size)
            other_x, other_y = place(orient, x + inner_width, y + inner_height, *partition_size)
            found.append((f"{name}/{inner}", inner_master, x0 + min(corner_x, other_x), y0 + min(corner_y, other_y),
                          inner_width, inner_height, inner_orient))
    return found


# MAP
def draw(rail, path):
    x, y, drop = rail["x"], rail["y"], rail["drop"]
    span_x, span_y = x.max() - x.min(), y.max() - y.min()
    scale = BINS / max(span_x, span_y)
    width, height = int(span_x * scale) + 1, int(span_y * scale) + 1
    worst = np.full((height, width), -1.0)
    columns = ((x - x.min()) * scale).astype(int).clip(0, width - 1)
    rows = (height - 1 - (y - y.min()) * scale).astype(int).clip(0, height - 1)
    np.maximum.at(worst, (rows, columns), drop)
    image = colour(worst / drop.max())
    image[worst < 0] = 255
    write_png(path, image.repeat(BLOCK, axis=0).repeat(BLOCK, axis=1))


def peak(level, net, rail, macros):
    index = int(np.argmax(rail["drop"]))
    drop = float(rail["drop"][index])
    percent = 100 * drop / rail["supply"]
    share = 100 * POWER_SCALE * percent / LIMIT_PCT
    macro, distance = nearest_macro(macros, rail["x"][index], rail["y"][index])
    return (f"{level:<10} {net:<4} {1000 * drop:8.2f} {percent:7.3f} {share:7.1f} "
            f"{rail['x'][index]:8.2f} {rail['y'][index]:8.2f}  {rail['names'][index]}  "
            f"{macro} ({distance:.1f} um)")


def main():
    parser = argparse.ArgumentParser(description="IR drop maps and peaks of each level and of the flat slice")
    parser.add_argument("--partition", required=True, help="the partition's sign-off output")
    parser.add_argument("--slice", required=True, help="the top's sign-off output")
    parser.add_argument("--levels", default="partition slice flat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    levels = args.levels.split()
    if not levels or set(levels) - {"partition", "slice", "flat"}:
        parser.error(f"levels are partition, slice and flat, not {args.levels}")

    # Old results go first, so that a failed run leaves none behind.
    names = {"partition": "attn_partition", "slice": "attn_slice", "flat": "flat"}
    stale = [f"{args.out}/ir_peaks.txt"] + [f"{args.out}/{name}_ir_{net.lower()}.png"
                                            for name in names.values() for net, _ in RAILS]
    for path in stale:
        if os.path.exists(path):
            os.remove(path)

    try:
        partition_die, partition_macros = read_layout(f"{args.partition}/layout/final.def")
        if "slice" in levels or "flat" in levels:
            _, slice_macros = read_layout(f"{args.slice}/layout/final.def", partition_die)
        lines = []
        for net, ground in RAILS:
            part = read_rail(args.partition, net, ground)
            if "partition" in levels:
                lines.append(("partition", net, part, partition_macros))
            if "slice" in levels or "flat" in levels:
                top = read_rail(args.slice, net, ground)
                if abs(top["supply"] - part["supply"]) > 1e-9:
                    raise InputError(f"{net}: the levels' runs use {part['supply']} V and {top['supply']} V")
            if "slice" in levels:
                lines.append(("slice", net, top, slice_macros))
            if "flat" in levels:
                lines.append(("flat", net, flat_rail(top, part, slice_macros, partition_die),
                              flat_macros(slice_macros, partition_macros, partition_die)))
    except (InputError, OSError) as error:
        print(f"error: {error}")
        print("IR MAPS FAIL")
        return 1

    os.makedirs(args.out, exist_ok=True)
    supply = lines[0][2]["supply"]
    report = [f"Static IR drop at the power virus, {supply:.2f} V, against {LIMIT_PCT:.0f}% of the supply at "
              f"{POWER_SCALE} times its power.",
              f"partition run {os.path.realpath(args.partition)}"]
    if "slice" in levels or "flat" in levels:
        report.append(f"top run {os.path.realpath(args.slice)}")
    report += ["", "level      rail  drop_mV  supply%  share%     x_um     y_um  node  nearest macro"]
    pictures = []
    for level, net, rail, macros in lines:
        picture = f"{args.out}/{names[level]}_ir_{net.lower()}.png"
        draw(rail, picture)
        pictures.append(picture)
        report.append(peak(level, net, rail, macros))
    report += ["",
               "share% is the drop times 1.25 over the 3% limit. Each map bins the nodes in squares of "
               f"1/{BINS} of its longer side and shows the worst drop in each, blue (none) to red (the "
               "map's own peak), white where no node lies."]
    report += [f"picture {picture}" for picture in pictures]
    text = "\n".join(report) + "\n"
    with open(f"{args.out}/ir_peaks.txt", "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
