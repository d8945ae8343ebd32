"""Shrinks a flow report picture for the run records.

Usage: python3 flow/shrink_png.py IN.png OUT.png FACTOR
"""
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    position, idat = 8, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8).reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(np.int32)
        above = image[row - 1] if row else np.zeros(stride, dtype=np.int32)
        if kind == 0:
            image[row] = line
        elif kind == 2:
            image[row] = (line + above) & 255
        else:
            out = image[row]
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                upper_left = above[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) >> 1
                else:
                    estimate = left + above[index] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - upper_left))
                    predictor = (left, above[index], upper_left)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    image = read_png(sys.argv[1]).astype(np.float32)
    factor = int(sys.argv[3])
    height, width = image.shape[0] // factor * factor, image.shape[1] // factor * factor
    small = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
    # Fewer levels per channel keep the file small.
    write_png(sys.argv[2], (np.round(small / 32) * 32).clip(0, 255).astype(np.uint8))


if __name__ == "__main__":
    main()
