#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
STDCELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
                 "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_0-9$']+|\S")
STARTED = time.monotonic()


class CheckError(Exception):
    pass


def say(tool, text):
    print(f"{tool}: [{time.monotonic() - STARTED:6.0f} s] {text}", flush=True)


def write_netlist(database, work, tool):
    netlist = work / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    say(tool, f"writing the netlist of {database}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists() or netlist.stat().st_size == 0:
        raise CheckError(f"openroad could not write the netlist of {database}, see {work}/write_netlist.log")
    return netlist


def strip_timing(module):
    # Drive the delayed copies of the inputs straight from the pins
    declared = re.search(r"^\s*wire (delayed_\w+(?:,\s*delayed_\w+)*);", module, re.M)
    assigns = ""
    if declared:
        for name in (part.strip() for part in declared.group(1).split(",")):
            assigns += f"\tassign {name} = {name[len('delayed_'):]};\n"
    return re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n" + assigns, module, flags=re.S)


def write_cell_models(work):
    # Copy the RVT models under the LVT and SLVT names as well
    # Flip-flop and latch outputs get 0.1 ns of delay, because clock buffers
    # and gates are zero-delay in simulation and would otherwise race the
    # data they clock. The timing checks are left out, with the gates that
    # only compute their conditions, because Icarus evaluates those gates on
    # every input change.
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = work / "cells.v"
    parts = []
    for name in STDCELL_FILES + ["empty"]:
        path = stdcell / (f"asap7sc7p5t_{name}.v" if name != "empty" else "empty.v")
        if not path.exists():
            raise CheckError(f"no cell models at {path}")
        text = re.sub(r"module .*?endmodule", lambda match: strip_timing(match.group(0)), path.read_text(), flags=re.S)
        text = re.sub(r"^(\s*)buf \((QN|Q), ", r"\1buf #(0.1) (\2, ", text, flags=re.M)
        for flavour in ["R", "L", "SL"]:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    models.write_text("\n".join(parts))
    return models


def compile_bench(work, bench, netlist, top, tool):
    models = write_cell_models(work)
    image = work / f"{top}.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image), str(bench), str(models),
               str(ROOT / "sim/fakeregfile_128x64.v"), str(netlist)]
    say(tool, f"compiling {netlist.name} with Icarus")
    result = subprocess.run(command, capture_output=True, text=True)
    log = [line for line in (result.stdout + result.stderr).splitlines()
           if "ifnone with an edge-sensitive path" not in line]
    (work / "compile.log").write_text("\n".join(log) + "\n")
    if result.returncode != 0 or not image.exists():
        print("\n".join(log[:20]))
        raise CheckError(f"Icarus could not compile {netlist}, see {work}/compile.log")
    return image


def run_bench(image, runs, tool):
    # Run each argument list in its own vvp and pass the bench's lines
    # through with a wall-clock stamp
    say(tool, f"simulating {image.name} in {len(runs)} run{'s' if len(runs) > 1 else ''}")
    results = [None] * len(runs)

    def follow(number, arguments):
        label = f"run {number}: " if len(runs) > 1 else ""
        process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", str(image)] + arguments,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(f"{tool}: "):
                say(tool, label + line[len(tool) + 2:])
            elif line.strip() and "$finish called" not in line:
                print(label + line, flush=True)
        process.wait()
        results[number] = (process.returncode, lines)

    threads = [threading.Thread(target=follow, args=(number, arguments)) for number, arguments in enumerate(runs)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def read_netlist(netlist):
    # Read every instance and port assignment, with net names as written
    tokens = TOKEN.findall(netlist.read_text())
    instances = {}
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word in ("module", "input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue

        # Keep a port assignment as a buffer between its two nets
        if word == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            target = "".join(tokens[position + 1:equals])
            instances[f"assign {target}"] = ("ASSIGN", {"A": "".join(tokens[equals + 1:end]), "Y": target})
            position = end + 1
            continue
        if word == "endmodule":
            position += 1
            continue
        cell, name = word, tokens[position + 1]
        position += 2
        if tokens[position] != "(":
            raise CheckError(f"cannot read the netlist near instance {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CheckError(f"cannot read the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            expression = []
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            pins[pin] = "".join(expression)
        position += 2
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def connectivity(instances):
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def is_buffer(cell):
    return re.match(r"(BUF|HB|ASSIGN)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def source_of(net, instances, drivers):
    # Walk back through buffers to the port or cell that drives a net
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not is_buffer(cell):
            return f"{name}/{pin}"
        net = pins.get("A", "")
    return net


def chain_step(net, instances, loads, inverted=0, cells=0, seen=None):
    # Find what a link net reaches through buffers and inverters
    seen = set() if seen is None else seen
    reached = []
    if net in seen:
        return reached
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if cell.startswith("SDF") and pin == "SI":
            reached.append((name, pin, inverted, cells))
        elif name.startswith("scan_out_gate_") and pin in ("A", "B"):
            reached.append((name, pin, inverted, cells))
        elif is_buffer(cell) and pin == "A":
            counted = cells + (cell != "ASSIGN")
            reached += chain_step(pins.get("Y", ""), instances, loads, inverted, counted, seen)
        elif is_inverter(cell) and pin == "A":
            reached += chain_step(pins.get("Y", ""), instances, loads, inverted ^ 1, cells + 1, seen)
    return reached


def drives_port(net, port, instances, loads):
    # Follow buffers from a net to an output port
    seen = set()
    while net != port:
        if net in seen:
            return False
        seen.add(net)
        following = [name for name, pin in loads.get(net, []) if pin == "A" and is_buffer(instances[name][0])]
        if len(following) != 1:
            return False
        net = instances[following[0]][1].get("Y", "")
    return True


def trace_chain(index, instances, loads, drivers):
    head_gate = f"scan_in_gate_{index}"
    if head_gate not in instances:
        raise CheckError(f"chain {index}: no instance {head_gate}")
    cell, pins = instances[head_gate]
    sources = {source_of(pins.get(pin, ""), instances, drivers) for pin in ("A", "B")}
    if not cell.startswith("AND2") or sources != {f"scan_in[{index}]", "scan_en"}:
        raise CheckError(f"chain {index}: {head_gate} is not an AND2 of scan_in[{index}] and scan_en")

    # Follow QN to the next SI until the scan_out gate
    flops = []
    on_chain = set()
    inverted = 0
    link_cells = 0
    net = pins.get("Y", "")
    where = head_gate
    while True:
        reached = chain_step(net, instances, loads)
        if not reached:
            raise CheckError(f"chain {index}: the link after {where} reaches no SI and no scan_out gate")
        if len(reached) > 1:
            names = ", ".join(name for name, _, _, _ in reached[:4])
            raise CheckError(f"chain {index}: the link after {where} reaches {len(reached)} ends ({names})")
        name, pin, link_inverted, cells = reached[0]
        inverted ^= link_inverted
        link_cells += cells
        cell, pins = instances[name]
        if name.startswith("scan_out_gate_"):
            break
        if name in on_chain:
            raise CheckError(f"chain {index}: the chain loops back to {name}")
        on_chain.add(name)
        flops.append((name, cell.startswith("SDFL")))
        inverted ^= 1
        net = pins.get("QN", "")
        where = name

    # Check the gate onto scan_out
    port = f"scan_out[{index}]"
    other = source_of(pins.get("B" if pin == "A" else "A", ""), instances, drivers)
    if name != f"scan_out_gate_{index}" or not cell.startswith("AND2") or other != "scan_en":
        raise CheckError(f"chain {index}: the chain ends at {name}, not at an AND2 with scan_en for {port}")
    if not drives_port(pins.get("Y", ""), port, instances, loads):
        raise CheckError(f"chain {index}: {name} does not drive {port}")
    if not flops:
        raise CheckError(f"chain {index}: the chain holds no flip-flop")
    return flops, inverted, link_cells


def latency(flops):
    # Cycles from a bit at scan_in to the same bit at scan_out, with the
    # input changed a quarter period after the rising edge and the output
    # sampled three quarters after it
    moment = 0.25
    for _, falling in flops:
        if falling:
            moment = math.floor(moment - 0.5) + 1.5
        else:
            moment = math.floor(moment) + 1.0
    return math.floor(moment - 0.75) + 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("source", nargs="?", default=str(ROOT / "build/rtmr/final.odb"),
                        help="database (.odb) or netlist (.v), default build/rtmr/final.odb")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"), help="folder for the run's files")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, CHAINS + 1), metavar="N",
                        help="simulations run side by side, 4 by default")
    options = parser.parse_args()
    tool = "scan_shift"
    work = Path(options.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    source = Path(options.source).absolute()

    try:
        # Netlist
        if not source.exists():
            raise CheckError(f"{source} does not exist")
        netlist = write_netlist(source, work, tool) if source.suffix == ".odb" else source
        say(tool, f"reading {netlist}")
        instances = read_netlist(netlist)
        loads, drivers = connectivity(instances)
        flip_flops = [cell for cell, _ in instances.values() if re.match(r"(SDF|DFF|DHL|DLL)", cell)]
        scan_flops = [cell for cell in flip_flops if cell.startswith("SDF")]
        say(tool, f"{len(instances)} instances, {len(flip_flops)} flip-flops and latches, "
                  f"{len(scan_flops)} of them scan flip-flops")

        # Trace every chain from its scan_in gate
        chains = []
        failures = []
        for index in range(CHAINS):
            try:
                flops, inverted, link_cells = trace_chain(index, instances, loads, drivers)
            except CheckError as error:
                failures.append(str(error))
                say(tool, f"FAIL {error}")
                continue
            falling = sum(1 for _, edge in flops if edge)
            chains.append((index, len(flops), latency(flops), inverted))
            say(tool, f"chain {index:2d}: {len(flops):5d} flops ({falling} falling-edge), "
                      f"{link_cells} buffers and inverters on the links, head {flops[0][0]}, tail {flops[-1][0]}")
        if failures:
            raise CheckError(f"{len(failures)} of {CHAINS} chains cannot be traced")
        on_chains = sum(length for _, length, _, _ in chains)
        if on_chains != len(flip_flops):
            raise CheckError(f"{on_chains} of {len(flip_flops)} flip-flops and latches lie on a chain")
        say(tool, f"all {on_chains} flip-flops lie on the {CHAINS} chains")

        # Shift, with the chains dealt out over the runs
        # A chain that is not shifted in a run holds unknown bits, which do
        # not toggle, so each run simulates a quarter of the activity.
        image = compile_bench(work, ROOT / "sim/scan_shift_tb.sv", netlist, "scan_shift_tb", tool)
        arguments = [f"+seed={options.seed}"]
        for index, length, delay, inverted in chains:
            arguments += [f"+length{index}={length}", f"+delay{index}={delay}", f"+invert{index}={inverted}"]
        runs = []
        for number in range(options.jobs):
            mask = sum(1 << index for index in range(number, CHAINS, options.jobs))
            runs.append(arguments + [f"+chains={mask:04x}"])
        results = run_bench(image, runs, tool)
        failed_runs = [number for number, (code, lines) in enumerate(results)
                       if code != 0 or "scan_shift: PASS" not in lines]
        if failed_runs:
            raise CheckError(f"the shift simulation failed in run {', '.join(map(str, failed_runs))}")
    except CheckError as error:
        say(tool, f"FAIL {error}")
        return 1
    say(tool, f"PASS, {CHAINS} chains of {on_chains} flip-flops in all shift correctly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
