"""Draws a static IR drop map from the sign-off run's node voltages.

Usage: python3 flow/ir_map.py NET.voltage.csv SUPPLY_VOLTS OUT.png [--ground]
"""
import csv
import struct
import sys
import zlib

import numpy as np

BINS = 160      # across the longer side
BLOCK = 4       # pixels a bin


def read_nodes(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for index, name in enumerate(header):
            if any(name == wanted or name.startswith(wanted) for wanted in names):
                return index
        raise SystemExit(f"{path}: no column {names[0]} in {header}")

    x_col = column("x")
    y_col = column("y")
    v_col = column("voltage", "v")
    points = []
    for line, row in enumerate(rows[1:], start=2):
        try:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            raise SystemExit(f"{path}:{line}: cannot read {row}")
    if not points:
        raise SystemExit(f"{path}: no nodes")
    return np.array(points)


def colour(fraction):
    # blue, green, yellow, red
    stops = np.array([[0, 0, 160], [0, 170, 0], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    nodes = read_nodes(sys.argv[1])
    supply = float(sys.argv[2])
    ground = "--ground" in sys.argv[4:]
    drop = nodes[:, 2] if ground else supply - nodes[:, 2]
    x, y = nodes[:, 0], nodes[:, 1]
    span_x, span_y = x.max() - x.min(), y.max() - y.min()
    scale = BINS / max(span_x, span_y)
    width, height = int(span_x * scale) + 1, int(span_y * scale) + 1

    # Worst drop seen in each bin, white where no node lies.
    worst = np.full((height, width), -1.0)
    columns = ((x - x.min()) * scale).astype(int).clip(0, width - 1)
    rows = (height - 1 - (y - y.min()) * scale).astype(int).clip(0, height - 1)
    np.maximum.at(worst, (rows, columns), drop)
    image = colour(worst / drop.max())
    image[worst < 0] = 255
    image = image.repeat(BLOCK, axis=0).repeat(BLOCK, axis=1)
    write_png(sys.argv[3], image)
    peak = np.argmax(drop)
    print(f"peak drop {drop[peak] * 1000:.2f} mV ({100 * drop[peak] / supply:.2f}%) "
          f"at {x[peak]:.1f} {y[peak]:.1f} um")


if __name__ == "__main__":
    main()
