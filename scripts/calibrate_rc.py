#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to extracted wires.

Reads a routed database and the SPEF extracted from it. For every signal
net with a routed wire it sums the wire length on each routing layer and
counts the vias on each cut layer, and takes the net's total capacitance
and summed resistance from the SPEF. A least-squares fit over all nets
then gives the capacitance per um of each layer, and the resistance per um
of each layer with one resistance per via, that best explain the extracted
values. The fit is printed beside the kit's set_layer_rc values, which the
flow's estimates use, and again for long nets alone (100 um or more).

The script judges nothing. It exits 1 when a file is missing, the SPEF
cannot be parsed, fewer than 90% of the routed nets are in the SPEF, or a
fit is underdetermined.

With --placement, it also reads the placement estimates of the same
netlist (flow/post_grt.tcl writes them) and fits the one wire value per
unit length that placement and the tree stage use (set_wire_rc), for
signal and clock nets apart, over the nets of 100 um or more. A net's
estimated length is its estimated capacitance over the kit's wire value.

The estimated length needs the wire value that made the estimates: the
kit's setRC.tcl by default, or the set_wire_rc lines of the file that
--estimated-with names (the flow's own flow/setrc.tcl once it is in use).
The SPEF should hold nominal capacitance (the typical corner's extraction).

Run it under OpenROAD's Python, which has odb:
    openroad -python -exit -no_splash scripts/calibrate_rc.py ODB SPEF
        [--placement SPEF [--estimated-with TCL]] [--tcl FILE --label TEXT]
With --tcl it writes the fit over all nets as set_layer_rc commands, and
the placement fit as set_wire_rc commands, after the kit's own file, with
TEXT naming the run in the file's header. The commands are written once
for each corner that a session has loaded: sign-off extracts the slow
corner at 1.12 times the nominal capacitance and the fast corner at 0.88
times (the C_UNIT of its SPEF files), and the written file scales the
fitted capacitance the same way. A session with one unnamed corner gives
it in the environment variable RC_CORNER (slow, typ or fast).
"""

CORNER_SCALES = (("slow", 1.12), ("fast", 0.88))

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import compare_parasitics  # noqa: E402

MIN_MATCHED = 0.90
LONG_UM = 100.0


def fail(text):
    print(f"calibrate_rc: {text}")
    print("FAIL")
    sys.exit(1)


def kit_wire_values(path):
    """set_wire_rc values of a Tcl file: {kind: (res, cap)} per um, nominal"""
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    text = open(path, encoding="utf-8").read()
    values = {}
    pattern = re.compile(r"^\s*set_wire_rc\s+(?:\{\*\}\$corner_args\s+)?-(signal|clock)\s+-resistance\s+(\S+)"
                         r"\s+-capacitance\s+(?:\[expr \{)?([-+0-9.eE]+)", re.M)
    for kind, res, cap in pattern.findall(text):
        values[kind] = (float(res) * 1000.0, float(cap) * 1000.0)
    for kind in ("signal", "clock"):
        if kind not in values:
            fail(f"{path}: no set_wire_rc -{kind} line")
    return values


def placement_fit(estimate_path, spef, kinds, platform_file):
    """Fit set_wire_rc per kind: {kind: (res, cap, nets, length_mm)}"""
    kit = kit_wire_values(platform_file)
    try:
        estimate = compare_parasitics.read_spef(estimate_path)
    except compare_parasitics.SpefError as err:
        fail(str(err))
    common = [n for n in estimate if n in spef and n in kinds]
    if len(common) < MIN_MATCHED * len(estimate):
        fail("the placement estimates are not of this database")
    result = {}
    print()
    print(f"Placement wire values over nets of {LONG_UM:g} um or more")
    print(f"{'kind':>8} {'nets':>7} {'length mm':>10} {'est fF/um':>10} {'fit fF/um':>10} {'ratio':>6} "
          f"{'est ohm/um':>11} {'fit ohm/um':>11} {'ratio':>6}")
    for kind in ("signal", "clock"):
        kit_res, kit_cap = kit[kind]
        length = cap = res = 0.0
        count = 0
        for name in common:
            if kinds[name] != kind:
                continue
            net_length = estimate[name][0] / kit_cap
            if net_length < LONG_UM:
                continue
            length += net_length
            cap += spef[name][0]
            res += spef[name][1]
            count += 1
        if count < 100:
            fail(f"only {count} {kind} nets of {LONG_UM:g} um or more")
        fit_cap, fit_res = cap / length, res / length
        result[kind] = (fit_res, fit_cap, count, length / 1000.0)
        print(f"{kind:>8} {count:7d} {length / 1000.0:10.1f} {kit_cap:10.4f} {fit_cap:10.4f} "
              f"{fit_cap / kit_cap:6.2f} {kit_res:11.4f} {fit_res:11.4f} {fit_res / kit_res:6.2f}")
    return result


def kit_values(path):
    """set_layer_rc values of the kit's setRC.tcl: {layer: (res, cap)} per um"""
    values = {}
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as err:
        fail(f"{path}: {err}")
    pattern = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
    for layer, res, cap in pattern.findall(text):
        # Liberty units of the kit: kohm and pF per um
        values[layer] = (float(res) * 1000.0, float(cap) * 1000.0)
    if not values:
        fail(f"{path}: no set_layer_rc -layer line")
    return values


def cut_name(bottom):
    """The cut layer above a routing layer: Via1 above Metal1, TopVia1 above Metal5"""
    names = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4",
             "Metal5": "TopVia1", "TopMetal1": "TopVia2"}
    if bottom not in names:
        fail(f"no cut layer known above {bottom}")
    return names[bottom]


def layer_lengths(odb_path):
    import odb  # noqa: F401  (OpenROAD's Python)
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        fail(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    kinds = {}
    layers = set()
    cuts = set()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = {}
        itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        pshape = odb.dbWirePathShape()
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(pshape):
                shape = pshape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    name = cut_name(via.getBottomLayer().getName())
                    vias[name] = vias.get(name, 0) + 1
                    cuts.add(name)
                    continue
                dx, dy = shape.getDX(), shape.getDY()
                length = (max(dx, dy) - min(dx, dy)) / dbu
                name = pshape.layer.getName()
                lengths[name] = lengths.get(name, 0.0) + length
                layers.add(name)
        name = net.getName().replace("\\", "")
        nets[name] = (lengths, vias)
        kinds[name] = "clock" if net.getSigType() == "CLOCK" else "signal"
    return nets, kinds, sorted(layers), sorted(cuts)


def fit(rows, targets, names):
    import numpy
    matrix = numpy.array(rows, dtype=float)
    vector = numpy.array(targets, dtype=float)
    if matrix.shape[0] < 10 * matrix.shape[1] or numpy.linalg.matrix_rank(matrix) < matrix.shape[1]:
        fail(f"too few nets for a fit of {', '.join(names)}")
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    total = float(vector.sum())
    error = float(numpy.abs(predicted - vector).sum()) / total if total else float("nan")
    return dict(zip(names, solution)), error


def main():
    args = sys.argv[1:]
    tcl_path = None
    label = None
    placement_path = None
    estimated_with = None
    if len(args) >= 4 and args[2] == "--placement":
        placement_path = args[3]
        args = args[:2] + args[4:]
        if len(args) >= 4 and args[2] == "--estimated-with":
            estimated_with = args[3]
            args = args[:2] + args[4:]
    if len(args) == 6 and args[2] == "--tcl" and args[4] == "--label":
        tcl_path, label = args[3], args[5]
        args = args[:2]
    if len(args) != 2:
        fail("usage: calibrate_rc.py ODB SPEF [--placement SPEF [--estimated-with TCL]] [--tcl FILE --label TEXT]")
    odb_path, spef_path = args
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    kit = kit_values(os.path.join(platform, "setRC.tcl"))
    try:
        spef = compare_parasitics.read_spef(spef_path)
    except compare_parasitics.SpefError as err:
        fail(str(err))
    nets, kinds, layers, cuts = layer_lengths(odb_path)
    common = [n for n in nets if n in spef]
    share = len(common) / len(nets) if nets else 0.0
    print(f"calibrate_rc: {len(nets)} routed nets, {len(common)} in the SPEF ({100 * share:.1f}%)")
    if share < MIN_MATCHED:
        fail("the SPEF is not of this database")
    fit_layers = [layer for layer in layers if any(nets[n][0].get(layer, 0.0) > 0 for n in common)]
    first_fit = None
    for subset, chosen in (("all nets", common),
                          (f"nets of {LONG_UM:g} um or more",
                           [n for n in common if sum(nets[n][0].values()) >= LONG_UM])):
        cap_rows = [[nets[n][0].get(layer, 0.0) for layer in fit_layers] for n in chosen]
        cap_fit, cap_error = fit(cap_rows, [spef[n][0] for n in chosen], fit_layers)
        res_names = fit_layers + ["via " + cut for cut in cuts]
        res_rows = [[nets[n][0].get(layer, 0.0) for layer in fit_layers] + [nets[n][1].get(cut, 0) for cut in cuts]
                    for n in chosen]
        res_fit, res_error = fit(res_rows, [spef[n][1] for n in chosen], res_names)
        if first_fit is None:
            first_fit = (cap_fit, res_fit, cap_error, len(chosen))
        print()
        print(f"Fit over {len(chosen)} {subset}: mean absolute error {100 * cap_error:.1f}% of the "
              f"capacitance, {100 * res_error:.1f}% of the resistance")
        print(f"{'layer':>10} {'length mm':>10} {'kit fF/um':>10} {'fit fF/um':>10} {'ratio':>6} "
              f"{'kit ohm/um':>11} {'fit ohm/um':>11} {'ratio':>6}")
        for layer in fit_layers:
            length = sum(nets[n][0].get(layer, 0.0) for n in chosen) / 1000.0
            kit_res, kit_cap = kit.get(layer, (float("nan"), float("nan")))
            cap = cap_fit[layer]
            res = res_fit[layer]
            print(f"{layer:>10} {length:10.1f} {kit_cap:10.4f} {cap:10.4f} "
                  f"{cap / kit_cap if kit_cap else float('nan'):6.2f} {kit_res:11.4f} {res:11.4f} "
                  f"{res / kit_res if kit_res else float('nan'):6.2f}")
        for cut in cuts:
            count = sum(nets[n][1].get(cut, 0) for n in chosen)
            print(f"{cut:>10} {count:10d} vias, fit {res_fit['via ' + cut]:.3f} ohm each")
    wire_fit = None
    if placement_path:
        wire_fit = placement_fit(placement_path, spef, kinds,
                                 estimated_with or os.path.join(platform, "setRC.tcl"))
    if tcl_path:
        write_tcl(tcl_path, first_fit, fit_layers, cuts, label, wire_fit)
    return 0


def write_tcl(path, first_fit, layers, cuts, label, wire_fit):
    cap_fit, res_fit, cap_error, count = first_fit
    scales = " ".join(f"{corner} {scale}" for corner, scale in CORNER_SCALES)
    lines = [
        "# Wire parasitics for the flow's estimates, fitted to extracted wires",
        "#",
        "# Written by scripts/calibrate_rc.py; do not edit by hand. Fitted over",
        f"# the {count} routed nets of {label};",
        f"# the capacitance fit leaves a mean absolute error of {100 * cap_error:.1f}% per net.",
        "# Units are the kit's: kohm and pF per um, kohm per via. The values",
        "# below are nominal; each corner scales the capacitance as sign-off's",
        "# extraction does (slow 1.12, fast 0.88). The kit's values for the",
        "# layers and cuts not fitted are left unscaled.",
        "",
        "# Start from the kit's values, for the layers and cuts not fitted",
        "source $::env(PLATFORM_DIR)/setRC.tcl",
        "",
        "proc espinho_setrc {corner_args scale} {",
        "  # Global-route estimates, per layer",
    ]
    for layer in layers:
        res = max(res_fit[layer], 1e-6) / 1000.0
        cap = max(cap_fit[layer], 1e-6) / 1000.0
        lines.append(f"  set_layer_rc {{*}}$corner_args -layer {layer} -resistance {res:.5E} "
                     f"-capacitance [expr {{{cap:.5E} * $scale}}]")
    for cut in cuts:
        res = max(res_fit["via " + cut], 1e-6) / 1000.0
        lines.append(f"  set_layer_rc {{*}}$corner_args -via {cut} -resistance {res:.5E}")
    if wire_fit:
        lines.append("  # Placement and tree estimates, one value per unit length")
        for kind in ("signal", "clock"):
            res, cap, count, length = wire_fit[kind]
            lines.append(f"  # {kind}: fitted over {count} nets, {length:.1f} mm of estimated wire")
            lines.append(f"  set_wire_rc {{*}}$corner_args -{kind} -resistance {res / 1000.0:.5E} "
                         f"-capacitance [expr {{{cap / 1000.0:.5E} * $scale}}]")
    lines += [
        "}",
        "",
        "# Each loaded corner takes its own scale; a session with one unnamed",
        "# corner names it in RC_CORNER, and is nominal without it. The choice",
        "# is made inside a procedure, so that no variable of the script that",
        "# sources this file is overwritten.",
        "proc espinho_setrc_corners {} {",
        "  set scaled 0",
        f"  foreach {{corner scale}} {{{scales}}} {{",
        "    if {[sta::find_scene $corner] ne \"NULL\"} {",
        "      espinho_setrc [list -corner $corner] $scale",
        "      incr scaled",
        "    }",
        "  }",
        "  if {!$scaled} {",
        "    set scale 1.0",
        "    if {[info exists ::env(RC_CORNER)] && $::env(RC_CORNER) ne \"\"} {",
        f"      set scales {{{scales} typ 1.0}}",
        "      if {![dict exists $scales $::env(RC_CORNER)]} {",
        "        error \"setrc: unknown RC_CORNER $::env(RC_CORNER)\"",
        "      }",
        "      set scale [dict get $scales $::env(RC_CORNER)]",
        "    }",
        "    espinho_setrc {} $scale",
        "  }",
        "}",
        "espinho_setrc_corners",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"calibrate_rc: wrote {path}")


if __name__ == "__main__":
    sys.exit(main())
