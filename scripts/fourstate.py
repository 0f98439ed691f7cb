#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "build/flow/results/ihp-sg13g2/espinho/base/1_2_yosys.v"
TESTBENCH = ROOT / "tests/fourstate_tb.sv"
SRAM_NAMES = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
TIME_LIMIT_S = 1200


def say(text):
    print(f"fourstate: {text}", flush=True)


def finish(passed, text):
    say(text)
    print("PASS" if passed else "FAIL", flush=True)
    sys.exit(0 if passed else 1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        finish(False, "PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    models += [srams / f"{name}.v" for name in SRAM_NAMES]
    models.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for model in models:
        if not model.is_file():
            finish(False, f"missing kit model {model}")
    return models


def compile_design(sources, output):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(output)]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        finish(False, "iverilog is not installed")
    except subprocess.TimeoutExpired:
        finish(False, f"iverilog took more than {TIME_LIMIT_S} s")
    errors = [line for line in result.stderr.splitlines()
              if "error" in line or ("sorry" in line and "ifnone" not in line)]
    return result.returncode == 0, errors


def rejected_lines(errors):
    """First source line that the compiler names in each file."""
    places = {}
    for error in errors:
        match = re.match(r"(\S+\.sv):(\d+):", error)
        if not match or match.group(1) in places:
            continue
        path = Path(match.group(1))
        number = int(match.group(2))
        text = path.read_text().splitlines()[number - 1].strip()
        places[match.group(1)] = f"{path.name}:{number}: {text}"
    return list(places.values())


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation in Icarus")
    parser.add_argument("--netlist", type=Path, default=NETLIST,
                        help="synthesized netlist, used when Icarus cannot read the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/fourstate")
    parser.add_argument("--no-reset", action="store_true",
                        help="hold both resets inactive from power-up, which must fail")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    models = kit_models()

    # Try the RTL first
    rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    say(f"compiling the RTL ({len(rtl)} files) with the kit's models")
    image = args.work / "fourstate.vvp"
    compiled, errors = compile_design([TESTBENCH] + rtl + models, image)
    design = "RTL"

    # Fall back to the netlist
    # Icarus 13 rejects concurrent assertions with implication and assignment
    # patterns with default keys on unpacked arrays, both used in the RTL.
    if not compiled:
        say("Icarus cannot read these RTL lines:")
        for place in rejected_lines(errors):
            print(f"  {place}", flush=True)
        if not args.netlist.is_file():
            finish(False, f"no synthesized netlist at {args.netlist}")
        newer = [path.name for path in rtl if path.stat().st_mtime > args.netlist.stat().st_mtime]
        if newer:
            say(f"note: the netlist is older than {', '.join(newer)}")
        say(f"compiling the netlist {args.netlist}")
        compiled, errors = compile_design([TESTBENCH, args.netlist] + models, image)
        design = "netlist"
        if not compiled:
            for line in errors[:10]:
                print(f"  {line}", flush=True)
            finish(False, "Icarus cannot read the netlist either")

    # Run the testbench
    command = ["vvp", "-n", str(image)]
    if args.no_reset:
        command.append("+no_reset")
    say(f"simulating the {design}")
    verdict = None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(TIME_LIMIT_S, process.kill)
    watchdog.start()
    for line in process.stdout:
        line = line.rstrip()
        if line.startswith("fourstate:"):
            print(line, flush=True)
        match = re.match(r"fourstate: testbench (PASS|FAIL)$", line)
        if match:
            verdict = match.group(1)
    process.wait()
    watchdog.cancel()
    if verdict is None:
        finish(False, f"simulation ended without a verdict (exit {process.returncode})")
    finish(verdict == "PASS" and process.returncode == 0, f"{design} simulation: {verdict}")


if __name__ == "__main__":
    main()
