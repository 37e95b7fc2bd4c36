#!/usr/bin/env python3
"""Pin map of a LEF abstract, by edge and layer, as doc/integration.rst lists it.

usage: python3 scripts/pin_table.py papayo_bwr.lef

Prints, for each edge, every bus (or single pin) with its layer, pin count and the
centre of its first and last bit (x on the north and south edges, y on the west
edge, in um from the die origin), and the supply pins by net and layer. Exits 1
when the file holds no MACRO, no SIZE, or a signal pin without a shape.
"""
import re
import sys
from collections import defaultdict


def main(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not re.search(r"^MACRO\s+\S+", text, re.M) or not size:
        print(f"pin_table: {path} holds no MACRO with a SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not pins:
        print(f"pin_table: {path} holds no PIN")
        return 1
    buses = defaultdict(list)
    supplies = defaultdict(list)
    for name, body in pins:
        use = re.search(r"USE\s+(\w+)", body)
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", body)
        rects = []
        for layer, block in shapes:
            for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block):
                rects.append((layer, *map(float, r)))
        if not rects:
            print(f"pin_table: pin {name} has no shape")
            return 1
        if use and use.group(1) in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in rects:
                supplies[(name, layer)].append((x0 + x1) / 2)
            continue
        layer, x0, y0, x1, y1 = rects[0]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if y1 >= height - 1e-3:
            edge, pos = "north", cx
        elif y0 <= 1e-3:
            edge, pos = "south", cx
        elif x0 <= 1e-3:
            edge, pos = "west", cy
        elif x1 >= width - 1e-3:
            edge, pos = "east", cy
        else:
            edge, pos = "inside", cx
        m = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (m.group(1), int(m.group(2))) if m else (name, None)
        buses[(edge, layer, base)].append((bit, pos))
    print(f"die {width} x {height} um")
    for edge in ("north", "south", "west", "east", "inside"):
        rows = [(k, v) for k, v in buses.items() if k[0] == edge]
        if not rows:
            continue
        count = sum(len(v) for _, v in rows)
        layers = sorted({k[1] for k, _ in rows})
        print(f"{edge} edge: {count} pins on {', '.join(layers)}")
        for (e, layer, base), bits in sorted(rows, key=lambda kv: min(p for _, p in kv[1])):
            bits.sort(key=lambda b: (b[0] is None, b[0]))
            if bits[0][0] is None:
                print(f"  {base:28s} {layer}  1  {bits[0][1]:.3f}")
            else:
                lo, hi = bits[0], bits[-1]
                print(f"  {base}[{hi[0]}:{lo[0]}]".ljust(30) + f" {layer}  {len(bits)}  bit {lo[0]} at {lo[1]:.3f}, bit {hi[0]} at {hi[1]:.3f}")
    for (net, layer), xs in sorted(supplies.items()):
        xs.sort()
        print(f"supply {net} on {layer}: {len(xs)} shapes, centres {xs[0]:.3f} to {xs[-1]:.3f}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
