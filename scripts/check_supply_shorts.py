# Shorts between the VDD and VSS shapes of a database
# usage: openroad -python -no_splash -exit scripts/check_supply_shorts.py ODB
# Special wires, their vias and the supply pins of every macro and cell are
# traced per layer. Any overlap or touch of a VDD shape with a VSS shape fails.

import sys
from collections import defaultdict

import odb

NETS = ("VDD", "VSS")
BIN = 2000


def via_rects(via, x, y):
    rects = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            rects.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return rects


def sbox_rects(sbox):
    if not sbox.isVia():
        return [(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
    via = sbox.getTechVia() or sbox.getBlockVia()
    if via is None:
        raise RuntimeError(f"via at {sbox.getViaXY()} has no definition")
    x, y = sbox.getViaXY()
    return via_rects(via, x, y)


def pin_rects(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_supply_shorts.py ODB")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        sys.exit(f"supply shorts: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()

    shapes = defaultdict(list)
    counts = defaultdict(int)
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"supply shorts: no net {name}")
        if net.getWire() is not None:
            sys.exit(f"supply shorts: {name} has routed signal wires, which this check does not trace")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for layer, *rect in sbox_rects(sbox):
                    shapes[layer].append((name, *rect))
                    counts[name, "wire"] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes[box.getTechLayer().getName()].append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts[name, "block pin"] += 1
        for iterm in net.getITerms():
            if not iterm.getInst().isPlaced():
                continue
            for layer, *rect in pin_rects(iterm):
                shapes[layer].append((name, *rect))
                counts[name, "instance pin"] += 1
        if not counts[name, "wire"]:
            sys.exit(f"supply shorts: {name} has no special wires")

    for name in NETS:
        print(f"supply shorts: {name} {counts[name, 'wire']} wire and via shapes, "
              f"{counts[name, 'block pin']} block pin shapes, {counts[name, 'instance pin']} instance pin shapes")

    dbu = block.getDbUnitsPerMicron()
    shorts = []
    for layer in sorted(shapes):
        bins = defaultdict(lambda: ([], []))
        for index, (name, x0, y0, x1, y1) in enumerate(shapes[layer]):
            side = NETS.index(name)
            for bx in range(x0 // BIN, x1 // BIN + 1):
                for by in range(y0 // BIN, y1 // BIN + 1):
                    bins[bx, by][side].append(index)
        found = set()
        for power, ground in bins.values():
            for i in power:
                _, ax0, ay0, ax1, ay1 = shapes[layer][i]
                for j in ground:
                    _, bx0, by0, bx1, by1 = shapes[layer][j]
                    if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                        found.add((i, j))
        print(f"supply shorts: {layer} {len(shapes[layer])} shapes, {len(found)} VDD to VSS contacts")
        for i, j in sorted(found):
            shorts.append((layer, shapes[layer][i][1:], shapes[layer][j][1:]))

    for layer, power, ground in shorts[:20]:
        print("short {} VDD ({:.3f} {:.3f} {:.3f} {:.3f}) VSS ({:.3f} {:.3f} {:.3f} {:.3f})".format(
            layer, *[value / dbu for value in power + ground]))
    if shorts:
        print(f"supply shorts: FAIL, {len(shorts)} VDD to VSS contacts")
        sys.exit(1)
    print("supply shorts: PASS, no VDD shape touches a VSS shape")


main()
