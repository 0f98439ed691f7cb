#!/usr/bin/env python3
"""Buffer read and status latency in RTL simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
READ_LIMIT_CYCLES = 6
STATUS_LIMIT_QTR = 3
SRAM_NAMES = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
TESTBENCH = ["tb/espinho_tb_pkg.sv", "tb/spi_source.sv", "tb/map_checker.sv", "tb/reply_monitor.sv",
             "tb/espinho_tb.sv"]
BUILD_LIMIT_S = 1500
RUN_LIMIT_S = 900


def say(text):
    print(f"latency: {text}", flush=True)


def finish(passed, text):
    say(text)
    print("PASS" if passed else "FAIL", flush=True)
    sys.exit(0 if passed else 1)


def run(command, log, limit, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except FileNotFoundError:
        finish(False, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        finish(False, f"{command[0]} timed out after {limit} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Measure the two latency bounds in RTL simulation")
    parser.add_argument("--test", default="workload", help="testbench test that gives the traffic")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/latency")
    parser.add_argument("--read-limit", type=int, default=READ_LIMIT_CYCLES)
    parser.add_argument("--status-limit", type=int, default=STATUS_LIMIT_QTR)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Collect sources
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        finish(False, "PDK_ROOT is not set")
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [srams / f"{name}.v" for name in SRAM_NAMES]
    models.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    sources = models + [ROOT / "tests/latency_cells.sv"] + rtl + [ROOT / name for name in TESTBENCH]
    sources.append(ROOT / "tests/latency_probe.sv")
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        finish(False, f"missing sources: {', '.join(missing)}")

    # Build the testbench with the probes bound into the design
    say(f"building the testbench with probes ({len(sources)} files)")
    objects = args.work / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-DFUNCTIONAL", "--Mdir", str(objects), "--cc", "--main",
               "--exe", "--prefix", "Vlatency", "--top-module", "espinho_tb", "-o", "latency",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "-Itb", "-Irtl"]
    command += [str(source) for source in sources]
    if run(command, args.work / "verilate.log", BUILD_LIMIT_S) != 0:
        finish(False, f"verilator failed, see {args.work / 'verilate.log'}")
    command = ["make", "-s", "-C", str(objects), "-f", "Vlatency.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    if run(command, args.work / "compile.log", BUILD_LIMIT_S) != 0:
        finish(False, f"C++ compilation failed, see {args.work / 'compile.log'}")

    # Run one test of the testbench
    say(f"running test {args.test}")
    log = args.work / f"{args.test}.log"
    run([str(objects / "latency"), "+verilator+seed+1", f"+test={args.test}", "+period_ns=6"], log, RUN_LIMIT_S)
    text = log.read_text()
    bench_lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "latency:", "FIGURE", "LATENCY"))]
    say(f"testbench ended with: {bench_lines[-1] if bench_lines else 'nothing'}")
    for line in text.splitlines():
        if line.startswith("latency:"):
            print(line, flush=True)

    # Judge the figures
    figures = dict(re.findall(r"^FIGURE (\S+) (\d+)$", text, re.MULTILINE))
    counts = re.search(r"^LATENCY COUNTS (\d+) (\d+) (\d+) (\d+) (\d+)$", text, re.MULTILINE)
    if not counts or "buffer_read_cycles" not in figures or "fill_to_status_qtr" not in figures:
        finish(False, "the probes printed no figures")
    reads, early_reads, events, slot_events, stale_slots = (int(value) for value in counts.groups())
    read_cycles = int(figures["buffer_read_cycles"])
    status_cycles = int(figures["fill_to_status_qtr"])
    print(f"FIGURE buffer_read_cycles {read_cycles}", flush=True)
    print(f"FIGURE fill_to_status_qtr {status_cycles}", flush=True)

    misses = []
    if reads == 0:
        misses.append("no buffer read was seen")
    if events == 0:
        misses.append("no status change followed a fill change")
    if slot_events == 0:
        misses.append("no calendar slot followed a status change")
    if stale_slots:
        misses.append(f"{stale_slots} calendar slots carried a status older than the one launched")
    if early_reads:
        misses.append(f"{early_reads} prefetch FIFO writes took no new read data")
    if read_cycles > args.read_limit:
        misses.append(f"buffer read of {read_cycles} core cycles, limit {args.read_limit}")
    if status_cycles > args.status_limit:
        misses.append(f"fill to status of {status_cycles} stat_clk cycles, limit {args.status_limit}")
    for miss in misses:
        say(f"MISS {miss}")
    finish(not misses, f"worst buffer read {read_cycles} core cycles (limit {args.read_limit}), "
                       f"worst fill to status {status_cycles} stat_clk cycles (limit {args.status_limit})")


if __name__ == "__main__":
    main()
