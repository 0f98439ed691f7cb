#!/usr/bin/env python3
"""Compare estimated and extracted parasitics net by net.

Reads two SPEF files of the same netlist: the estimates that the flow
writes after global routing (flow/post_grt.tcl, from placement or from the
global route) and the wires extracted after detailed routing. For every net
found in both it compares the total capacitance and the summed resistance,
and prints:

- the ratio of the totals, and the median and spread of the per-net ratios,
  in bands of estimated capacitance;
- the ratio by driving cell, for the cells that drive the most capacitance;
- the nets whose extracted capacitance exceeds the estimate the most.

The script judges nothing: it exits 0 when both files were read in full, and
1 when a file is missing, a line cannot be parsed, a unit is unknown or
fewer than 90% of the estimated nets are found in the extracted file.
"""

import argparse
import statistics
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1000.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1000.0}
MIN_MATCHED = 0.90


class SpefError(Exception):
    pass


def read_spef(path):
    """Return {net: (cap_fF, res_ohm, driver_cell)} for one SPEF file."""
    try:
        handle = open(path, encoding="utf-8", errors="strict")
    except OSError as err:
        raise SpefError(f"{path}: {err}") from err
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = cap = res = cell = None
    in_name_map = False

    def resolve(token):
        # Escapes differ between writers: a name map holds address_status\\[0\\]
        # where an inline name may read address_status[0]
        base = token.split(":")[0] if token.startswith("*") else token
        return names.get(base, base).replace("\\", "")

    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]
            where = f"{path}:{number}"
            if key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    raise SpefError(f"{where}: unknown capacitance unit: {line}")
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in RES_UNITS:
                    raise SpefError(f"{where}: unknown resistance unit: {line}")
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                in_name_map = True
            elif in_name_map and key.startswith("*") and key[1:].isdigit():
                if len(words) != 2:
                    raise SpefError(f"{where}: unparsed name map line: {line}")
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                in_name_map = False
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                if len(words) != 3:
                    raise SpefError(f"{where}: unparsed *D_NET line: {line}")
                try:
                    cap = float(words[2]) * cap_scale
                except ValueError as err:
                    raise SpefError(f"{where}: unparsed *D_NET line: {line}") from err
                net = resolve(words[1])
                res = 0.0
                cell = None
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{where}: {key} outside a net")
                section = key
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{where}: *END outside a net")
                nets[net] = (cap, res, cell)
                net = None
                section = None
            elif net is not None and section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    raise SpefError(f"{where}: unparsed connection: {line}")
                direction = words[2]
                driver = (key == "*I" and direction == "O") or (key == "*P" and direction == "I")
                if driver:
                    if "*D" in words:
                        cell = words[words.index("*D") + 1]
                    elif key == "*P":
                        cell = "input port"
                    else:
                        cell = "unknown cell"
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{where}: unparsed resistor: {line}")
                try:
                    res += float(words[3]) * res_scale
                except ValueError as err:
                    raise SpefError(f"{where}: unparsed resistor: {line}") from err
            elif net is not None and section == "*CAP":
                if len(words) not in (3, 4):
                    raise SpefError(f"{where}: unparsed capacitor: {line}")
            elif net is None and not in_name_map:
                continue  # header lines
            elif in_name_map:
                continue
            else:
                raise SpefError(f"{where}: unparsed line: {line}")
    if net is not None:
        raise SpefError(f"{path}: file ends inside net {net}")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def bands(pairs, edges):
    rows = []
    for low, high in zip(edges, edges[1:]):
        chosen = [(e, x) for e, x in pairs if low <= e < high]
        if not chosen:
            continue
        ratios = sorted(x / e for e, x in chosen if e > 0)
        total_e = sum(e for e, _ in chosen)
        total_x = sum(x for _, x in chosen)
        rows.append((low, high, len(chosen), total_x / total_e if total_e else float("nan"),
                     statistics.median(ratios) if ratios else float("nan"),
                     ratios[len(ratios) // 10] if ratios else float("nan"),
                     ratios[(9 * len(ratios)) // 10] if ratios else float("nan")))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate", help="SPEF of the estimates")
    parser.add_argument("extracted", help="SPEF of the extracted wires")
    parser.add_argument("--top", type=int, default=20, help="nets to list")
    parser.add_argument("--names", nargs=2, default=["estimated", "extracted"],
                        metavar=("FIRST", "SECOND"), help="what the two files hold")
    args = parser.parse_args()
    try:
        est = read_spef(args.estimate)
        ext = read_spef(args.extracted)
    except SpefError as err:
        print(f"compare_parasitics: {err}")
        print("FAIL")
        return 1
    common = [n for n in est if n in ext]
    share = len(common) / len(est)
    first, second = args.names
    print(f"compare_parasitics: {len(est)} {first} nets, {len(ext)} {second}, "
          f"{len(common)} in both ({100 * share:.1f}%)")
    if share < MIN_MATCHED:
        print(f"compare_parasitics: fewer than {100 * MIN_MATCHED:.0f}% of the {first} nets "
              f"are in the {second} file; not the same netlist")
        print("FAIL")
        return 1
    caps = [(est[n][0], ext[n][0]) for n in common]
    ress = [(est[n][1], ext[n][1]) for n in common]
    total_ce = sum(e for e, _ in caps)
    total_cx = sum(x for _, x in caps)
    total_re = sum(e for e, _ in ress)
    total_rx = sum(x for _, x in ress)
    print(f"capacitance: {first} {total_ce / 1000:.1f} pF, {second} {total_cx / 1000:.1f} pF, "
          f"ratio {total_cx / total_ce:.3f}")
    if total_re > 0:
        print(f"resistance: {first} {total_re / 1e6:.2f} Mohm, {second} {total_rx / 1e6:.2f} Mohm, "
              f"ratio {total_rx / total_re:.3f}")
    print()
    print(f"Capacitance by band of {first} capacitance (fF), ratio {second} over {first}")
    print(f"{'band':>14} {'nets':>8} {'sum ratio':>10} {'median':>8} {'10%':>7} {'90%':>7}")
    for low, high, count, total, med, p10, p90 in bands(caps, [0, 5, 10, 20, 50, 100, 200, 500, 1e9]):
        label = f"{low:g}-{high:g}" if high < 1e9 else f">={low:g}"
        print(f"{label:>14} {count:8d} {total:10.3f} {med:8.3f} {p10:7.3f} {p90:7.3f}")
    print()
    print(f"Capacitance by driving cell (the 15 cells that drive the most {second} capacitance)")
    by_cell = {}
    for n in common:
        cell = ext[n][2] or est[n][2] or "no driver"
        entry = by_cell.setdefault(cell, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += est[n][0]
        entry[2] += ext[n][0]
    print(f"{'cell':>24} {'nets':>8} {first[:10] + ' pF':>13} {second[:10] + ' pF':>13} {'ratio':>7}")
    for cell, (count, ce, cx) in sorted(by_cell.items(), key=lambda kv: -kv[1][2])[:15]:
        ratio = cx / ce if ce else float("nan")
        print(f"{cell:>24} {count:8d} {ce / 1000:13.2f} {cx / 1000:13.2f} {ratio:7.3f}")
    print()
    print(f"The {args.top} nets with the largest excess of {second} over {first} capacitance")
    print(f"{'net':>40} {'driver':>20} {first[:5] + ' fF':>9} {second[:5] + ' fF':>9} "
          f"{first[:5] + ' ohm':>10} {second[:5] + ' ohm':>10}")
    for n in sorted(common, key=lambda n: est[n][0] - ext[n][0])[:args.top]:
        print(f"{n[-40:]:>40} {str(ext[n][2] or est[n][2])[-20:]:>20} {est[n][0]:9.1f} "
              f"{ext[n][0]:9.1f} {est[n][1]:10.0f} {ext[n][1]:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
