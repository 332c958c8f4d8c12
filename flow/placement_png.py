#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 127, 96, 4
BACKGROUND = (255, 255, 255)
COLOURS = {"core": (230, 140, 40), "shell": (40, 90, 200), "capture": (220, 20, 20), "pad": (120, 120, 120)}


def kind(name):
    if ".tdc[" in name and ".cell" in name:
        return "capture"
    if name.endswith("$tr_io"):
        return "pad"
    if name.startswith("shell.") or name.startswith("$gbuf$shell."):
        return "shell"
    return "core"


def write_png(path, pixels):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 2:
        print("usage: placement_png.py PLACEMENT_JSON PNG")
        return 2
    with open(argv[0]) as handle:
        placement = json.load(handle)
    counts = {}
    for name, bel in placement["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tile = (int(match[1]), int(match[2]))
            counts.setdefault(tile, {}).setdefault(kind(name), 0)
            counts[tile][kind(name)] += 1
    if not counts:
        print(f"FAIL {argv[0]}: no placed cells")
        return 1

    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), kinds in counts.items():
        # capture cells win, then the shell, so the locked areas stay visible
        top = next(k for k in ("capture", "shell", "pad", "core") if k in kinds)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = COLOURS[top]
    write_png(argv[1], pixels)
    print(f"{argv[1]} written, {len(counts)} tiles used")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
