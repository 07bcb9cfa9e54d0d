#!/usr/bin/env python3
# Cells and area per unit

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]*)"?\s*\)|\b(area|direction)\s*:\s*"?([\w.+-]+)')
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
UNNAMED = re.compile(r"(_\d+_|\$.*)$")
LANE_SCOPE = re.compile(r"gen_lane\[(\d+)\]\.(.*)")
INDEX = re.compile(r"\[\d+\]$")
CORNER_TAG = re.compile(r"_(FF|SS)_")

# Give output ports the unit that drives them in the RTL. Other ports (scan_out is tied off) count as top.
PORT_UNITS = [
    (re.compile(r"tx_(?:data|valid)(\d+)$"), "gen_lane[{0}].lane_pipe.tx_port.port"),
    (re.compile(r"s_axi_\w+$"), "axi_slave.port"),
]

UNATTRIBUTED = ("", "unattributed")


def say(text):
    print(f"unit_cells: {text}", flush=True)


def fail(text):
    print(f"unit_cells: FAIL {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def unit_of(path):
    path = path.lstrip("\\").split("$", 1)[0]
    match = LANE_SCOPE.match(path)
    if match:
        lane, rest = int(match[1]), match[2]
        parts = rest.split(".")
        if parts[0] == "lane_pipe":
            parts = parts[1:] if len(parts) > 2 else ["lane_pipe"]
        elif len(parts) == 1:
            parts = ["lane"]
        return ("lane", INDEX.sub("", parts[0])), lane
    parts = path.split(".")
    if len(parts) == 1:
        return ("top", "top"), None
    return ("top", INDEX.sub("", parts[0])), None


def port_unit(port):
    for pattern, path in PORT_UNITS:
        match = pattern.match(port)
        if match:
            return unit_of(path.format(*match.groups()))
    return ("top", "top"), None


# Read areas and output pins

def read_liberty(lib_dir):
    files = sorted(p for p in lib_dir.iterdir()
                   if p.name.endswith((".lib", ".lib.gz")) and not CORNER_TAG.search(p.name))
    if not files:
        fail(f"no Liberty files without an FF or SS corner tag in {lib_dir}")
    masters = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                pin = None
                if name in masters:
                    cell = None
                else:
                    cell = masters[name] = {"area": None, "outputs": set()}
            elif group:
                pin = name if group != "pg_pin" else None
            elif cell is None:
                continue
            elif attribute == "area" and pin is None:
                cell["area"] = float(value)
            elif attribute == "direction" and pin is not None and value == "output":
                cell["outputs"].add(pin)
    say(f"read {len(masters)} masters from {len(files)} Liberty files in {lib_dir}")
    return masters


# Parse the netlist

def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Expression:
    def __init__(self, tokens, widths, where):
        self.tokens = tokens
        self.position = 0
        self.widths = widths
        self.where = where

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.where}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def bits(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.bits())
                if self.take() == "}":
                    return result
        if "'" in token:
            size = token.split("'")[0]
            return [None] * int(size or 32)
        if token[0] == "\\":
            name = token[1:]
        elif token[0].isalpha() or token[0] == "_":
            name = token
        else:
            fail(f"{self.where}: unexpected '{token}' in a connection")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif self.widths.get(name):
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read netlist {path}: {error}")

    statements = [s.strip() for s in strip_comments(text).split(";")]
    while statements and not statements[-1]:
        statements.pop()
    if not statements or statements[-1] != "endmodule":
        fail(f"{path} does not end with endmodule, so it is truncated or not a netlist")
    modules = [s for s in statements if re.match(r"(endmodule\s+)?module\b", s)]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has exactly one")
    top = re.match(r"(?:endmodule\s+)?module\s+(\S+?)\s*\(", modules[0])

    widths = {}
    outputs = []
    aliases = []
    cells = {}
    instances = 0
    for number, statement in enumerate(statements):
        if not statement or statement == "endmodule" or re.match(r"module\b", statement):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (n.strip().lstrip("\\") for n in names.split(",")):
                widths[name] = (int(high), int(low)) if high is not None else None
                if kind == "output":
                    outputs.append(name)
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            aliases.append((left, right, number))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: cannot parse statement {number + 1}: {statement[:80]!r}")
        master, name, body = instance.groups()
        name = name.lstrip("\\")
        tokens = NETLIST_TOKEN.findall(body)
        reader = Expression(tokens, widths, f"{path}: instance {name}")
        pins = []
        while reader.peek() is not None:
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            bits = reader.bits() if reader.peek() != ")" else []
            reader.take(")")
            pins.append((pin, bits))
            if reader.peek() == ",":
                reader.take()
        instances += 1
        cells[name] = (master, pins)

    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right, number in aliases:
        left_bits = Expression(NETLIST_TOKEN.findall(left), widths, f"{path}: assign").bits()
        right_bits = Expression(NETLIST_TOKEN.findall(right), widths, f"{path}: assign").bits()
        if len(left_bits) != len(right_bits):
            fail(f"{path}: assign statement {number + 1} has {len(left_bits)} bits on the left, {len(right_bits)} on the right")
        for a, b in zip(left_bits, right_bits):
            if a is not None and b is not None and find(a) != find(b):
                parent[find(a)] = find(b)

    port_bits = {}
    for port in outputs:
        for bit in Expression([port], widths, f"{path}: port {port}").bits():
            port_bits[find(bit) if parent else bit] = port
    if parent:
        cells = {name: (master, [(pin, [find(b) if b else b for b in bits]) for pin, bits in pins])
                 for name, (master, pins) in cells.items()}
    return top[1] if top else "?", cells, instances, port_bits


# Attribute cells to units

def attribute(cells, masters, port_bits):
    names = list(cells)
    count = len(names)
    named = [not UNNAMED.match(name) for name in names]
    units = [None] * count
    lanes = set()
    for i, name in enumerate(names):
        if named[i]:
            units[i], lane = unit_of(name)
            if lane is not None:
                lanes.add(lane)

    # Number the sinks, named cells first then output port bits
    port_ids = {}
    sink_units = {}
    for bit, port in port_bits.items():
        port_ids[bit] = count + len(port_ids)
        sink_units[port_ids[bit]] = port_unit(port)[0]

    loads = defaultdict(list)
    driven = [[] for _ in range(count)]
    for i, name in enumerate(names):
        master, pins = cells[name]
        outputs = masters[master]["outputs"]
        for pin, bits in pins:
            for bit in bits:
                if bit is None:
                    continue
                if pin in outputs:
                    driven[i].append(bit)
                else:
                    loads[bit].append(i)

    successors = [None] * count
    sinks = [None] * count
    for i in range(count):
        if named[i]:
            continue
        next_cells, reached = set(), set()
        for bit in driven[i]:
            for load in loads.get(bit, ()):
                (reached if named[load] else next_cells).add(load)
            if bit in port_ids:
                reached.add(port_ids[bit])
        successors[i] = next_cells
        sinks[i] = reached

    def unit_of_sink(sink):
        return units[sink] if sink < count else sink_units[sink]

    # Search forward from each unnamed cell to its nearest named sinks
    ambiguous = 0
    for i in range(count):
        if named[i]:
            continue
        frontier, seen = [i], {i}
        chosen = UNATTRIBUTED
        while frontier:
            reached = set()
            for cell in frontier:
                reached |= sinks[cell]
            if reached:
                tally = Counter(unit_of_sink(s) for s in reached)
                best = max(tally.values())
                chosen = min(u for u, n in tally.items() if n == best)
                ambiguous += len(tally) > 1
                break
            following = []
            for cell in frontier:
                for successor in successors[cell]:
                    if successor not in seen:
                        seen.add(successor)
                        following.append(successor)
            frontier = following
        units[i] = chosen
    return names, units, ambiguous, max(len(lanes), 1)


# Format the table

def table_rows(names, units, cells, masters, lane_count):
    totals = defaultdict(lambda: [0, 0.0])
    for name, unit in zip(names, units):
        entry = totals[unit]
        entry[0] += 1
        entry[1] += masters[cells[name][0]]["area"]

    order = sorted(totals, key=lambda u: (u == UNATTRIBUTED, u[0] != "lane", -totals[u][1], u[1]))
    rows = []
    for unit in order:
        number, area = totals[unit]
        per_lane = unit[0] == "lane"
        rows.append([unit[1], "lane" if per_lane else ("top" if unit[0] else ""),
                     str(number), f"{area:.2f}",
                     f"{number / lane_count:.1f}" if per_lane else "",
                     f"{area / lane_count:.2f}" if per_lane else ""])
    cell_sum = sum(t[0] for t in totals.values())
    area_sum = sum(t[1] for t in totals.values())
    rows.append(["total", "", str(cell_sum), f"{area_sum:.2f}", "", ""])
    return rows, cell_sum, area_sum


HEADINGS = ["Unit", "Scope", "Cells", "Area (um2)", "Cells per lane", "Area per lane (um2)"]


def format_text(rows):
    widths = [max(len(r[c]) for r in rows + [HEADINGS]) for c in range(len(HEADINGS))]
    lines = ["  ".join(h.ljust(w) if c < 2 else h.rjust(w) for c, (h, w) in enumerate(zip(HEADINGS, widths)))]
    for row in rows:
        lines.append("  ".join(v.ljust(w) if c < 2 else v.rjust(w) for c, (v, w) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def format_rst(rows, netlist, notes):
    widths = [max(len(r[c]) for r in rows + [HEADINGS]) for c in range(len(HEADINGS))]
    rule = "  ".join("=" * w for w in widths)

    def line(values):
        return "  ".join(v.ljust(w) if c < 2 else v.rjust(w) for c, (v, w) in enumerate(zip(values, widths))).rstrip()

    title = f"Cells per unit in {netlist}"
    body = [title, "=" * len(title), "", *notes, "", rule, line(HEADINGS), rule]
    body += [line(r) for r in rows[:-1]]
    body += [rule, line(rows[-1]), rule, ""]
    return "\n".join(body)


def main():
    parser = argparse.ArgumentParser(description="Count cells and cell area per unit of a flat netlist.")
    parser.add_argument("netlist", nargs="?", default="build/rtmr/synth.v")
    parser.add_argument("--rst", help="also write the table as reStructuredText to this path")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the netlist
    say(f"reading {args.netlist}")
    top, cells, instances, port_bits = read_netlist(args.netlist)
    say(f"module {top}: {instances} instances, {len(port_bits)} output port bits")

    # Read the libraries
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    if not lib_dir.is_dir():
        fail(f"Liberty directory {lib_dir} does not exist")
    masters = read_liberty(lib_dir)

    # Check every master has an area
    missing = Counter(master for master, _ in cells.values()
                      if master not in masters or masters[master]["area"] is None)
    if missing:
        for master, number in sorted(missing.items()):
            example = next(n for n, (m, _) in cells.items() if m == master)
            print(f"unit_cells: master {master} has no area in {lib_dir} ({number} instances, e.g. {example})",
                  file=sys.stderr)
        fail(f"{len(missing)} masters have no Liberty area")

    # Attribute cells to units
    say("tracing unnamed cells forward to named sinks")
    names, units, ambiguous, lane_count = attribute(cells, masters, port_bits)
    rows, cell_sum, area_sum = table_rows(names, units, cells, masters, lane_count)
    unattributed = sum(1 for u in units if u == UNATTRIBUTED)

    # Check the totals
    if cell_sum != instances:
        fail(f"unit totals give {cell_sum} cells but {args.netlist} has {instances} instances")

    notes = [
        f"The netlist is {args.netlist} (module {top}), with {instances} cells and {area_sum:.2f} um2 of cell area "
        f"over {lane_count} lanes. Named cells (flip-flops, clock gates and macros) are counted in the unit "
        "given by their hierarchical name. Unnamed logic is attributed to the unit of the registers, macro pins "
        "or output ports that each cell feeds, found by a breadth-first search forward through other unnamed "
        "cells, so the unit figures are an estimate. Per-lane units are summed over the lanes, and the per-lane "
        "columns give the mean.",
        "",
        f"{ambiguous} cells reached more than one unit at the nearest depth and were given the unit with the "
        f"most sinks. {unattributed} cells reach no named sink and are listed as unattributed. "
        "Area is the Liberty cell area.",
    ]
    print()
    print(format_text(rows))
    print()
    print("Unnamed logic is attributed by the registers, macro pins or output ports each cell feeds, "
          "so the unit figures are an estimate.")
    print(f"Ambiguous cells: {ambiguous}. Unattributed cells: {unattributed}.")
    if args.rst:
        Path(args.rst).write_text(format_rst(rows, args.netlist, notes))
        say(f"wrote {args.rst}")
    say(f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
