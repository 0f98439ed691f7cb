#!/usr/bin/env python3
"""Utilization of a placed database"""

import argparse
import os
import shutil
import sys

# The die is sized so that the routed block reaches 52%. The tree, hold
# buffers and timing repair add 15 to 20% of the cell area (2 to 3 points)
# between placement and routing, so one band of 3 points either side holds
# the placed and the routed database alike.
TARGET_PCT = 52.0
TOLERANCE_PCT = 3.0


def say(text):
    print(f"utilization: {text}", flush=True)


def finish(passed, text):
    say(text)
    print("PASS" if passed else "FAIL", flush=True)
    sys.exit(0 if passed else 1)


# Start again under OpenROAD's Python, which has odb
try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        finish(False, "no odb module and no openroad to provide it")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash"] + sys.argv)


def main():
    parser = argparse.ArgumentParser(description="Cell and macro area over core area")
    parser.add_argument("odb", help="placed or routed database")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        finish(False, f"no database {args.odb}")

    # Read the database
    say(f"reading {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        finish(False, "the database holds no block")
    dbu = block.getDbUnitsPerMicron()

    # Sum cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
            cells += 1
    if unplaced:
        finish(False, f"{unplaced} instances are not placed")
    if cells == 0 or macros == 0:
        finish(False, f"{cells} cells and {macros} macros found")

    # Compare with the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * (cell_area + macro_area) / core_area
    say(f"{cells} cells {cell_area / 1e6:.3f} mm2, {macros} macros {macro_area / 1e6:.3f} mm2, "
        f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um {core_area / 1e6:.3f} mm2")
    print(f"FIGURE utilization_pct {utilization:.2f}", flush=True)
    passed = abs(utilization - TARGET_PCT) <= TOLERANCE_PCT
    finish(passed, f"utilization {utilization:.2f}%, target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f}")


main()
