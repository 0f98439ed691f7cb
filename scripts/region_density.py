"""Cell area and density of a logic region, whole and by tile.

Run as: DENSITY_ODB=path/4_cts.odb openroad -python -exit scripts/region_density.py

DENSITY_REGION names the region (west unless set); its box is the block
property region:NAME that flow/release_regions.tcl keeps, or, before that
step, the region itself. Prints the cell
area of the cells whose origin lies in the region, its density, and the
density of each 200 um tile of the core, top row first. Macros are left out.
This is an analysis, not a check: it passes nothing.
"""

import os
import sys

import odb
from openroad import Design, Tech

path = os.environ.get("DENSITY_ODB")
if not path or not os.path.exists(path):
    print("density: DENSITY_ODB is not set or names no file")
    sys.exit(1)
name = os.environ.get("DENSITY_REGION") or "west"
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
prop = odb.dbStringProperty.find(block, "region:" + name)
region = block.findRegion(name)
if prop is not None:
    x0, y0, x1, y1 = (int(v) for v in prop.getValue().split())
elif region is not None and region.getBoundaries():
    bound = region.getBoundaries()[0]
    x0, y0, x1, y1 = bound.xMin(), bound.yMin(), bound.xMax(), bound.yMax()
else:
    print(f"density: {path} has no region {name}, as a region or a region:{name} property")
    sys.exit(1)
tile = 200 * dbu
tiles = {}
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell = master.getWidth() * master.getHeight()
    x, y = inst.getLocation()
    key = (x // tile, y // tile)
    tiles[key] = tiles.get(key, 0) + cell
    if x0 <= x < x1 and y0 <= y < y1:
        area += cell
box = (x1 - x0) * (y1 - y0)
print(f"density: {path}")
print(f"density: region {name} {x0 / dbu:.1f} {y0 / dbu:.1f} {x1 / dbu:.1f} {y1 / dbu:.1f} um: "
      f"{area / dbu / dbu / 1e6:.3f} mm2 of cells, {100.0 * area / box:.1f}%")
core = block.getCoreArea()
columns = range(core.xMin() // tile, core.xMax() // tile + 1)
for row in range(core.yMax() // tile, core.yMin() // tile - 1, -1):
    print(f"density: y {row * 200:5d} " + " ".join(f"{100.0 * tiles.get((col, row), 0) / tile / tile:3.0f}"
                                             for col in columns))
