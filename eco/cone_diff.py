#!/usr/bin/env python3
# Changed register cones between two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|DLL|DHL|SDF|ICG|ASYNC|fakeregfile)")


def lef_directions(paths):
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parent = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read(statement)
        self.directions = directions
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit("cone_diff: no direction for %s/%s" % (master, pin))
                for index, bit in enumerate(bits):
                    bit = self.find(bit)
                    if direction == "OUTPUT":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for token in re.findall(r"\\\S+|[^\\;]+|;|\\", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep ports and constants as the representative
        if b.startswith("port:") or b.startswith("const:"):
            a, b = b, a
        self.parent[b] = a

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = self.split_concat(expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3)
            if constant.group(2) == "h":
                value = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
            else:
                value = digits
            value = value.rjust(width, "0")[-width:]
            return ["const:" + v for v in value]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$.]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
        if not match:
            raise SystemExit("cone_diff: cannot read '%s'" % expression)
        name = match.group(1)
        if name.startswith("\\"):
            name = name[1:]
        width = self.widths.get(name)
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
            step = -1 if high >= low else 1
            return [self.bit_name(name, i) for i in range(high, low + step, step)]
        if width is None:
            return [self.bit_name(name, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [self.bit_name(name, i) for i in range(high, low + step, step)]

    def bit_name(self, name, index):
        bit = name if index is None else "%s[%d]" % (name, index)
        if name in self.ports:
            return "port:" + bit
        return bit

    @staticmethod
    def split_concat(text):
        parts, depth, current = [], 0, []
        for char in text:
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            depth += char == "{"
            depth -= char == "}"
            current.append(char)
        parts.append("".join(current))
        return parts

    def read(self, statement):
        if not statement:
            return
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
        if declaration:
            kind, name = declaration.group(1), declaration.group(5).lstrip("\\")
            if declaration.group(2):
                self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind != "wire":
                self.ports[name] = kind
            return
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if assign:
            left, right = self.bits(assign.group(1)), self.bits(assign.group(2))
            if len(left) != len(right):
                raise SystemExit("cone_diff: assign widths differ in '%s'" % statement)
            for a, b in zip(left, right):
                self.union(b, a)
            return
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            raise SystemExit("cone_diff: cannot read statement '%s'" % statement[:80])
        master, name = cell.group(1), cell.group(2).lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell.group(3)):
            pins[pin] = self.bits(expression)
        self.cells[name] = (master, pins)

    def label(self, name):
        return self.labels.get(name, name)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        for pin in sorted(pins):
            if self.directions[master][pin] != "OUTPUT":
                for index, bit in enumerate(pins[pin]):
                    yield pin, index, self.find(bit)


def liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_(R|L|SL)$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, cell, "eval")
    return functions


def auto_named(name):
    return re.match(r"^_\d+_$", name) is not None


class Signatures:
    """Random-pattern values of every net, registers and inputs as free variables"""

    def __init__(self, netlist, functions, seeds, patterns):
        self.netlist = netlist
        self.functions = functions
        self.seeds = seeds
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.values = {}

    def leaf(self, key):
        if key not in self.seeds:
            rng = random.Random(key)
            self.seeds[key] = rng.getrandbits(self.patterns)
        return self.seeds[key]

    def flop_key(self, name, pin, index):
        return "seq:%s/%s/%d" % (name, pin, index)

    def net(self, bit):
        bit = self.netlist.find(bit)
        stack = [bit]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if current.startswith("const:"):
                values[current] = self.mask if current == "const:1" else 0
                stack.pop()
                continue
            if driver is None:
                values[current] = self.leaf(current)
                stack.pop()
                continue
            name, pin, index = driver
            if self.netlist.is_sequential(name):
                values[current] = self.leaf(self.flop_key(self.netlist.label(name), pin, index))
                stack.pop()
                continue
            inputs = list(self.netlist.inputs(name))
            pending = [b for _, _, b in inputs if b not in values]
            if pending:
                stack.extend(pending)
                continue
            master = re.sub(r"_(R|L|SL)$", "", self.netlist.cells[name][0])
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit("cone_diff: no function for %s/%s" % (master, pin))
            scope = {p: values[b] for p, _, b in inputs}
            values[current] = eval(function, {}, scope) & self.mask
            stack.pop()
        return values[bit]


def support(netlist, bit, limit):
    """Registers, inputs and constants that a net depends on, up to limit"""
    leaves = set()
    seen = set()
    stack = [netlist.find(bit)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if current.startswith("const:"):
            continue
        if driver is None:
            leaves.add(current)
        elif netlist.is_sequential(driver[0]):
            name, pin, index = driver
            leaves.add("seq:%s/%s/%d" % (netlist.label(name), pin, index))
        else:
            stack.extend(b for _, _, b in netlist.inputs(driver[0]))
        if len(leaves) > limit:
            return None
    return leaves


def exhaustive(functions, old, old_bit, new, new_bit, limit):
    """Compare two nets over every value of their joint support"""
    old_leaves = support(old, old_bit, limit)
    new_leaves = support(new, new_bit, limit)
    if old_leaves is None or new_leaves is None or len(old_leaves | new_leaves) > limit:
        return None
    leaves = sorted(old_leaves | new_leaves)
    width = 1 << len(leaves)
    seeds = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        value = 0
        # Repeat the variable's pattern over the whole table
        unit = pattern
        length = period
        while length < width:
            unit |= unit << length
            length *= 2
        seeds[leaf] = unit & ((1 << width) - 1)
    old_values = Signatures(old, functions, seeds, width)
    new_values = Signatures(new, functions, seeds, width)
    return old_values.net(old_bit) == new_values.net(new_bit)


def main():
    parser = argparse.ArgumentParser(description="Copy the cones of changed registers from a new netlist")
    parser.add_argument("old", help="netlist the routed database was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="changed and added registers, one pattern a line")
    parser.add_argument("--present", required=True, help="instance names of the routed database, one a line")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--support", type=int, default=22, help="most inputs of a cone compared exhaustively")
    parser.add_argument("--out", required=True, help="edit list for the database script")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    print("cone_diff: reading %s" % args.old, flush=True)
    old = Netlist(args.old, directions)
    print("cone_diff: reading %s" % args.new, flush=True)
    new = Netlist(args.new, directions)
    present = set(line.rstrip("\n").replace("\\[", "[").replace("\\]", "]") for line in open(args.present))
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]

    # Name the registers that synthesis numbered by the values at their inputs
    seeds = {}
    old_values = Signatures(old, functions, seeds, args.patterns)
    new_values = Signatures(new, functions, seeds, args.patterns)
    for netlist, values in ((old, old_values), (new, new_values)):
        netlist.labels = {}
        for name in netlist.cells:
            if netlist.is_sequential(name) and auto_named(name):
                key = [netlist.cells[name][0]]
                for pin, index, bit in netlist.inputs(name):
                    key.append("%s%d=%x" % (pin, index, values.net(bit)))
                netlist.labels[name] = "auto:" + hashlib.sha1("|".join(key).encode()).hexdigest()[:16]
        values.values = {}
    old_flops = {old.label(n): n for n in old.cells if old.is_sequential(n)}
    new_flops = {new.label(n): n for n in new.cells if new.is_sequential(n)}

    # Every register outside the list must compute the same next state
    listed = set()
    for name in new_flops.values():
        if any(re.fullmatch(re.escape(p).replace("\\*", ".*"), name) for p in patterns):
            listed.add(name)
    unlisted_changes = []
    for label, name in new_flops.items():
        if name in listed:
            continue
        if label not in old_flops:
            unlisted_changes.append(name + " (added)")
            continue
        old_inputs = {(p, i): old_values.net(b) for p, i, b in old.inputs(old_flops[label])}
        for pin, index, bit in new.inputs(name):
            if old_inputs.get((pin, index)) != new_values.net(bit):
                unlisted_changes.append("%s/%s" % (name, pin))
    removed = [n for label, n in old_flops.items() if label not in new_flops]
    for bit in [b for port, kind in new.ports.items() if kind == "output" for b in new.bits(port)]:
        if old_values.net(bit) != new_values.net(bit):
            unlisted_changes.append(bit)
    if unlisted_changes or removed:
        for change in unlisted_changes:
            print("cone_diff: not listed but changed: %s" % change)
        for name in removed:
            print("cone_diff: removed register %s" % name)
        raise SystemExit("cone_diff: %d changes outside the register list" % (len(unlisted_changes) + len(removed)))

    # Old nets by value, where the database still holds their driver
    # A value that is almost constant under random patterns is no proof of
    # equality, so such nets are matched only through their own structure.
    least = args.patterns // 64
    reusable = {}
    for bit, (name, pin, index) in old.drivers.items():
        if old.is_sequential(name) or name not in present:
            continue
        value = old_values.net(bit)
        ones = bin(value).count("1")
        if least <= ones <= args.patterns - least:
            reusable.setdefault(value, (name, pin))

    copies = set()
    order = []
    references = {}

    unproved = []

    def proved(bit):
        name, pin = reusable[new_values.net(bit)]
        old_bit = old.find(old.cells[name][1][pin][0])
        same = exhaustive(functions, old, old_bit, new, bit, args.support)
        if same is None:
            unproved.append(bit)
            return False
        return same

    def reference(bit, top=False):
        bit = new.find(bit)
        if bit in references and not (top and references[bit][0] == "old"):
            return references[bit]
        driver = new.drivers.get(bit)
        if bit.startswith("const:"):
            ref = ("const", bit[6:])
        elif bit.startswith("port:") and driver is None:
            ref = ("port", bit[5:])
        elif driver is None:
            raise SystemExit("cone_diff: %s has no driver" % bit)
        elif new.is_sequential(driver[0]):
            name, pin, index = driver
            label = new.label(name)
            if label in old_flops:
                ref = ("old", old_flops[label], pin)
            else:
                ref = ("new", "eco_" + safe(name), pin)
        elif not top and new_values.net(bit) in reusable and proved(bit):
            ref = ("old",) + reusable[new_values.net(bit)]
        else:
            name, pin, index = driver
            ref = ("new", "eco_" + safe(name), pin)
            references[bit] = ref
            if name not in copies:
                copies.add(name)
                for _, _, input_bit in new.inputs(name):
                    reference(input_bit)
                order.append(name)
        references[bit] = ref
        return ref

    sys.setrecursionlimit(100000)
    changed = []
    added = []
    for name in sorted(listed):
        label = new.label(name)
        if label in old_flops:
            old_inputs = {(p, i): old_values.net(b) for p, i, b in old.inputs(old_flops[label])}
            for pin, index, bit in new.inputs(name):
                if pin == "CLK":
                    continue
                old_bit = dict(((p, i), b) for p, i, b in old.inputs(old_flops[label]))[(pin, index)]
                same = exhaustive(functions, old, old_bit, new, bit, args.support)
                if same is None:
                    same = old_inputs.get((pin, index)) == new_values.net(bit)
                    print("cone_diff: %s/%s compared by random patterns only" % (name, pin))
                if not same:
                    changed.append((name, old_flops[label], pin, bit))
                    reference(bit, top=True)
        else:
            added.append(name)
            for pin, index, bit in new.inputs(name):
                if pin != "CLK":
                    reference(bit)

    with open(args.out, "w") as out:
        out.write("# Edit list written by eco/cone_diff.py\n")
        out.write("# old %s\n# new %s\n" % (args.old, args.new))
        for name in added:
            master, pins = new.cells[name]
            clock = new.find(pins["CLK"][0])
            out.write("flop eco_%s %s %s\n" % (safe(name), master, clock))
            for pin, index, bit in new.inputs(name):
                if pin != "CLK":
                    out.write("  pin %s %s\n" % (pin, " ".join(reference(bit))))
        for name in order:
            master, pins = new.cells[name]
            out.write("cell eco_%s %s\n" % (safe(name), master))
            for pin, index, bit in new.inputs(name):
                out.write("  pin %s %s\n" % (pin, " ".join(reference(bit))))
        for name, old_name, pin, bit in changed:
            out.write("reconnect %s %s %s\n" % (old_name, pin, " ".join(reference(bit))))

    print("cone_diff: %d listed registers, %d with changed inputs, %d added" % (len(listed), len(changed), len(added)))
    for name, old_name, pin, bit in changed:
        print("cone_diff:   changed %s/%s" % (name, pin))
    for name in added:
        print("cone_diff:   added %s (%s)" % (name, new.cells[name][0]))
    print("cone_diff: %d cells to copy, %d nets not reused because their cones have over %d inputs"
          % (len(order), len(unproved), args.support))
    masters = defaultdict(int)
    for name in order:
        masters[new.cells[name][0]] += 1
    for master, count in sorted(masters.items()):
        print("cone_diff:   %4d %s" % (count, master))
    return 0


def safe(name):
    return re.sub(r"[^\w]", "_", name).strip("_")


if __name__ == "__main__":
    sys.exit(main())
