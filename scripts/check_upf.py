import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("upf")
parser.add_argument("--netlist", required=True, help="flat netlist that the chip reads with it")
parser.add_argument("--liberty", nargs="+", required=True, help="cell models, for the pins of the instances")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM abstracts, for the names of the supply pins")
parser.add_argument("--def", dest="def_file", help="the layout, to count the cells of each domain's supply")
parser.add_argument("--domain", action="append", default=[], metavar="DOMAIN=NET",
                    help="a domain whose elements must be exactly the netlist's cells on NET in the layout")
parser.add_argument("--isolation-signal", required=True, metavar="NET", help="the net that every isolation strategy must name")
parser.add_argument("--isolation-sense", required=True, choices=["high", "low"])
args = parser.parse_args()

# names that synthesis or the router make up, which change from build to build
MADE_UP_NAME = re.compile(r"^_\d+_$|\$|^net\d+$|^split\d+$")

# commands and words that reach outside the file
FILE_COMMANDS = {"source", "load_upf", "load_upf_protected", "include", "find_objects", "set_design_top"}
PATH_WORDS = r"^(/|~|\.\./|\./|\$)|\[\s*(pwd|file|glob|exec|open)\b|\.(upf|tcl|v|sv|sdc|lib|lef|def|db|json|toml)$"

# options that name objects of the design, and what each may name
OBJECT_OPTIONS = {
    ("create_power_domain", "-elements"): "instance",
    ("create_power_domain", "-exclude_elements"): "instance",
    ("connect_supply_net", "-pins"): "supply pin",
    ("set_isolation", "-elements"): "instance or pin",
    ("set_isolation", "-exclude_elements"): "instance or pin",
    ("set_isolation", "-isolation_signal"): "net or pin",
    ("set_isolation_control", "-isolation_signal"): "net or pin",
    ("use_interface_cell", "-elements"): "instance or pin",
    ("set_related_supply_net", "-object_list"): "pin",
}
KNOWN_COMMANDS = {
    "upf_version", "create_supply_port", "create_supply_net", "connect_supply_net", "create_supply_set",
    "create_power_domain", "set_domain_supply_net", "add_port_state", "create_pst", "add_pst_state",
    "add_power_state", "set_isolation", "set_isolation_control", "use_interface_cell", "set_related_supply_net",
}


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"upf: {error}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


QUOTE_END = re.compile(r'(?<!\\)"')
WORD_END = re.compile(r"(?<!\\)[ \t\n]")


# Tcl words: braced words are taken as they stand, others lose their backslashes
def split_words(text, number):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position] in " \t\n":
            position += 1
        if position >= len(text):
            return words
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                raise ValueError(f"line {number}: unbalanced braces")
            words.append(text[start + 1:position - 1])
        elif text[position] == '"':
            end = QUOTE_END.search(text, position + 1)
            if not end:
                raise ValueError(f"line {number}: unbalanced quotes")
            words.append(unescape(text[position + 1:end.start()]))
            position = end.end()
        else:
            end = WORD_END.search(text, position)
            end = end.start() if end else len(text)
            words.append(unescape(text[position:end]))
            position = end
        if position < len(text) and text[position] not in " \t\n":
            raise ValueError(f"line {number}: no space after a word")


def depth_of(line):
    line = re.sub(r"\\.", "", line)
    return line.count("{") - line.count("}")


def commands_of(text):
    found = []
    lines = text.split("\n")
    number = 0
    while number < len(lines):
        start = number
        parts = [lines[number]]
        depth = depth_of(lines[number])
        number += 1
        if parts[0].strip().startswith("#") or not parts[0].strip():
            continue
        while parts[-1].endswith("\\") or depth > 0:
            if number >= len(lines):
                raise ValueError(f"line {start + 1}: the command does not end")
            if parts[-1].endswith("\\"):
                parts[-1] = parts[-1][:-1]
            parts.append(lines[number])
            depth += depth_of(lines[number])
            number += 1
        found.append((start + 1, split_words("\n".join(parts), start + 1), parts))
    return found


def line_of(name, start, parts):
    return start + next((index for index, part in enumerate(parts) if name in part), 0)


def options_of(words):
    options = {}
    for index, word in enumerate(words):
        if word.startswith("-") and not re.match(r"-?\d", word):
            value = words[index + 1] if index + 1 < len(words) and not words[index + 1].startswith("-") else ""
            options.setdefault(word, []).append(value)
    return options


upf_text = read(args.upf)
netlist = read(args.netlist)
faults = []
try:
    commands = commands_of(upf_text)
except ValueError as error:
    sys.exit(f"upf: cannot read {args.upf}, {error}")
version = commands[0][1] if commands else []
if version[:1] != ["upf_version"] or len(version) != 2:
    faults.append("the file does not begin with upf_version")

# the flat netlist: instances with their cells, and nets
module = re.search(r"^module \S+ \((.*?)^endmodule", netlist, re.M | re.S)
if not module:
    sys.exit(f"upf: no module in {args.netlist}")
instances = {}
nets = set()
for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
    if cell not in ("input", "output", "inout", "wire"):
        instances[name.lstrip("\\")] = cell
for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", module.group(1), re.M):
    name = name.lstrip("\\")
    if msb:
        low, high = sorted((int(msb), int(lsb)))
        nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    else:
        nets.add(name)
if not instances or not nets:
    sys.exit(f"upf: no instances or nets in {args.netlist}")

# pins of each cell, from its model
cell_pins = defaultdict(set)
for path in args.liberty:
    library = read(path)
    cells = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", library)]
    if not cells:
        sys.exit(f"upf: no cells in {path}")
    starts = [start for start, name in cells]
    index = 0
    for match in re.finditer(r"\b(?:pin|pg_pin|bus|bundle)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", library):
        while index + 1 < len(starts) and starts[index + 1] < match.start():
            index += 1
        if starts[index] < match.start():
            cell_pins[cells[index][1]].add(match.group(1))

# Supply pins go by the abstracts' names. The kit's Liberty leaves out the '!' that its LEF puts at
# the end of the SRAM supply pins (VDDARRAY!), and the views keep to the LEF.
supply_pins = defaultdict(set)
for path in args.lef:
    for cell, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", read(path), re.M | re.S):
        supply_pins[cell].update(re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!\s*END).*\n)*?\s*USE (?:POWER|GROUND) ;", body, re.M))
if not supply_pins:
    sys.exit(f"upf: no cells in {' '.join(args.lef)}")


def found(name, kind):
    flat = unescape(name)
    if kind == "supply pin":
        instance, _, pin = flat.rpartition("/")
        return instance in instances and pin in supply_pins.get(instances[instance], set())
    if "instance" in kind and flat in instances:
        return True
    if "net" in kind and flat in nets:
        return True
    if "pin" in kind and "/" in flat:
        instance, pin = flat.rsplit("/", 1)
        if instance in instances:
            pins = cell_pins.get(instances[instance], set())
            return pin in pins or re.sub(r"\[\d+\]$", "", pin) in pins
    return False


def lef_spelling(name):
    instance, _, pin = unescape(name).rpartition("/")
    return next((own for own in supply_pins.get(instances.get(instance), set()) if own.rstrip("!") == pin.rstrip("!")), None)


# every command, and every object that it names
named = defaultdict(set)
created = defaultdict(set)
elements_of = {}
strategies = []
enables = defaultdict(list)
for number, words, parts in commands:
    command = words[0]
    options = options_of(words[1:])
    if command in FILE_COMMANDS:
        faults.append(f"line {number} reaches outside the file: {command}")
        continue
    if command not in KNOWN_COMMANDS:
        faults.append(f"line {number}: {command} is no command that this check reads")
        continue
    object_words = [value for key, values in options.items() if (command, key) in OBJECT_OPTIONS or key == "-instance" for value in values]
    for word in words[1:]:
        if re.search(PATH_WORDS, word) and word not in object_words:
            faults.append(f"line {number} reaches outside the file: {word}")

    if command in ("set_isolation", "set_isolation_control") and "-isolation_signal" in options:
        for value in options["-isolation_signal"]:
            for signal in split_words(value, number):
                enables[words[1]].append((unescape(signal), options.get("-isolation_sense", [""])[0], line_of(signal, number, parts)))

    for key, values in options.items():
        kind = OBJECT_OPTIONS.get((command, key))
        for value in values if kind else []:
            for name in split_words(value, number):
                named[(command, key)].add(name)
                if not found(name, kind):
                    spelling = lef_spelling(name) if kind == "supply pin" else None
                    faults.append(f"line {line_of(name, number, parts)}: {command} {key} names {name}, which is no {kind} of the netlist"
                                  + (f" (the LEF spells it {spelling})" if spelling else ""))
    if command == "create_supply_port":
        created["port"].add(words[1])
    elif command == "create_supply_net":
        created["net"].add(words[1])
    elif command == "create_supply_set":
        created["set"].add(words[1])
        for function in options.get("-function", []):
            function_words = split_words(function, number)
            if len(function_words) != 2 or function_words[1] not in created["net"]:
                faults.append(f"line {number}: the function {{{function}}} of {words[1]} names no supply net of the file")
    elif command == "create_power_domain":
        created["domain"].add(words[1])
        elements_of[words[1]] = set(unescape(name) for value in options.get("-elements", []) for name in split_words(value, number))
        for supply in options.get("-supply", []):
            supply_words = split_words(supply, number)
            if len(supply_words) == 2 and supply_words[1] not in created["set"]:
                faults.append(f"line {number}: {words[1]} takes its supply from {supply_words[1]}, which the file does not create")
    elif command == "connect_supply_net":
        if words[1] not in created["net"]:
            faults.append(f"line {number}: {words[1]} is no supply net of the file")
        for value in options.get("-ports", []):
            for name in split_words(value, number):
                if name not in created["port"]:
                    faults.append(f"line {number}: {name} is no supply port of the file")
    elif command == "set_isolation":
        domain = options.get("-domain", [""])[0]
        if domain not in created["domain"]:
            faults.append(f"line {number}: {words[1]} is on {domain or 'no domain'}, which the file does not create")
        for supply in options.get("-isolation_supply", []):
            if supply not in created["set"]:
                faults.append(f"line {number}: {words[1]} is supplied by {supply}, which the file does not create")
        elements = set(unescape(name) for value in options.get("-elements", []) for name in split_words(value, number))
        pairs = [split_words(pair, number) for value in options.get("-instance", []) for pair in split_words(value, number)]
        for pair in pairs:
            if len(pair) != 2:
                faults.append(f"line {number}: {words[1]} has the -instance entry {pair}, not an instance and a port")
                continue
            if not found(pair[0], "instance"):
                faults.append(f"line {line_of(pair[0], number, parts)}: {words[1]} names the cell {pair[0]}, which is no instance of the netlist")
            if unescape(pair[1]) not in elements:
                faults.append(f"line {line_of(pair[1], number, parts)}: {words[1]} names a cell for {pair[1]}, which is none of its elements")
        named[("set_isolation", "-instance")].update(pair[0] for pair in pairs if len(pair) == 2)
        strategies.append((words[1], domain, options.get("-clamp_value", ["?"])[0], len(elements), len(pairs),
                           options.get("-isolation_signal", ["?"])[0], options.get("-isolation_sense", ["?"])[0]))

# the enable of every strategy, by the name that the RTL gives it
if not strategies:
    faults.append("the file has no isolation strategy")
for name, *_ in strategies:
    if not enables[name]:
        faults.append(f"{name} has no isolation signal")
    for signal, sense, number in enables[name]:
        if MADE_UP_NAME.search(signal):
            faults.append(f"line {number}: {name} is enabled by {signal}, a name made up by a tool")
        elif signal != args.isolation_signal:
            faults.append(f"line {number}: {name} is enabled by {signal}, not {args.isolation_signal}")
        if sense != args.isolation_sense:
            faults.append(f"line {number}: {name} is active {sense or 'at no level'}, not {args.isolation_sense}")

# each domain against the cells that the layout connects to its supply
if args.domain and not args.def_file:
    sys.exit("upf: --domain needs --def")
layout = read(args.def_file) if args.def_file else ""
sections = re.findall(r"^(?:SPECIAL)?NETS \d+ ;\n(.*?)^END (?:SPECIAL)?NETS", layout, re.M | re.S)
if args.def_file and not sections:
    sys.exit(f"upf: no nets in {args.def_file}")
def_instances = defaultdict(set)
for pair in args.domain:
    domain, _, net = pair.partition("=")
    for section in sections:
        for body in re.findall(rf"^\s*- {re.escape(net)} (.*?)(?:\+ |;)", section, re.M | re.S):
            def_instances[net].update(unescape(instance) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body) if instance != "PIN")
    if domain not in elements_of:
        faults.append(f"the file creates no domain {domain} with elements")
        continue
    if not def_instances[net]:
        faults.append(f"the layout connects no cell to {net}")
        continue
    in_netlist = def_instances[net] & set(instances)
    missing = sorted(in_netlist - elements_of[domain])
    extra = sorted(elements_of[domain] - in_netlist)
    print(f"upf: {net} reaches {len(def_instances[net])} cells of the layout, {len(in_netlist)} of them in the netlist; "
          f"{domain} has {len(elements_of[domain])} elements")
    if missing:
        faults.append(f"{len(missing)} cells on {net} are no elements of {domain}, such as {' '.join(missing[:3])}")
    if extra:
        faults.append(f"{len(extra)} elements of {domain} are not on {net}, such as {' '.join(extra[:3])}")

print(f"upf: {args.upf}, UPF {version[1] if len(version) == 2 else 'of no version'}, {len(commands)} commands, "
      f"{sum(len(names) for names in named.values())} design objects named")
print(f"{'command':22} {'option':18} {'objects':>8}")
for (command, option), names in sorted(named.items()):
    print(f"{command:22} {option:18} {len(names):8}")
print(f"{'strategy':16} {'domain':6} {'clamp':>5} {'elements':>8} {'cells':>6}  enable")
for name, domain, clamp, elements, cells, signal, sense in strategies:
    print(f"{name:16} {domain:6} {clamp:>5} {elements:8} {cells:6}  {signal} {sense}")
print(f"upf: {len(faults)} faults")
for fault in faults[:50]:
    print(f"upf: {fault}")
if len(faults) > 50:
    print(f"upf: and {len(faults) - 50} more")
sys.exit(1 if faults else 0)
