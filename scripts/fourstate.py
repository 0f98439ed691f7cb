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
CLOCK_TO_Q_NS = 0.1
REGISTER_OUTPUT = "buf (Q, int_fwire_IQ);"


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


def delayed_cells(cells, work):
    """Run-time copy of the kit's cell models with a delay on every register output."""
    text = cells.read_text()
    count = text.count(REGISTER_OUTPUT)
    if count == 0:
        finish(False, f"no register output found in {cells}")
    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(text.replace(REGISTER_OUTPUT, REGISTER_OUTPUT.replace("buf ", f"buf #({CLOCK_TO_Q_NS}) ")))
    say(f"cell models: {count} flip-flop and latch outputs delayed by {CLOCK_TO_Q_NS} ns")
    return copy


def root_registers(netlist, cells, work):
    """Netlist and model copies in which the divider flip-flops keep no output delay."""
    text = netlist.read_text()
    instance = re.compile(r"^(\s*)(sg13g2_\w*df\w*)(\s+\\\S*divider_count\[\d\]\$_\w*_\s+\()", re.M)
    masters = sorted(set(match.group(2) for match in instance.finditer(text)))
    count = len(instance.findall(text))
    if count != 2:
        finish(False, f"{count} divider flip-flops found in {netlist}, wanted 2")
    copy = work / f"root_{netlist.name}"
    copy.write_text(instance.sub(r"\1\2_at_root\3", text))
    kit = kit_models()[0].read_text()
    with open(cells, "a") as models:
        for master in masters:
            match = re.search(rf"^module {master} \(.*?^endmodule", kit, re.M | re.S)
            if not match:
                finish(False, f"no kit model of {master}")
            models.write("\n`celldefine\n" + match.group(0).replace(f"module {master} ", f"module {master}_at_root ", 1)
                         + "\n`endcelldefine\n")
    say(f"divider flip-flops ({', '.join(masters)}) keep no output delay")
    return copy


def netlist_without(netlist, name, work):
    """Run-time copy of a netlist with one instance taken out."""
    text = netlist.read_text()
    start = re.compile(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\(", re.M)
    matches = list(start.finditer(text))
    if len(matches) != 1:
        finish(False, f"{len(matches)} instances named {name} in {netlist}, wanted exactly one")
    end = text.index(");", matches[0].end()) + 2
    copy = work / f"fault_{netlist.name}"
    copy.write_text(text[:matches[0].start()] + text[end:])
    say(f"fault: instance {name} taken out of the netlist copy {copy}")
    return copy


def compile_design(sources, output, defines=()):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(output)]
    command += [f"-D{define}" for define in defines]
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
    parser.add_argument("--netlist", type=Path,
                        help="simulate this netlist instead of the RTL (by default the synthesized "
                             "netlist, used only when Icarus cannot read the RTL)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/fourstate")
    parser.add_argument("--no-reset", action="store_true",
                        help="hold both resets inactive from power-up, which must fail")
    parser.add_argument("--remove", metavar="INSTANCE",
                        help="take one instance out of a copy of the netlist, which must fail")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    models = kit_models()

    # Delay the register outputs
    # Clock tree buffers switch in zero time here but one event after another,
    # so a register near the root would update before a leaf register samples
    # it. A clock-to-output delay keeps each capture on the old value.
    models[0] = delayed_cells(models[0], args.work)
    image = args.work / "fourstate.vvp"

    # Try the RTL first
    compiled = False
    if args.netlist is None:
        rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        say(f"compiling the RTL ({len(rtl)} files) with the kit's models")
        compiled, errors = compile_design([TESTBENCH] + rtl + models, image)
        design = "RTL"

        # Fall back to the netlist
        # Icarus 13 rejects concurrent assertions with implication and assignment
        # patterns with default keys on unpacked arrays, both used in the RTL.
        if not compiled:
            say("Icarus cannot read these RTL lines:")
            for place in rejected_lines(errors):
                print(f"  {place}", flush=True)
            if not NETLIST.is_file():
                finish(False, f"no synthesized netlist at {NETLIST}")
            newer = [path.name for path in rtl if path.stat().st_mtime > NETLIST.stat().st_mtime]
            if newer:
                say(f"note: the netlist is older than {', '.join(newer)}")
            args.netlist = NETLIST
    else:
        say("a netlist is given, so the RTL is not simulated")

    # Compile the netlist
    # A final netlist is flat, so the testbench probes the clock and reset
    # unit by its escaped names there.
    if not compiled:
        if not args.netlist.is_file():
            finish(False, f"no netlist at {args.netlist}")
        flat = re.search(r"^module\s+\\?clk_rst\b", args.netlist.read_text(), re.M) is None

        # Clock the divider at the root
        # The divider flip-flops are clocked ahead of the tree, so that the
        # divided clocks reach their registers with clk_core. Without their
        # output delay the divided clocks rise in the same instant as clk_core
        # here, and every crossing keeps its data one delay after the edge.
        netlist = root_registers(args.netlist, models[0], args.work)
        if args.remove:
            netlist = netlist_without(netlist, args.remove, args.work)
        say(f"compiling the {'flat' if flat else 'hierarchical'} netlist {args.netlist}")
        compiled, errors = compile_design([TESTBENCH, netlist] + models, image,
                                          ["FLAT_NETLIST"] if flat else [])
        design = "netlist"
        if not compiled:
            for line in errors[:10]:
                print(f"  {line}", flush=True)
            finish(False, "Icarus cannot read the netlist")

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
    if args.remove:
        say(f"note: instance {args.remove} was taken out on purpose")
    finish(verdict == "PASS" and process.returncode == 0 and not args.remove, f"{design} simulation: {verdict}")


if __name__ == "__main__":
    main()
