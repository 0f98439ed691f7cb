#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import bisect
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "fast"]
MODES = {"func": "slow", "shift": "fast"}
VIEWS = ["espinho.gds", "espinho.lef", "espinho.v", "espinho_func.sdc", "espinho_shift.sdc"] + \
        [f"espinho_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
MARGIN_NS = 0.020
MARGIN_SHARE = 0.01
TIME_LIMIT_S = 1800
PORT_CLOCKS = ["clk_core", "clk_spi"]
THREADS = 4


def say(text):
    print(f"views_check: {text}", flush=True)


def finish(passed, text):
    say(text)
    print("PASS" if passed else "FAIL", flush=True)
    sys.exit(0 if passed else 1)


def openroad(step, log, **settings):
    """One OpenROAD session of scripts/views_check.tcl; its output lines."""
    env = dict(os.environ, CHECK_STEP=step, **{f"CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    command = ["openroad", "-exit", "-no_splash", "-threads", str(THREADS), str(ROOT / "scripts/views_check.tcl")]
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        finish(False, "openroad is not installed")
    watchdog = threading.Timer(TIME_LIMIT_S, process.kill)
    watchdog.start()
    output = process.communicate()[0]
    watchdog.cancel()
    log.write_text(output)
    if time.monotonic() - started >= TIME_LIMIT_S:
        finish(False, f"the {step} session was stopped after {TIME_LIMIT_S} s, see {log}")
    if process.returncode != 0:
        for line in output.splitlines()[-10:]:
            print(f"  {line}", flush=True)
        finish(False, f"the {step} session ended with exit {process.returncode}, see {log}")
    say(f"{step} session finished in {time.monotonic() - started:.0f} s")
    return output.splitlines()


def complaints(lines):
    return [line for line in lines if re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line)]


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    """Parse a group body from just after its '{'; returns (group, position)."""
    group = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
    return group, position + 1


def read_liberty(path):
    """Pins of the cell espinho: direction, capacitance and timing groups."""
    tokens = liberty_tokens(path.read_text())
    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    start = tokens.index("{")
    library, _ = liberty_group(tokens, start + 1)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["arguments"][0] for cell in cells] != ["espinho"]:
        raise ValueError(f"cells {[cell['arguments'][0] for cell in cells]}, wanted espinho alone")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else \
            [child for child in group["groups"] if child["type"] == "pin"] if group["type"] == "bus" else []
        for pin in members:
            arcs = []
            for timing in (child for child in pin["groups"] if child["type"] == "timing"):
                tables = {}
                for table in timing["groups"]:
                    values = [float(value) for item in table["attributes"].get("values", []) for value in item.split(",")]
                    index = [float(value) for item in table["attributes"].get("index_1", []) for value in item.split(",")]
                    tables[table["type"]] = (index, values)
                arcs.append({"related": timing["attributes"].get("related_pin", ""),
                             "type": timing["attributes"].get("timing_type", ""), "tables": tables})
            pins[pin["arguments"][0]] = {"direction": pin["attributes"].get("direction", ""),
                                         "capacitance": float(pin["attributes"].get("capacitance", 0)),
                                         "arcs": arcs}
    return pins


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def port_loads(sdc):
    loads = {}
    for match in re.finditer(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", sdc.read_text()):
        loads[match.group(2)] = float(match.group(1))
    return loads


def alter_liberty(source, target, port, shift):
    """Copy of a Liberty view with the first value of one port's first arc moved."""
    text = source.read_text()
    start = text.find(f'pin("{port}")')
    if start < 0:
        finish(False, f"no pin {port} in {source}")
    match = re.compile(r'values\("(-?[\d.]+)').search(text, start)
    old = float(match.group(1))
    target.write_text(text[:match.start(1)] + f"{old + shift:.5f}" + text[match.end(1):])
    say(f"fault: {port} in a copy of {source.name} moved from {old:.5f} to {old + shift:.5f} ns")


def top_ports(netlist):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(netlist) as text:
        for line in text:
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), match.group(4),
                              (int(match.group(2)), int(match.group(3))) if match.group(2) else None))
            elif ports and re.match(r"^\s*(wire|sg13g2|RM_|assign)", line):
                break
    return ports


def write_wrapper(path, ports):
    declarations = []
    connections = []
    for direction, name, bounds in ports:
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        declarations.append(f"    {direction} {width}{name};")
        connections.append(f"        .{name}({name})")
    path.write_text("\n".join(["module chip (" + ", ".join(name for _, name, _ in ports) + ");",
                               *declarations, "", "    espinho u_block (", ",\n".join(connections), "    );",
                               "endmodule", ""]))


def main():
    global THREADS
    parser = argparse.ArgumentParser(description="Check each hand-off view once as a chip reads it")
    parser.add_argument("--views", type=Path, default=ROOT / "build/views")
    parser.add_argument("--odb", type=Path, required=True, help="final database that the views were written from")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/views")
    parser.add_argument("--alter", metavar="PORT",
                        help="move the first value of one port's first arc in a copy of the slow view, which must fail")
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()
    THREADS = args.threads
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    views = args.views.resolve()
    faults = []
    notes = []

    # Check that every view is there
    for name in VIEWS:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            finish(False, f"missing or empty view {path}")
    if not args.odb.is_file():
        finish(False, f"no database at {args.odb}")
    say(f"{len(VIEWS)} views in {views}")
    liberty = {corner: views / f"espinho_{corner}.lib" for corner in CORNERS}
    if args.alter:
        liberty["slow"] = work / "espinho_slow_altered.lib"
        alter_liberty(views / "espinho_slow.lib", liberty["slow"], args.alter, 0.25)

    # Check the GDS against the LEF
    lef_size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (views / "espinho.lef").read_text(), re.M)
    if not lef_size:
        finish(False, "the LEF gives no SIZE")
    lef_size = (float(lef_size.group(1)), float(lef_size.group(2)))
    try:
        import klayout.db as layout_db
    except ImportError:
        finish(False, "the klayout module is not installed in this Python")
    say("reading espinho.gds")
    layout = layout_db.Layout()
    layout.read(str(views / "espinho.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["espinho"]:
        faults.append(f"GDS top cells {tops}, wanted espinho")
    else:
        box = layout.top_cell().dbbox()
        say(f"GDS espinho {box.width():.2f} x {box.height():.2f} um, LEF {lef_size[0]:.2f} x {lef_size[1]:.2f} um")
        if abs(box.width() - lef_size[0]) > 0.01 or abs(box.height() - lef_size[1]) > 0.01:
            faults.append("the GDS and the LEF differ in size")

    # Load the LEF and each Liberty view in a chip netlist
    ports = top_ports(views / "espinho.v")
    if not ports:
        finish(False, "no port found in espinho.v")
    wrapper = work / "chip.v"
    write_wrapper(wrapper, ports)
    port_names = sorted(f"{name}[{bit}]" if bounds else name for _, name, bounds in ports
                        for bit in (range(min(bounds), max(bounds) + 1) if bounds else [None]))
    for corner in CORNERS:
        copy = work / "load" / corner
        copy.mkdir(parents=True, exist_ok=True)
        for name in ["espinho.lef", f"espinho_{corner}.lib"]:
            shutil.copyfile(liberty[corner] if name.endswith(".lib") else views / name, copy / name)
        say(f"loading the LEF and the {corner} Liberty view in a chip netlist")
        lines = openroad("load", work / f"load_{corner}.log", views=copy, corner=corner, wrapper=wrapper)
        for line in complaints(lines):
            faults.append(f"{corner} load: {line}")
        listed = {}
        for line in lines:
            match = re.match(r"views_check: (LEF pins|LEF supplies|Liberty ports) (.*)", line)
            if match:
                listed[match.group(1)] = sorted(match.group(2).replace("{", "").replace("}", "").split())
        supplies = [name for name in listed.get("LEF supplies", []) if name in listed.get("Liberty ports", [])]
        if supplies:
            notes.append(f"{corner}: the Liberty lists the supplies {' '.join(supplies)} as signal pins")
            listed["Liberty ports"] = [name for name in listed["Liberty ports"] if name not in supplies]
        if sorted(listed.get("LEF pins", [])) != port_names:
            faults.append(f"{corner}: the LEF pins differ from the netlist ports")
        buses = {name for _, name, bounds in ports if bounds}
        if set(listed.get("Liberty ports", [])) != set(port_names) | buses:
            faults.append(f"{corner}: the Liberty ports differ from the netlist ports")
        say(f"{corner}: {len(listed.get('LEF pins', []))} LEF pins against {len(port_names)} netlist port bits, "
            f"{len(listed.get('Liberty ports', []))} Liberty ports and buses against {len(port_names) + len(buses)}")

    # Compare each Liberty arc with the database's own timing
    loads = port_loads(views / "espinho_func.sdc")
    for corner in CORNERS:
        try:
            pins = read_liberty(liberty[corner])
        except (ValueError, IndexError) as error:
            finish(False, f"cannot read {liberty[corner]}: {error}")
        requests = []
        expected = {}
        for port, pin in sorted(pins.items()):
            for arc in pin["arcs"]:
                if arc["related"] not in PORT_CLOCKS:
                    if arc["related"]:
                        notes.append(f"{corner}: {arc['type']} arc of {port} from {arc['related']} is not compared")
                    continue
                if arc["type"] in ("setup_rising", "hold_rising"):
                    side = arc["type"].split("_")[0]
                    for rf in ("rise", "fall"):
                        table = arc["tables"].get(f"{rf}_constraint")
                        if table:
                            expected[(side, port, arc["related"], rf)] = table[1][0]
                    request = f"input {port} {arc['related']}"
                elif arc["type"] == "rising_edge" and pin["direction"] == "output":
                    load = pin["capacitance"] + loads.get(port, 0.0)
                    for rf in ("rise", "fall"):
                        table = arc["tables"].get(f"cell_{rf}")
                        if table:
                            expected[("output", port, arc["related"], rf)] = interpolate(*table, load)
                    request = f"output {port} {arc['related']}"
                else:
                    notes.append(f"{corner}: {arc['type']} arc of {port} is not compared")
                    continue
                if request not in requests:
                    requests.append(request)
        silent = sorted(port for port, pin in pins.items()
                        if not pin["arcs"] and port not in ("VDD", "VSS"))
        request_file = work / f"requests_{corner}.txt"
        request_file.write_text("\n".join(requests) + "\n")
        reference_file = work / f"reference_{corner}.txt"
        reference_file.unlink(missing_ok=True)
        say(f"timing {len(requests)} ports of {args.odb} at the {corner} corner for {len(expected)} Liberty values")
        openroad("reference", work / f"reference_{corner}.log", views=views, corner=corner, odb=args.odb.resolve(),
                 spef=views / f"espinho_{corner}.spef", sdc=views / "espinho_func.sdc",
                 requests=request_file, out=reference_file)
        if not reference_file.is_file():
            finish(False, f"the reference session wrote no {reference_file}")
        measured = {}
        for line in reference_file.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                finish(False, f"cannot read '{line}' in {reference_file}")
            measured[tuple(fields[:4])] = float(fields[4])
        worst = (0.0, None)
        for key in sorted(set(expected) | set(measured)):
            if key not in measured:
                faults.append(f"{corner}: the Liberty has {' '.join(key)} = {expected[key]:.3f} ns, the database no path")
                continue
            if key not in expected:
                faults.append(f"{corner}: the database times {' '.join(key)} = {measured[key]:.3f} ns, the Liberty has no arc")
                continue
            difference = expected[key] - measured[key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > MARGIN_NS + MARGIN_SHARE * abs(measured[key]):
                faults.append(f"{corner}: {' '.join(key)} reads {expected[key]:.3f} ns in the Liberty and "
                              f"{measured[key]:.3f} ns in the database")
        if worst[1]:
            say(f"{corner}: {len(expected)} Liberty values, worst difference {worst[0] * 1000:+.1f} ps at "
                f"{' '.join(worst[1])}")
        if silent:
            notes.append(f"{corner}: no arc on {len(silent)} ports: {' '.join(silent)}")

    # Read each mode's constraints against the netlist
    for mode, corner in MODES.items():
        say(f"reading the {mode} constraints and the {corner} parasitics against the netlist")
        lines = openroad("sdc", work / f"sdc_{mode}.log", views=views, corner=corner, mode=mode, work=work)
        reading = False
        reading_sdc = False
        for line in lines:
            if line.startswith("views_check: reading espinho_"):
                reading = True
                reading_sdc = line.endswith(".sdc")
            elif line.startswith("views_check: constraints read"):
                reading = False
            elif reading and complaints([line]):
                faults.append(f"{mode} {'constraints' if reading_sdc else 'parasitics'}: {line}")
            match = re.match(r"views_check: clocks (.*)", line)
            if match:
                say(f"{mode}: clocks {match.group(1)}")
            match = re.match(r"views_check: drivers on a net without parasitics (\d+), partly without (\d+)", line)
            if match:
                say(f"{corner} parasitics: {match.group(1)} drivers without parasitics, {match.group(2)} partly")
                if int(match.group(1)) or int(match.group(2)):
                    faults.append(f"{corner} parasitics: {match.group(1)} drivers without parasitics, "
                                  f"{match.group(2)} partly")
        if not any(line.startswith("views_check: drivers on a net") for line in lines):
            faults.append(f"{corner} parasitics: no annotation count")

    # Give the verdict
    for note in notes:
        say(f"note: {note}")
    for fault in faults[:40]:
        say(f"FAULT {fault}")
    if args.alter:
        say(f"note: {args.alter} was altered on purpose")
    finish(not faults and not args.alter, f"{len(faults)} faults, margin {MARGIN_NS * 1000:.0f} ps "
                                          f"plus {MARGIN_SHARE:.0%} of the value")


if __name__ == "__main__":
    main()
