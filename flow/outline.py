#!/usr/bin/env python3
"""Die and core outline: the outline fixed at RTL freeze, with the expected
utilization that the synthesized area gives inside it."""

import argparse
import math
import os
import re
import sys

ASPECT = 1.5
UTILIZATION = 0.52
# Clock tree, hold and setup repair, and the scan enable buffers. Run full 3
# grew 44% from the synthesized cells with scan to the tree-repaired
# placement, with chains that ran the full height of the die at every link;
# 35% is allowed with the chains in placement order.
REPAIR_ALLOWANCE = 0.35
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 31 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT
# The outline that the frozen RTL's synthesis gave at 52% (doc/specification.rst,
# RTL freeze): die 3,851.04 x 2,577.96 um. Later RTL keeps it, since the die
# area is a goal of the specification; the expected utilization is reported.
FROZEN_CORE = (7961 * SITE_WIDTH, 674 * ROW_HEIGHT)
SCAN_FLOP = "sg13g2_sdfrbpq_1"
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
STDCELL_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def read_cell_counts(path):
    """Cell counts of the whole design, from the last table of the Yosys report."""
    with open(path) as report:
        text = report.read()
    # A hierarchical report ends with the whole design's table
    tail = text[max(text.rfind("design hierarchy"), 0):]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", tail, re.MULTILINE):
        counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit(f"outline: no cell counts in {path}")
    return counts


def read_liberty_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if cell:
                name = cell.group(1)
            area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if area and name and name not in areas:
                areas[name] = float(area.group(1))
    return areas


def read_lef_area(name):
    with open(os.path.join(SRAM_DIR, "lef", name + ".lef")) as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(size.group(1)) * float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--output", required=True, help="make fragment to write")
    args = parser.parse_args()

    counts = read_cell_counts(args.report)
    areas = read_liberty_areas(STDCELL_LIB)

    # Sum cell and macro areas, leaving out the buffers that the flow removes
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    flop_area = 0.0
    for name, count in counts.items():
        if name.startswith("RM_IHPSG13"):
            macro_area += count * read_lef_area(name)
        elif re.match(r"sg13g2_buf_\d+$", name):
            continue
        else:
            if name not in areas:
                sys.exit(f"outline: {name} has no area in {STDCELL_LIB}")
            cell_area += count * areas[name]
            if re.match(r"sg13g2_s?df", name):
                flops += count
                flop_area += count * areas[name]
    print(f"outline: {sum(counts.values())} cells, {flops} flops, "
          f"{cell_area:.0f} um2 of cells without buffers, {macro_area:.0f} um2 of macros")

    # Add the scan flops and the repair allowance
    scan_area = flops * areas[SCAN_FLOP] - flop_area
    placed_area = (cell_area + scan_area) * (1 + REPAIR_ALLOWANCE)
    print(f"outline: scan adds {scan_area:.0f} um2, expected cell area after repair {placed_area:.0f} um2")

    # The core that the target utilization gives at 3:2, on the row and site
    # grid, for comparison, and the frozen core that the outline keeps
    core_area = (placed_area + macro_area) / UTILIZATION
    sized_width = round(math.sqrt(core_area * ASPECT) / SITE_WIDTH) * SITE_WIDTH
    sized_height = round(math.sqrt(core_area * ASPECT) / ASPECT / ROW_HEIGHT) * ROW_HEIGHT
    print(f"outline: {UTILIZATION * 100:.0f}% would give a core of {sized_width:.2f} x {sized_height:.2f} um")
    width, height = FROZEN_CORE
    utilization = (placed_area + macro_area) / (width * height)
    print(f"outline: frozen core {width:.2f} x {height:.2f} um, {utilization * 100:.1f}% expected utilization")

    die = (0, 0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    with open(args.output, "w") as fragment:
        fragment.write("# Written by flow/outline.py\n")
        fragment.write("export DIE_AREA = " + " ".join(f"{value:.2f}" for value in die) + "\n")
        fragment.write("export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core) + "\n")
    print(f"outline: wrote {args.output}")


if __name__ == "__main__":
    main()
