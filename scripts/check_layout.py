#!/usr/bin/env python3
"""Floorplan and scan check of a placed database"""

import argparse
import os
import re
import shutil
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 200.0
CENTRE_TOLERANCE = 0.05
CHAINS = 8
ROUTING_LAYER = "Metal5"
BUFFER_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
DESCRIPTOR_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
COLUMN_ORIENTATIONS = ["R0", "MX", "R0", "MX"]

PORT_SIDES = [
    (r"clk_spi|rst_spi_n|spi_.*", "west"),
    (r"map_.*", "east"),
    (r"stat_.*|rpl_.*", "south"),
    (r"clk_core|rst_core_n", "south centre"),
    (r"test_mode|scan_.*", "north west of the keep-out"),
]


def rerun_in_openroad():
    """Start again under OpenROAD's Python, which has odb."""
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_layout: no odb module and no openroad to provide it")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash"] + sys.argv)


try:
    import odb
except ImportError:
    rerun_in_openroad()


class Checker:
    def __init__(self):
        self.misses = []

    def step(self, text):
        print(f"check_layout: {text}", flush=True)

    def miss(self, text):
        self.misses.append(text)
        print(f"  MISS {text}", flush=True)

    def passed(self, text):
        print(f"  ok   {text}", flush=True)


def read_setting(path, name):
    """Last assignment of a make variable, as written."""
    value = None
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*(?::=|\?=|\+=|=)\s*(.*?)\s*(?:#.*)?$")
    with open(path) as settings:
        for line in settings:
            match = pattern.match(line)
            if match:
                value = match.group(1)
    return value


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def read_allowance():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "outline.py")
    with open(path) as outline:
        match = re.search(r"^REPAIR_ALLOWANCE = ([\d.]+)", outline.read(), re.MULTILINE)
    if not match:
        sys.exit(f"check_layout: no REPAIR_ALLOWANCE in {path}")
    return float(match.group(1))


def check_utilization(check, block, dbu):
    check.step("utilization")
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # Judge the placed cells against the room that the outline leaves
    # The 52% counts the cells after the tree and repair, so the placed
    # cells should fill the core's share less the outline's growth allowance.
    allowance = read_allowance()
    target = 100.0 * (macro_area + (UTILIZATION_PCT / 100.0 * core_area - macro_area) / (1.0 + allowance)) / core_area
    text = (f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
            f"core {core_area / 1e6:.3f} mm2), target {target:.1f} +/- {UTILIZATION_TOLERANCE:.0f}, "
            f"which grows to {UTILIZATION_PCT:.0f}% with the outline's {allowance:.0%} allowance")
    if abs(utilization - target) <= UTILIZATION_TOLERANCE:
        check.passed(text)
    else:
        check.miss(text)


def check_outline(check, die):
    check.step("die outline")
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    text = f"die {width:.2f} x {height:.2f} um, ratio {ratio:.4f}, target {ASPECT} within {ASPECT_TOLERANCE:.0%}"
    if abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE:
        check.passed(text)
    else:
        check.miss(text)


def check_keepout(check, block, tech, dbu, keepout):
    check.step(f"keep-out at ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")

    # Find cells inside it
    intruders = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_um(inst.getBBox(), dbu), keepout):
            intruders.append(inst.getName())
    if intruders:
        check.miss(f"{len(intruders)} placed instances overlap the keep-out, for example {intruders[0]}")
    else:
        check.passed("no placed instance overlaps the keep-out")

    # Find its placement blockage
    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(box_um(b.getBBox(), dbu), keepout)]
    if hard:
        check.passed("a hard placement blockage covers the keep-out")
    else:
        check.miss("no hard placement blockage covers the keep-out")

    # Find its routing blockage on every routing layer
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if covers(box_um(box, dbu), keepout):
            blocked.add(box.getTechLayer().getName())
    routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    open_layers = [name for name in routing_layers if name not in blocked]
    if open_layers:
        check.miss(f"no routing blockage covers the keep-out on {', '.join(open_layers)}")
    else:
        check.passed(f"routing blockages cover the keep-out on all {len(routing_layers)} routing layers")


def supply_stripes(block, dbu, net_name):
    """TopMetal1 stripes of one supply net, as boxes in um."""
    net = block.findNet(net_name)
    if net is None:
        return None
    stripes = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                stripes.append(box_um(wire, dbu))
    return stripes


def check_row_supplies(check, block, dbu):
    """Every row segment crosses a VDD and a VSS stripe within its length."""
    check.step("supply stripes over every row")
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    if not rows:
        check.miss("the database has no rows")
        return
    for net_name in ("VDD", "VSS"):
        stripes = supply_stripes(block, dbu, net_name)
        if not stripes:
            check.miss(f"no TopMetal1 stripe on {net_name}")
            continue
        unfed = [row for row in rows
                 if not any(row[0] <= stripe[0] and stripe[2] <= row[2]
                            and stripe[1] <= row[1] and row[3] <= stripe[3]
                            for stripe in stripes)]
        if unfed:
            first = unfed[0]
            check.miss(f"{len(unfed)} of {len(rows)} row segments cross no whole {net_name} stripe, "
                       f"the first from ({first[0]:.2f}, {first[1]:.2f}) to ({first[2]:.2f}, {first[3]:.2f})")
        else:
            check.passed(f"each of {len(rows)} row segments crosses a whole {net_name} stripe")


def port_side(box, die):
    sides = []
    if box[0] <= die[0]:
        sides.append("west")
    if box[2] >= die[2]:
        sides.append("east")
    if box[1] <= die[1]:
        sides.append("south")
    if box[3] >= die[3]:
        sides.append("north")
    return sides


def check_ports(check, block, dbu, die, keepout):
    check.step("port sides")
    centre_x = (die[0] + die[2]) / 2
    centre_window = CENTRE_TOLERANCE * (die[2] - die[0])
    wrong = 0
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            check.miss(f"port {name} has no side in the floorplan table")
            wrong += 1
            continue
        counted += 1
        pins = [box_um(pin.getBBox(), dbu) for pin in bterm.getBPins()]
        if not pins:
            check.miss(f"port {name} has no pin")
            wrong += 1
            continue
        box = pins[0]
        sides = port_side(box, die)
        edge = wanted.split()[0]
        placed_right = edge in sides
        if placed_right and wanted == "south centre":
            placed_right = abs((box[0] + box[2]) / 2 - centre_x) <= centre_window
        if placed_right and wanted.endswith("keep-out"):
            placed_right = box[2] <= keepout[0]
        if not placed_right:
            found = "/".join(sides) or "inside the die"
            check.miss(f"port {name} is on the {found} edge at ({box[0]:.2f}, {box[1]:.2f}), wanted {wanted}")
            wrong += 1
    if not wrong:
        check.passed(f"all {counted} ports on their sides")


def check_macros(check, block, dbu, keepout):
    check.step("macro placement")
    buffers = []
    descriptors = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == BUFFER_MASTER:
            buffers.append(inst)
        elif master == DESCRIPTOR_MASTER:
            descriptors.append(inst)
    if len(buffers) != 8 or len(descriptors) != 1:
        check.miss(f"found {len(buffers)} buffer and {len(descriptors)} descriptor macros, wanted 8 and 1")
        return
    unplaced = [inst.getName() for inst in buffers + descriptors if not inst.isPlaced()]
    if unplaced:
        check.miss(f"macros not placed: {', '.join(unplaced)}")
        return

    # Sort the buffer macros into columns, each from the top
    columns = {}
    for inst in buffers:
        x, _ = inst.getLocation()
        columns.setdefault(x, []).append(inst)
    if len(columns) != 2 or any(len(column) != 4 for column in columns.values()):
        layout = ", ".join(f"{len(column)} at x {x / dbu:.2f}" for x, column in sorted(columns.items()))
        check.miss(f"buffer macros are not two columns of four ({layout})")
    else:
        for x, column in sorted(columns.items()):
            column.sort(key=lambda inst: -inst.getLocation()[1])
            orientations = [inst.getOrient() for inst in column]
            if orientations == COLUMN_ORIENTATIONS:
                check.passed(f"column at x {x / dbu:.2f}: {' '.join(orientations)} from the top")
            else:
                names = ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in column)
                check.miss(f"column at x {x / dbu:.2f} has {names} from the top, wanted {' '.join(COLUMN_ORIENTATIONS)}")

    # Check the descriptor macro under the keep-out
    descriptor = descriptors[0]
    box = box_um(descriptor.getBBox(), dbu)
    orientation = descriptor.getOrient()
    below = box[3] <= keepout[1] and box[2] > keepout[0]
    if orientation == "R0" and below:
        check.passed(f"descriptor macro R0 at ({box[0]:.2f}, {box[1]:.2f}) below the keep-out")
    else:
        check.miss(f"descriptor macro {orientation} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
                   f"wanted R0 below the keep-out")


def check_routing_layer(check, config):
    check.step(f"settings in {config}")
    layer = read_setting(config, "MAX_ROUTING_LAYER")
    if layer == ROUTING_LAYER:
        check.passed(f"MAX_ROUTING_LAYER is {layer}")
    else:
        check.miss(f"MAX_ROUTING_LAYER is {layer or 'not set'}, wanted {ROUTING_LAYER}")


def is_passing(master):
    """Buffers, delay cells and lockup latches that a chain may pass through."""
    name = master.getName()
    return re.search(r"_(buf|dlygate|dlyb|inv|dllrq)", name) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def next_stage(net, ends):
    """The next scan flip-flop or chain output reached from a net."""
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() in ends:
                return None, bterm.getName()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                return inst, None
            if iterm.isInputSignal() and pin in ("A", "D") and is_passing(inst.getMaster()):
                following = output_net(inst)
                if following is not None:
                    pending.append(following)
    return None, None


def scan_input_loads(net):
    """Every pin that a chain input net reaches through buffers and latches."""
    pending = [net]
    seen = set()
    loads = []
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin in ("A", "D") and is_passing(inst.getMaster()) and output_net(inst) is not None:
                pending.append(output_net(inst))
            else:
                loads.append(f"{inst.getName()}/{pin}")
    return loads


def check_scan_inputs(check, block):
    # The functional constraints cut the setup from scan_in on this ground
    check.step("scan inputs reach only scan data inputs")
    other = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_in") and bterm.getNet() is not None:
            for load in scan_input_loads(bterm.getNet()):
                count += 1
                if not load.endswith("/SCD"):
                    other.append(load)
    if other:
        check.miss(f"{len(other)} loads of scan_in are not scan data inputs, for example {other[0]}")
    elif count == 0:
        check.miss("no scan_in port reaches a scan data input")
    else:
        check.passed(f"the scan_in ports reach {count} scan data inputs and nothing else")


def check_chains(check, block):
    check.step("scan chains")
    starts = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")), key=lambda b: b.getName())
    ends = {b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out")}
    lengths = {}
    chained = set()
    for start in starts:
        net = start.getNet()
        length = 0
        end = None
        while net is not None:
            flop, end = next_stage(net, ends)
            if flop is None or flop.getName() in chained:
                break
            chained.add(flop.getName())
            length += 1
            net = output_net(flop)
        if end is None:
            check.miss(f"chain from {start.getName()} ends after {length} flip-flops without reaching a scan output")
        else:
            print(f"  chain {start.getName()} -> {end}: {length} flip-flops", flush=True)
            lengths[start.getName()] = length
    if len(lengths) != CHAINS:
        check.miss(f"{len(lengths)} complete chains, wanted {CHAINS}")
    elif max(lengths.values()) - min(lengths.values()) > 1:
        check.miss(f"chain lengths range from {min(lengths.values())} to {max(lengths.values())}, wanted a spread of 1 at most")
    else:
        check.passed(f"{CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flip-flops")

    # Find flip-flops left off every chain
    loose = []
    for inst in block.getInsts():
        pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        if "CLK" in pins and "D" in pins and inst.getName() not in chained:
            loose.append(inst.getName())
    if loose:
        check.miss(f"{len(loose)} flip-flops on no chain, for example {loose[0]}")
    else:
        check.passed(f"every one of {len(chained)} flip-flops is on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed OpenROAD database (.odb)")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings file")
    parser.add_argument("--before-scan", action="store_true", help="skip the chain check on an unstitched database")
    arguments = parser.parse_args()

    # Read the database
    print(f"check_layout: reading {arguments.database}", flush=True)
    if not os.path.exists(arguments.database):
        print(f"check_layout: FAIL, no database {arguments.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])

    # Run the checks
    check = Checker()
    check_utilization(check, block, dbu)
    check_outline(check, die)
    check_keepout(check, block, tech, dbu, keepout)
    check_ports(check, block, dbu, die, keepout)
    check_macros(check, block, dbu, keepout)
    check_row_supplies(check, block, dbu)
    check_routing_layer(check, arguments.config)
    if arguments.before_scan:
        check.step("scan chains skipped, the database is from before stitching")
    else:
        check_chains(check, block)
        check_scan_inputs(check, block)

    if check.misses:
        print(f"check_layout: FAIL, {len(check.misses)} misses")
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
