import argparse
import collections
import fnmatch
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("instances", metavar="INSTANCES_TSV", help="per-instance table of a sign-off power run")
parser.add_argument("--capacitance", required=True, help="output of decap_capacitance.py")
parser.add_argument("--frequency-mhz", type=float, required=True, help="clk_core frequency")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--droop", type=float, default=0.05)
parser.add_argument("--lef", help="standard-cell LEF, by default the platform's in $FLOW_HOME")
parser.add_argument("--allow-empty", nargs="+", default=[], choices=["decaps", "spares", "revision"],
                    help="groups that may be absent, as in a layout from before they were placed")
parser.add_argument("--rows", help="write every table row's group and domain to this file")
args = parser.parse_args()

RAILS = {"PD": "VDD_PD", "AO": "VDD_AO"}
DOMAIN_NAMES = {"PD": "PD (VDD_PD)", "AO": "always-on (VDD_AO)"}
REGISTER_MASTERS = ("sg13g2_sdfrbpq_*", "sg13g2_dfrbp*")
CLOCK_GATE_MASTERS = ("sg13g2_slgcp_*",)
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
DECAP_NAME = re.compile(r"decap_(eco_)?\d+$")


def fail(text):
    sys.exit(f"decap figures: {text}")


def domain_of_region(region):
    if region == "PD":
        return "PD"
    if region.startswith("AO_"):
        return "AO"
    fail(f"region {region} belongs to neither the PD domain nor the always-on one")


def unescape(name):
    return name.replace("\\", "")


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


# decap capacitance
capacitance_ff = {}
try:
    capacitance_lines = open(args.capacitance).read().splitlines()
except OSError as error:
    fail(str(error))
for number, line in enumerate(capacitance_lines, 1):
    if not line.strip():
        continue
    match = re.match(r"(\S+)\s+([0-9.]+(?:[eE][-+]?\d+)?) fF\s", line)
    if not match:
        fail(f"{args.capacitance}:{number} cannot be read: {line}")
    capacitance_ff[match.group(1)] = float(match.group(2))
if not capacitance_ff:
    fail(f"{args.capacitance} holds no capacitance")

# cell sizes and output pins
lef = args.lef or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
try:
    with open(lef) as source:
        lef_text = source.read()
except OSError as error:
    fail(str(error))
areas = {}
outputs = {}
for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef_text, re.S | re.M):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
    if size:
        areas[macro.group(1)] = float(size.group(1)) * float(size.group(2))
    outputs[macro.group(1)] = {pin for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M)
                               if re.search(r"DIRECTION\s+OUTPUT", body)}
if not areas:
    fail(f"{lef} describes no macro")

# DEF sections
try:
    with open(args.def_file) as source:
        def_text = source.read()
except OSError as error:
    fail(str(error))


def section(name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END {name}\b", def_text, re.S | re.M)
    if not match:
        return 0, []
    statements = [statement.strip() for statement in match.group(2).split(";")]
    if statements and not statements[-1]:
        statements.pop()
    for statement in statements:
        if not statement.startswith("- "):
            fail(f"{name} in {args.def_file} holds a statement that cannot be read: {statement[:120]}")
    if len(statements) != int(match.group(1)):
        fail(f"{name} in {args.def_file} announces {match.group(1)} entries and holds {len(statements)}")
    return int(match.group(1)), statements


_, component_statements = section("COMPONENTS")
if not component_statements:
    fail(f"{args.def_file} has no COMPONENTS")
masters = {}
origins = {}
for statement in component_statements:
    words = statement.split()
    if len(words) < 3:
        fail(f"component cannot be read: {statement[:120]}")
    name = unescape(words[1])
    masters[name] = words[2]
    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if placed:
        origins[name] = (int(placed.group(1)), int(placed.group(2)))

_, region_statements = section("REGIONS")
regions = {}
for statement in region_statements:
    words = statement.split()
    boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if not boxes:
        fail(f"region cannot be read: {statement[:120]}")
    regions[words[1]] = [tuple(map(int, box)) for box in boxes]
if not regions:
    fail(f"{args.def_file} has no REGIONS")

_, group_statements = section("GROUPS")
group_domain = {}
group_patterns = []
for statement in group_statements:
    match = re.match(r"-\s+(\S+)\s+(.*?)\+\s*REGION\s+(\S+)\s*$", statement, re.S)
    if not match:
        fail(f"group cannot be read: {statement[:120]}")
    if match.group(3) not in regions:
        fail(f"group {match.group(1)} names region {match.group(3)}, which REGIONS lacks")
    domain = domain_of_region(match.group(3))
    for member in match.group(2).split():
        member = unescape(member)
        if "*" in member or "?" in member:
            group_patterns.append((member, domain))
        elif member not in masters:
            fail(f"group {match.group(1)} names {member}, which COMPONENTS lacks")
        else:
            group_domain[member] = domain
if not group_statements:
    fail(f"{args.def_file} has no GROUPS")

_, net_statements = section("NETS")
if not net_statements:
    fail(f"{args.def_file} has no NETS")
clock_nets = {}
supply = {}
for statement in net_statements:
    words = statement.split(None, 2)
    net = unescape(words[1])
    head = re.sub(r"\+\s*SYNTHESIZED\s*\)", ")", statement).split("+", 1)[0]
    connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if head.count("(") != len(connections):
        fail(f"net {net} has connections that cannot be read: {head[:160]}")
    if net in RAILS.values():
        for instance, pin in connections:
            if instance != "PIN":
                supply.setdefault(instance, set()).add(net)
    elif re.search(r"\+\s*USE\s+CLOCK\b", statement):
        clock_nets[net] = connections
if not clock_nets:
    fail(f"{args.def_file} marks no net USE CLOCK")

# power domain of every instance
domains = {}
placed_by = collections.Counter()
for name, master in masters.items():
    domain = group_domain.get(name)
    if domain is None:
        domain = next((pattern_domain for pattern, pattern_domain in group_patterns if fnmatch.fnmatchcase(name, pattern)), None)
    if domain is not None:
        placed_by["group"] += 1
    else:
        # an instance that no group names is taken from its origin, as filled cells can be
        if name not in origins:
            fail(f"{name} ({master}) is in no group and not placed")
        x, y = origins[name]
        inside = {domain_of_region(region) for region, boxes in regions.items()
                  for left, bottom, right, top in boxes
                  if min(left, right) <= x < max(left, right) and min(bottom, top) <= y < max(bottom, top)}
        if len(inside) != 1:
            fail(f"{name} ({master}) at ({x} {y}) is in no group and in {len(inside) or 'no'} domain regions")
        domain = inside.pop()
        placed_by["region"] += 1
    rails = supply.get(name)
    if rails and rails != {RAILS[domain]}:
        fail(f"{name} ({master}) lies in the {DOMAIN_NAMES[domain]} domain and connects to {', '.join(sorted(rails))}")
    domains[name] = domain

# power table
power = {}
if not os.path.isfile(args.instances):
    fail(f"{args.instances} is missing")
with open(args.instances) as source:
    header = source.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} has the header {header}")
    for number, line in enumerate(source, 2):
        if not line.endswith("\n"):
            fail(f"{args.instances}:{number} ends without a newline, so the table may be cut short")
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{args.instances}:{number} cannot be read: {line.rstrip()}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{args.instances}:{number} cannot be read: {line.rstrip()}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{args.instances}:{number} holds a figure that is not finite")
        # the power run sums in single precision, so its totals differ from the parts by up to about 1e-7
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-5, abs_tol=1e-15):
            fail(f"{args.instances}:{number} gives a total that is not the sum of its parts: {line.rstrip()}")
        if fields[0] in power:
            fail(f"{args.instances}:{number} repeats {fields[0]}")
        if fields[0] not in masters:
            fail(f"{args.instances}:{number} names {fields[0]}, which the DEF lacks")
        if fields[1] != masters[fields[0]]:
            fail(f"{args.instances}:{number} gives {fields[0]} as {fields[1]}, the DEF as {masters[fields[0]]}")
        power[fields[0]] = dict(zip(("internal", "switching", "leakage", "total"), values))
missing = sorted(set(masters) - set(power))
if missing:
    fail(f"{args.instances} lacks {len(missing)} instances of the DEF, such as {', '.join(missing[:5])}")

# decaps, spares and revision cells
decaps = []
for name, master in masters.items():
    is_decap = master in capacitance_ff or master.startswith("sg13g2_decap_")
    if is_decap != bool(DECAP_NAME.match(name)):
        fail(f"{name} is a {master}, so its name and master disagree on whether it is a decap")
    if is_decap:
        if master not in capacitance_ff:
            fail(f"{args.capacitance} gives no capacitance for {master}")
        if master not in areas:
            fail(f"{lef} gives no size for {master}")
        decaps.append(name)
spares = [name for name in masters if name.startswith("spare_")]
revision = [name for name in masters if name.startswith("u_regs.g_revision")]

# clock-tree cells drive a clock net
drivers = {}
for net, connections in clock_nets.items():
    found = [instance for instance, pin in connections
             if instance != "PIN" and pin in outputs.get(masters.get(instance, ""), set())]
    if not any(instance == "PIN" for instance, _ in connections) and len(found) != 1:
        fail(f"clock net {net} has {len(found)} drivers")
    unknown = [instance for instance, _ in connections if instance != "PIN" and instance not in masters]
    if unknown:
        fail(f"clock net {net} connects to {unknown[0]}, which COMPONENTS lacks")
    if found:
        drivers[net] = found[0]
driven = collections.defaultdict(list)
for net, instance in drivers.items():
    driven[instance].append(net)


def reaches_clock_pin(start):
    pending = list(start)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in clock_nets[net]:
            if instance == "PIN" or instance == drivers.get(net):
                continue
            if pin in CLOCK_PINS:
                return True
            for onward in driven.get(instance, []):
                if onward not in seen:
                    seen.add(onward)
                    pending.append(onward)
    return False


registers = [name for name, master in masters.items() if matches(master, REGISTER_MASTERS)]
register_set = set(registers)
clock_tree = sorted({name for name, master in masters.items() if matches(master, CLOCK_GATE_MASTERS)}
                    | {instance for instance in driven if instance not in register_set})
no_clock_pin = {instance for instance in clock_tree
                if instance in driven and not reaches_clock_pin(driven[instance])}

groups = {"decaps": decaps, "spares": spares, "revision": revision}
for group, members in groups.items():
    if not members and group not in args.allow_empty:
        fail(f"the DEF holds no {group}, which --allow-empty {group} accepts where that is expected")
for domain in RAILS:
    if not any(domains[name] == domain for name in registers):
        fail(f"no register lies in the {DOMAIN_NAMES[domain]} domain")
    if not any(domains[name] == domain for name in clock_tree):
        fail(f"no clock-tree cell lies in the {DOMAIN_NAMES[domain]} domain")


def total(names, figure):
    return sum(power[name][figure] for name in names)


def by_master(names):
    counts = collections.Counter(masters[name] for name in names)
    return ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"


volts = args.volts
frequency = args.frequency_mhz * 1e6
print(f"DEF {args.def_file}")
print(f"power table {args.instances}, {len(power)} rows, every one an instance of the DEF")
print(f"capacitance {args.capacitance}: " + ", ".join(f"{master} {value:g} fF" for master, value in sorted(capacitance_ff.items())))
print(f"domains from GROUPS for {placed_by['group']} instances, from REGIONS by origin for {placed_by['region']}")
print()

print("Decaps by domain")
print(f"{'domain':22}{'masters':36}{'area (um2)':>12}{'C (nF)':>10}{'leakage (mW)':>14}")
capacitance_f = {}
for domain in RAILS:
    members = [name for name in decaps if domains[name] == domain]
    area = sum(areas[masters[name]] for name in members)
    capacitance_f[domain] = sum(capacitance_ff[masters[name]] for name in members) * 1e-15
    print(f"{DOMAIN_NAMES[domain]:22}{by_master(members):36}{area:12.1f}{capacitance_f[domain] * 1e9:10.4f}"
          f"{total(members, 'leakage') * 1e3:14.6f}")
print()

print("Leakage of added cells, from the power table")
for group, label in (("spares", "spare cells (spare_*)"), ("revision", "revision cells (u_regs.g_revision*)"), ("decaps", "decaps")):
    members = groups[group]
    note = "" if members else ", none in this DEF"
    print(f"{label:38}{len(members):7} rows{total(members, 'leakage') * 1e3:14.6f} mW{note}")
    if members:
        print(f"{'':38}{by_master(members)}")
print()

print(f"Charge per clk_core cycle against decap charge at {args.droop * 100:g}% droop, {args.frequency_mhz:g} MHz, {volts:g} V (an estimate, no sign-off check)")
for domain, rail in RAILS.items():
    tree = [name for name in clock_tree if domains[name] == domain]
    flops = [name for name in registers if domains[name] == domain]
    tree_power = total(tree, "total")
    register_power = total(flops, "total")
    edge_charge = (tree_power + register_power) / (frequency * volts)
    decap_charge = capacitance_f[domain] * args.droop * volts
    quiet = [name for name in tree if name in no_clock_pin]
    print(f"{rail}")
    print(f"  clock tree   {len(tree):6} rows {tree_power * 1e3:10.4f} mW  {by_master(tree)}")
    print(f"               of which {len(quiet)} rows ({total(quiet, 'total') * 1e3:.4f} mW) drive USE CLOCK nets"
          f" that reach no clock pin, such as reset trees")
    print(f"  registers    {len(flops):6} rows {register_power * 1e3:10.4f} mW  {by_master(flops)}")
    print(f"  edge charge  {edge_charge * 1e12:10.4f} pC")
    print(f"  decap charge {decap_charge * 1e12:10.4f} pC")
    ratio = f"{decap_charge / edge_charge:.4f}" if edge_charge > 0 else "undefined, the edge draws no charge"
    print(f"  decap charge / edge charge {ratio}")

if args.rows:
    tree_set = set(clock_tree)
    group_of = {}
    for group, members in groups.items():
        for name in members:
            group_of[name] = group
    with open(args.rows, "w") as target:
        target.write("instance\tcell\tdomain\tgroups\n")
        for name in sorted(power):
            labels = [group_of[name]] if name in group_of else []
            if name in register_set:
                labels.append("register")
            if name in tree_set:
                labels.append("clock_tree_no_clock_pin" if name in no_clock_pin else "clock_tree")
            target.write(f"{name}\t{masters[name]}\t{RAILS[domains[name]]}\t{','.join(labels) or '-'}\n")
