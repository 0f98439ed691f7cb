"""Routed wire against the pins' bounding box, net by net.

Run as: DETOUR_ODB=path/6_final.odb openroad -python -exit scripts/detours.py

With DETOUR_GUIDES naming a route guide file (route.guide of the global
route stage) and DETOUR_ODB that stage's database, each net's length is
taken from its global-route guides instead: the guides' lengths along
their layers' directions, less one gcell for each guide box. This reads
detours at global route, before detailed routing.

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


def guide_lengths(guide_path):
    """Length in um of each net's guides, one gcell less for each box."""
    lengths = {}
    gcell = None
    name = None
    boxes = []
    with open(guide_path) as guides:
        for line in guides:
            words = line.split()
            if not words or words == ["("]:
                continue
            if words == [")"]:
                lengths[name] = boxes
                name, boxes = None, []
            elif len(words) == 1:
                name = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(w) for w in words[:4])
                boxes.append((x1 - x0, y1 - y0))
            else:
                print(f"detours: unparsed guide line: {line.strip()}")
                sys.exit(1)
    sizes = [min(w, h) for boxes in lengths.values() for w, h in boxes]
    if not sizes:
        print(f"detours: no guide in {guide_path}")
        sys.exit(1)
    gcell = collections.Counter(sizes).most_common(1)[0][0]
    return {n: sum(max(w, h) - gcell for w, h in boxes) / 1000.0 for n, boxes in lengths.items()}


guides = None
if os.environ.get("DETOUR_GUIDES"):
    if not os.path.exists(os.environ["DETOUR_GUIDES"]):
        print("detours: DETOUR_GUIDES names no file")
        sys.exit(1)
    guides = guide_lengths(os.environ["DETOUR_GUIDES"])

rows = []
total = 0.0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if guides is not None:
        if net.getName() not in guides:
            continue
        length = guides[net.getName()]
    else:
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
print(f"detours: {path}" + (f", lengths from {os.environ['DETOUR_GUIDES']}" if guides is not None else ""))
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
