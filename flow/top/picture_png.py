#!/usr/bin/env python3
"""Write a PPM screenshot as an indexed PNG, colours cut to three or two bits a channel."""
import struct
import sys
import zlib

import numpy as np


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    pos = 0
    while len(fields) < 4:
        while data[pos:pos + 1].isspace():
            pos += 1
        end = pos
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[pos:end])
        pos = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    return np.frombuffer(data[pos + 1:pos + 1 + width * height * 3], np.uint8).reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def cut_colours(pixels):
    # three bits a channel, or two where a routed layout blends more colours
    for bits in (3, 2):
        levels = pixels >> (8 - bits)
        mask = (1 << bits) - 1
        codes = (levels[..., 0].astype(np.uint16) << (2 * bits)) | (levels[..., 1].astype(np.uint16) << bits) | levels[..., 2]
        used, index = np.unique(codes, return_inverse=True)
        if len(used) <= 256:
            scale = 255 // mask
            palette = np.stack([(used >> (2 * bits)) & mask, (used >> bits) & mask, used & mask], axis=1) * scale
            return palette, index
    raise SystemExit("more than 256 colours after the cut")


def write_indexed_png(path, pixels):
    height, width, _ = pixels.shape
    palette, index = cut_colours(pixels)
    rows = index.reshape(height, width).astype(np.uint8)
    raw = np.hstack([np.zeros((height, 1), np.uint8), rows]).tobytes()
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    write_indexed_png(sys.argv[2], read_ppm(sys.argv[1]))
