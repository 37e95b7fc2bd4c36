#!/usr/bin/env python3
"""Placement picture by unit from the list of scripts/unit_cells.tcl.

usage: unit_picture.py CELLS_TSV PNG [WIDTH]
"""
import struct
import sys
import zlib

COLOURS = {
    "u_window": (70, 130, 200),
    "u_selector": (230, 60, 60),
    "u_accounting": (60, 170, 90),
    "u_ingress": (240, 160, 30),
    "u_reg_ctrl": (150, 80, 190),
    "u_egress": (20, 190, 200),
    "u_ahb_slave": (200, 80, 160),
    "u_part_state": (240, 160, 30),
}
UNKNOWN = (205, 205, 205)
MACRO = (90, 90, 90)
PIN = (0, 0, 0)
TRUNK = (220, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    records = []
    die = None
    with open(sys.argv[1]) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            kind, x0, y0, x1, y1, name = line.rstrip("\n").split("\t")
            box = (int(x0), int(y0), int(x1), int(y1))
            if kind == "die":
                die = box
            else:
                records.append((kind, box, name))
    if die is None:
        sys.exit("unit_picture: no die line in " + sys.argv[1])
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) * scale) - grow)
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale) - 1) + grow)
        y0 = max(0, int((die[3] - box[3]) * scale) - grow)
        y1 = min(height - 1, max(y0, int((die[3] - box[1]) * scale) - 1) + grow)
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    # cells first, macros over them, then pins and the trunk on top
    for kind, box, name in records:
        if kind == "cell" and name != "trunk":
            fill(box, COLOURS.get(name, UNKNOWN))
    for kind, box, name in records:
        if kind == "macro":
            fill(box, MACRO)
    for kind, box, name in records:
        if kind == "pin":
            fill(box, PIN, grow=1)
    trunk = sorted(box for kind, box, name in records if name == "trunk")
    for box in trunk:
        fill(box, TRUNK, grow=3)
    for first, second in zip(trunk, trunk[1:]):
        ax, ay = (first[0] + first[2]) // 2, (first[1] + first[3]) // 2
        bx, by = (second[0] + second[2]) // 2, (second[1] + second[3]) // 2
        fill((min(ax, bx), ay - 200, max(ax, bx), ay + 200), TRUNK)
        fill((bx - 200, min(ay, by), bx + 200, max(ay, by)), TRUNK)
    write_png(sys.argv[2], width, height, pixels)
    print("unit_picture: %s, %d x %d, %d records" % (sys.argv[2], width, height, len(records)))


if __name__ == "__main__":
    main()
