# Bad input for scripts/check_supply_shorts.py: a copy of a database with one
# 1 um VSS box drawn over the middle of the first VDD M7 strap
# usage: openroad -python -no_splash -exit tests/cases/supply_short_overlap.py ODB COPY

import sys

import odb

source, copy = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
m7 = tech.findLayer("M7")

strap = None
for swire in block.findNet("VDD").getSWires():
    for sbox in swire.getWires():
        if not sbox.isVia() and sbox.getTechLayer().getName() == "M7":
            strap = sbox
            break
    if strap:
        break
if strap is None:
    sys.exit("no VDD M7 strap in " + source)

x = (strap.xMin() + strap.xMax()) // 2
y = (strap.yMin() + strap.yMax()) // 2
half = block.getDbUnitsPerMicron() // 2
wire = block.findNet("VSS").getSWires()[0]
odb.dbSBox_create(wire, m7, x - half, y - half, x + half, y + half, "STRIPE")
odb.write_db(db, copy)
print(f"VSS box on M7 at ({x / (2 * half):.3f}, {y / (2 * half):.3f}) written to {copy}")
