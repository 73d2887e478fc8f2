#!/usr/bin/env python3
# ==============================================================
# detours.py  nets whose wiring is far longer than their pins' span
# ==============================================================
# Run in openroad -python: detours.py DATABASE OUTPUT [RATIO] [LENGTH_UM]

import sys

import odb

database, output = sys.argv[1], sys.argv[2]
ratio = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
least = float(sys.argv[4]) if len(sys.argv) > 4 else 200.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

found = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        placed, x, y = iterm.getAvgXY()
        if placed:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xMin())
        ys.append(box.yMin())
    if len(xs) < 2:
        continue
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = net.getWire().getLength() / dbu
    if length > ratio * span and length > least:
        found.append((length, span, net.getName()))

with open(output, "w") as handle:
    for length, span, name in sorted(found, reverse=True):
        handle.write(f"{name}\n")
print(f"detours.py: {len(found)} nets over {ratio} times their span and {least} um in {database}")
for length, span, name in sorted(found, reverse=True)[:10]:
    print(f"  {name} {length:.1f} um of wire for {span:.1f} um")
