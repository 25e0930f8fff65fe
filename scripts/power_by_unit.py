#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by group of cells.")
parser.add_argument("table", help="the power run's per-instance table (instances.tsv)")
parser.add_argument("netlist", help="the flat Verilog netlist of the same layout")
parser.add_argument("--split", action="append", default=None, metavar="INSTANCE",
                    help="top-level instance whose own instances are units (default u_datapath)")
parser.add_argument("--fold", action="append", default=None, metavar="PATTERN",
                    help="units matching this pattern share one row (default u_iso_*)")
parser.add_argument("--cell-prefix", default="sg13g2_", help="name prefix of the standard cells; other cells are macros")
parser.add_argument("--tolerance-mw", type=float, default=0.01)
args = parser.parse_args()

split = set(args.split or ["u_datapath"])
fold = args.fold or ["u_iso_*"]
prefix = args.cell_prefix

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    sys.exit(f"power by unit: {text}")


# cells by kind
def kind(cell):
    if not cell.startswith(prefix):
        return "macro"
    name = cell[len(prefix):]
    if re.match(r"s?lgcp", name):
        return "gate"
    if re.match(r"s?df|dl[hl]", name):
        return "register"
    if re.match(r"(buf|inv|dlygate|clkbuf|clkinv)", name):
        return "buffer"
    return "logic"


# clock pins of each kind, and the pins through which a clock passes
CLOCK_PINS = {"register": {"CLK", "GATE", "GATE_N"}, "macro": {"A_CLK", "B_CLK"}}
PASS = {"buffer": ({"A"}, {"X", "Y"}), "gate": ({"CLK"}, {"GCLK"})}

# power table
rows = {}
try:
    with open(args.table) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{args.table}: header {header} is not {COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{args.table}:{number}: cannot read {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{args.table}:{number}: cannot read {line.strip()!r}")
            if fields[0] in rows:
                fail(f"{args.table}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[3])
except OSError as error:
    fail(str(error))
if not rows:
    fail(f"{args.table} lists no instance")

# netlist
try:
    with open(args.netlist) as source:
        text = source.read()
except OSError as error:
    fail(str(error))

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

tokens = []
position = 0
while position < len(text):
    match = TOKEN.match(text, position)
    if not match:
        fail(f"{args.netlist}:{text.count(chr(10), 0, position) + 1}: cannot read {text[position:position + 40]!r}")
    if match.lastgroup != "space":
        tokens.append((match.lastgroup, match.group(), position))
    position = match.end()


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", len(text))

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            line = text.count("\n", 0, item[2]) + 1
            fail(f"{args.netlist}:{line}: expected {expected or 'more'}, found {item[1]!r}")
        self.index += 1
        return item

    def error(self, what):
        item = self.peek()
        fail(f"{args.netlist}:{text.count(chr(10), 0, item[2]) + 1}: {what} at {item[1]!r}")


reader = Reader(tokens)
ranges = {}
inputs = []
instances = {}


# an escaped name that is also a plain name is the same net
def identifier():
    group, value, _ = reader.take()
    if group == "escaped":
        return value[1:] if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]) else value
    if group != "name":
        reader.error("expected a name")
    return value


def number():
    group, value, _ = reader.take()
    if group != "number" or not value.isdigit():
        reader.error("expected a bit index")
    return int(value)


def span(first, last):
    step = 1 if last >= first else -1
    return range(first, last + step, step)


# the bits of a connection, most significant first, each a net or a constant
def expression():
    group, value, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = expression()
        while reader.peek()[1] == ",":
            reader.take(",")
            bits += expression()
        reader.take("}")
        return bits
    if group == "number":
        reader.take()
        width = int(value.split("'")[0] or 32) if "'" in value else 32
        return [None] * width
    net = identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        first = number()
        last = first
        if reader.peek()[1] == ":":
            reader.take(":")
            last = number()
        reader.take("]")
        return [f"{net}[{bit}]" for bit in span(first, last)]
    if net in ranges:
        return [f"{net}[{bit}]" for bit in span(*ranges[net])]
    return [net]


aliases = {}


def resolve(net):
    while net in aliases:
        net = aliases[net]
    return net


modules = 0
while reader.peek()[0] != "end":
    word = reader.peek()[1]
    if word == "module":
        reader.take()
        modules += 1
        if modules > 1:
            reader.error("a second module; the netlist must be flat")
        identifier()
        if reader.peek()[1] == "(":
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take()
            reader.take(")")
        reader.take(";")
    elif word == "endmodule":
        reader.take()
    elif word in ("input", "output", "inout", "wire"):
        reader.take()
        bounds = None
        if reader.peek()[1] == "[":
            reader.take("[")
            first = number()
            reader.take(":")
            last = number()
            reader.take("]")
            bounds = (first, last)
        while True:
            net = identifier()
            if bounds:
                ranges[net] = bounds
            if word == "input":
                inputs.extend([f"{net}[{bit}]" for bit in span(*bounds)] if bounds else [net])
            if reader.peek()[1] != ",":
                break
            reader.take(",")
        reader.take(";")
    elif word == "assign":
        reader.take()
        left = expression()
        reader.take("=")
        right = expression()
        reader.take(";")
        if len(left) != len(right):
            reader.error("an assignment of unequal widths")
        for target, value in zip(left, right):
            if target is not None and value is not None:
                aliases[target] = value
    elif reader.peek()[0] in ("name", "escaped"):
        cell = identifier()
        if reader.peek()[1] == "#":
            reader.error("a parameterized instance")
        name = identifier().lstrip("\\")
        reader.take("(")
        pins = {}
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = identifier()
            reader.take("(")
            pins[pin] = expression() if reader.peek()[1] != ")" else []
            reader.take(")")
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        if name in instances:
            reader.error(f"instance {name} twice")
        instances[name] = (cell, pins)
    else:
        reader.error("a statement that is not read")
if modules != 1:
    fail(f"{args.netlist} holds no module")

# the table and the netlist must hold the same instances of the same cells
for name, (cell, _) in rows.items():
    if name not in instances:
        fail(f"instance {name} of the table is not in the netlist")
    if instances[name][0] != cell:
        fail(f"instance {name} is a {cell} in the table and a {instances[name][0]} in the netlist")
missing = [name for name in instances if name not in rows]
if missing:
    fail(f"{len(missing)} instances of the netlist have no row in the table, such as {missing[0]}")


# units from the hierarchy in the names
def unit_of(name):
    path = name.split(".")[:-1]
    if not path:
        return "top-level"
    unit = ".".join(path[:2] if path[0] in split else path[:1])
    for pattern in fold:
        if fnmatch.fnmatchcase(unit, pattern):
            return pattern
    return unit


# loads of every net on the pins that carry a clock
loads = defaultdict(list)
for name, (cell, pins) in instances.items():
    group = kind(cell)
    carried = PASS[group][0] if group in PASS else CLOCK_PINS.get(group, set())
    for pin in carried & pins.keys():
        for net in pins[pin]:
            if net is not None:
                loads[resolve(net)].append((name, group, pin))


# clock pins below a net, by unit, through buffers, inverters and clock gates
below = {}
shares = {}


def sinks(net, trail):
    if net in below:
        return below[net]
    if net in trail:
        fail(f"the clock network loops through net {net}")
    trail.add(net)
    counts = Counter()
    for name, group, pin in loads.get(net, []):
        if group in PASS:
            for output in PASS[group][1] & instances[name][1].keys():
                for bit in instances[name][1][output]:
                    if bit is not None:
                        part = sinks(resolve(bit), trail)
                        counts.update(part)
                        if group == "buffer":
                            shares[name] = part
        else:
            counts[unit_of(name)] += 1
    trail.discard(net)
    below[net] = counts
    return counts


sys.setrecursionlimit(20000)
for net in inputs:
    sinks(resolve(net), set())
clock_cells = {name: part for name, part in shares.items() if sum(part.values()) > 0}

# buffers of the clock network that lead to no clock pin stay with the top level
stray = set()


def stray_tree(net):
    for name, group, pin in loads.get(net, []):
        if group == "buffer" and name not in clock_cells and name not in stray:
            stray.add(name)
            for output in PASS[group][1] & instances[name][1].keys():
                for bit in instances[name][1][output]:
                    if bit is not None:
                        stray_tree(resolve(bit))


for net, counts in list(below.items()):
    if counts:
        stray_tree(net)

# sums by unit and group, in watts
GROUPS = ["register", "clock", "logic", "macro"]
power = defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
registers = Counter()
for name, (cell, total) in rows.items():
    group = kind(cell)
    if name in clock_cells:
        part = clock_cells[name]
        count = sum(part.values())
        for unit, pins in part.items():
            power[unit]["clock"] += total * pins / count
        continue
    if name in stray:
        power["top-level"]["clock"] += total
        continue
    unit = unit_of(name)
    if group == "register":
        registers[unit] += 1
    power[unit][{"register": "register", "gate": "register", "macro": "macro"}.get(group, "logic")] += total

file_mw = sum(total for _, total in rows.values()) * 1e3
group_mw = {group: sum(values[group] for values in power.values()) * 1e3 for group in GROUPS}
if abs(sum(group_mw.values()) - file_mw) > args.tolerance_mw:
    fail(f"the groups add up to {sum(group_mw.values()):.4f} mW, the table to {file_mw:.4f} mW")

# table
print(f"{args.table}: {len(rows)} instances, {file_mw:.2f} mW")
print(f"{len(clock_cells)} clock buffers and inverters shared by the clock pins they reach, "
      f"{len(stray)} that reach none counted at the top level")
print()
head = ["unit", "flip-flops", "register mW", "clock mW", "logic mW", "macro mW", "total mW"]
width = max(len(unit) for unit in power) + 2
print(f"{head[0]:<{width}}" + "".join(f"{column:>13}" for column in head[1:]))
for unit in sorted(power, key=lambda unit: (unit == "top-level", unit)):
    values = [power[unit][group] * 1e3 for group in GROUPS]
    print(f"{unit:<{width}}{registers[unit]:>13}" + "".join(f"{value:>13.2f}" for value in values)
          + f"{sum(values):>13.2f}")
print(f"{'all':<{width}}{sum(registers.values()):>13}" + "".join(f"{group_mw[group]:>13.2f}" for group in GROUPS)
      + f"{file_mw:>13.2f}")
