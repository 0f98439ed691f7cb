#!/usr/bin/env python3
"""Crossing arrival report"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow", "fast"]
LIMIT_NS = 0.5
WORST_COUNT = 20
ROW = re.compile(r"^(clk_\w+)\s+(clk_\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+) -> (\S+)$")


def say(text):
    print(f"crossing_report: {text}", flush=True)


def fail(text):
    say(text)
    print("FAIL", flush=True)
    sys.exit(1)


def read_table(path):
    """Header fields and rows of one corner's table from scripts/clock_report.tcl."""
    if not path.is_file():
        fail(f"no crossing table at {path}")
    header = {}
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# database "):
            header["database"] = line[len("# database "):]
        elif line.startswith("# corner "):
            header["setting"] = line[2:]
        elif line.startswith("#") or line.startswith("from "):
            continue
        else:
            match = ROW.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            source, target, launch, capture, difference, slack, launch_pin, capture_pin = match.groups()
            rows[(launch_pin, capture_pin)] = {"from": source, "to": target, "launch": float(launch),
                                               "capture": float(capture), "difference": float(difference),
                                               "slack": float(slack)}
    if "database" not in header:
        fail(f"{path} names no database")
    if not rows:
        fail(f"{path} lists no crossing")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description="Both corners of the crossing arrivals in one report")
    parser.add_argument("--slow", type=Path, required=True, help="slow-corner table of scripts/clock_report.tcl")
    parser.add_argument("--fast", type=Path, required=True, help="fast-corner table of scripts/clock_report.tcl")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Read both corners
    headers = {}
    tables = {}
    for corner in CORNERS:
        say(f"reading the {corner} corner from {getattr(args, corner)}")
        headers[corner], tables[corner] = read_table(getattr(args, corner))
    if headers["slow"]["database"] != headers["fast"]["database"]:
        fail(f"the corners come from different databases: {headers['slow']['database']} and "
             f"{headers['fast']['database']}")
    pairs = sorted(set(tables["slow"]) | set(tables["fast"]),
                   key=lambda pair: (tables["slow"].get(pair) or tables["fast"][pair])["from"] + pair[0] + pair[1])
    lonely = [pair for pair in pairs if pair not in tables["slow"] or pair not in tables["fast"]]

    # Summarize by clock pair and corner
    lines = [f"Crossing clock arrivals, written by scripts/crossing_report.py from the tables of "
             f"scripts/clock_report.tcl",
             f"Database: {headers['slow']['database']}",
             f"Mode: func. Arrivals are late rising clock arrivals from the clk_core port, with extracted wires.",
             f"Difference: launch arrival less capture arrival, against {LIMIT_NS} ns.",
             *[f"Setting: {headers[corner]['setting']}" for corner in CORNERS],
             "",
             f"{'from':<9}{'to':<9}{'corner':<7}{'pairs':>7}{'over':>7}{'worst_ns':>10}{'mean_ns':>9}",
             ]
    summary = {}
    for corner in CORNERS:
        for row in tables[corner].values():
            summary.setdefault((row["from"], row["to"], corner), []).append(row["difference"])
    for (source, target, corner), values in sorted(summary.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                      CORNERS.index(item[0][2]))):
        worst = max(values, key=abs)
        over = sum(1 for value in values if abs(value) > LIMIT_NS)
        lines.append(f"{source:<9}{target:<9}{corner:<7}{len(values):>7}{over:>7}{worst:>10.3f}"
                     f"{sum(values) / len(values):>9.3f}")
    for corner in CORNERS:
        values = [row["difference"] for row in tables[corner].values()]
        worst = max(values, key=abs)
        over = sum(1 for value in values if abs(value) > LIMIT_NS)
        lines.append(f"{'all':<18}{corner:<7}{len(values):>7}{over:>7}{worst:>10.3f}")
        say(f"{corner} corner: {len(values)} pairs, {over} over {LIMIT_NS} ns, worst {worst:.3f} ns")
    if lonely:
        lines += ["", f"{len(lonely)} pairs are found at one corner only:"]
        lines += [f"  {launch} -> {capture}" for launch, capture in lonely]

    # List the worst pairs at each corner
    for corner in CORNERS:
        ranked = sorted(tables[corner].items(), key=lambda item: -abs(item[1]["difference"]))[:WORST_COUNT]
        lines += ["", f"Worst {len(ranked)} pairs at the {corner} corner",
                  f"{'from':<9}{'to':<9}{'launch_ns':>10}{'capture_ns':>11}{'diff_ns':>9}  launch -> capture"]
        for (launch_pin, capture_pin), row in ranked:
            lines.append(f"{row['from']:<9}{row['to']:<9}{row['launch']:>10.3f}{row['capture']:>11.3f}"
                         f"{row['difference']:>9.3f}  {launch_pin} -> {capture_pin}")

    # List every pair at both corners
    lines += ["", "Every pair",
              f"{'from':<9}{'to':<9}{'slow_launch':>12}{'slow_capture':>13}{'slow_diff':>10}"
              f"{'fast_launch':>12}{'fast_capture':>13}{'fast_diff':>10}  launch -> capture"]
    for pair in pairs:
        row = tables["slow"].get(pair) or tables["fast"][pair]
        fields = []
        for corner in CORNERS:
            entry = tables[corner].get(pair)
            if entry:
                fields.append(f"{entry['launch']:>12.3f}{entry['capture']:>13.3f}{entry['difference']:>10.3f}")
            else:
                fields.append(f"{'-':>12}{'-':>13}{'-':>10}")
        lines.append(f"{row['from']:<9}{row['to']:<9}{''.join(fields)}  {pair[0]} -> {pair[1]}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    say(f"wrote {args.output}, {len(pairs)} pairs")


if __name__ == "__main__":
    main()
