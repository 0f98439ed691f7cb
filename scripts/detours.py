"""Routed wire against the pins' bounding box, net by net.

Run as: DETOUR_ODB=path/6_final.odb openroad -python -exit scripts/detours.py

Prints the total routed length, the count of nets routed longer than twice
their half-perimeter and by more than 500, 1,000 and 2,000 um, the 25 nets
with the most extra wire, and where the nets with over 1,000 um extra lie,
by 400 um tile. This is an analysis, not a check: it passes nothing.
"""

import collections
import os
import sys

from openroad import Design, Tech

path = os.environ.get("DETOUR_ODB")
if not path or not os.path.exists(path):
    print("detours: DETOUR_ODB is not set or names no file")
    sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()

rows = []
total = 0.0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = wire.getLength() / 1000.0
    total += length
    xs, ys = [], []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if ok:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
    if len(xs) < 2:
        continue
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
    rows.append((length - hpwl, length, hpwl, net.getName(), len(xs),
                 (min(xs) + max(xs)) / 2000.0, (min(ys) + max(ys)) / 2000.0))
if not rows:
    print("detours: no routed net in " + path)
    sys.exit(1)
rows.sort(reverse=True)
print(f"detours: {path}")
print(f"detours: {total:.0f} um routed on {len(rows)} nets")
for threshold in (500, 1000, 2000):
    chosen = [r for r in rows if r[0] > threshold and r[1] > 2 * r[2]]
    print(f"detours: {len(chosen)} nets over twice their half-perimeter and {threshold} um longer, "
          f"{sum(r[0] for r in chosen):.0f} um extra")
for extra, length, hpwl, name, pins, x, y in rows[:25]:
    print(f"detours: {name:55s} routed {length:7.0f} half-perimeter {hpwl:6.0f} pins {pins:3d} at {x:5.0f} {y:5.0f}")
tiles = collections.Counter()
for extra, length, hpwl, name, pins, x, y in rows:
    if extra > 1000 and length > 2 * hpwl:
        tiles[(int(x // 400) * 400, int(y // 400) * 400)] += 1
print("detours: nets over 1,000 um longer by 400 um tile (x, y, count): " +
      ", ".join(f"{x} {y} {n}" for (x, y), n in tiles.most_common(15)))
