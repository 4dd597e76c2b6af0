#!/usr/bin/env python3
"""Scan shift simulation through every chain of a shrew_gcd netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/scan_shift_tb.sv"
MODELS = [ROOT / "tb/clock_gate_models.v", ROOT / "tb/sram_models.v"]
BUILD_JOBS = 3


class ScanError(Exception):
    pass


def read_liberty(path):
    """Pin directions and output functions of every cell, and its flop kind."""
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = {"inputs": set(), "outputs": {}, "sequential": False, "clock_gate": False}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(pg_pin|bus|bundle)\s*\(", line):
            pin = None
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
            continue
        if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            cell["clock_gate"] = True
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            if match.group(1) == "input":
                cell["inputs"].add(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, "")
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None and pin in cell["outputs"]:
            cell["outputs"][pin] = match.group(1).replace(" ", "")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")


def read_netlist(path):
    """Top ports, and each instance's master and scalar pin connections."""
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def name_at(index):
        # a name with an optional bit select, or a constant
        token = tokens[index]
        name = token[1:] if token.startswith("\\") else token
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    ports = {}
    instances = {}
    assigns = []
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = position
            while tokens[end] != ";":
                end += 1
            if token != "wire":
                ports[tokens[end - 1].lstrip("\\")] = token
            position = end + 1
        elif token == "assign":
            target, position = name_at(position + 1)
            source, position = name_at(position + 1)
            assigns.append((source, target))
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                elif tokens[position] == "{":
                    depth = 0
                    while True:
                        depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                    position += 1
                else:
                    pins[pin], position = name_at(position)
                    position += 1
            position += 2
            instances[name] = (master, pins)
    return ports, instances, assigns


def trace_chains(ports, instances, assigns, cells):
    """Each chain's flops in shift order, its polarity and its clock port."""
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                drivers[net] = (name, pin)
            elif pin in cell["inputs"]:
                loads.setdefault(net, []).append((name, pin))
    for source, target in assigns:
        drivers[target] = ("assign", source)
        loads.setdefault(source, []).append(("assign", target))

    def passes(name, pin):
        # output net and inversion of a one-input buffer or inverter, else None
        if name == "assign":
            return pin, False
        master, pins = instances[name]
        cell = cells[master]
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1 or cell["sequential"]:
            return None
        output, function = next(iter(cell["outputs"].items()))
        if function.strip("()") == pin:
            return pins.get(output), False
        if function.strip("()") == f"!{pin}":
            return pins.get(output), True
        return None

    def reach(net):
        # scan inputs and top ports behind buffers and inverters, with polarity
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if ports.get(net.split("[")[0]) == "output":
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                if name != "assign" and pin == "SCD" and cells[instances[name][0]]["sequential"]:
                    found.append(("flop", name, inverted))
                    continue
                step = passes(name, pin)
                if step is not None:
                    stack.append((step[0], inverted != step[1]))
        return found

    def clock_port(net):
        # back through buffers and clock gates to a port
        for _ in range(100):
            if net.split("[")[0] in ports:
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            master, pins = instances[name]
            cell = cells[master]
            if cell["clock_gate"]:
                net = pins.get("CLK")
            elif len(cell["inputs"]) == 1 and not cell["sequential"]:
                net = pins.get(next(iter(cell["inputs"])))
            else:
                return None
        return None

    chains = []
    on_chain = set()
    problems = []
    for index in range(CHAINS):
        flops = []
        inverted = False
        net = f"scan_in[{index}]"
        while True:
            found = reach(net)
            next_flops = [entry for entry in found if entry[0] == "flop"]
            out_ports = [entry for entry in found if entry[0] == "port" and entry[1].startswith("scan_out[")]
            where = flops[-1] if flops else f"scan_in[{index}]"
            if len(next_flops) > 1 or (next_flops and out_ports):
                reached = ", ".join(entry[1] for entry in next_flops + out_ports)
                problems.append(f"chain {index}: {where} reaches {reached}")
                break
            if next_flops:
                _, name, step_inverted = next_flops[0]
                if name in on_chain:
                    problems.append(f"chain {index}: {name} is reached a second time")
                    break
                flops.append(name)
                on_chain.add(name)
                inverted = inverted != step_inverted
                net = instances[name][1].get("Q")
                continue
            if len(out_ports) != 1 or out_ports[0][1] != f"scan_out[{index}]":
                reached = ", ".join(entry[1] for entry in out_ports) or "no scan output"
                problems.append(f"chain {index}: ends at {where}, which reaches {reached}")
                break
            inverted = inverted != out_ports[0][2]
            break
        clocks = sorted({clock_port(instances[name][1].get("CLK")) or "unknown" for name in flops})
        chains.append({"flops": flops, "inverted": inverted, "clocks": clocks})

    scan_flops = [name for name, (master, pins) in instances.items()
                  if master in cells and cells[master]["sequential"] and "SCD" in cells[master]["inputs"]]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, among them {', '.join(sorted(missing)[:3])}")
    return chains, len(scan_flops), unknown, problems


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        raise ScanError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of shrew_gcd")
    parser.add_argument("--build", default="build/scan", help="folder for models, model build and logs")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY))
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # cell models from Liberty
    # Yosys writes a model for every cell whose outputs have a function. The
    # clock gate's output has a state function instead, so yosys leaves the
    # cell out and tb/ holds its model.
    models = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {models}"],
        build / "cells.log")

    # chains
    cells = read_liberty(arguments.liberty)
    ports, instances, assigns = read_netlist(arguments.netlist)
    chains, scan_flop_count, unknown, problems = trace_chains(ports, instances, assigns, cells)
    print(f"scan netlist: {arguments.netlist}, {len(instances)} cells, {scan_flop_count} scan flops")
    if unknown:
        print(f"scan netlist: cells without Liberty, left to their models: {', '.join(unknown)}")
    for index, chain in enumerate(chains):
        polarity = ", inverted" if chain["inverted"] else ""
        print(f"trace: chain {index}, {len(chain['flops'])} flops on {' '.join(chain['clocks'])}{polarity}")
    if problems:
        for problem in problems:
            print(f"trace: {problem}")
        print("SCAN SHIFT FAIL")
        return 1

    # Verilator model, one thread
    objects = build / "obj"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--threads", "1",
         "-j", str(BUILD_JOBS), "--x-assign", "0", "--x-initial", "0", "--timescale", "1ns/1ps",
         "--top-module", "scan_shift_tb", "--Mdir", str(objects), "-o", "scan_shift_tb",
         str(BENCH), *map(str, MODELS), str(models), arguments.netlist], build / "verilator.log")
    built = time.monotonic()

    # shift
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={int(chain['inverted'])}"]
    log = build / "shift.log"
    run([str(objects / "scan_shift_tb"), *plusargs], log)
    finished = time.monotonic()

    lines = Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "mismatch:")):
            print(line)
    print(f"time: model build {built - started:.0f} s, shift {finished - built:.0f} s")
    verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if verdict != ["SCAN SHIFT PASS"]:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(error)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
