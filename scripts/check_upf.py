import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("upf")
parser.add_argument("--netlist", required=True, help="flat netlist that the chip reads with it")
args = parser.parse_args()

# commands and words that reach outside the file
FILE_COMMANDS = r"^\s*(source|load_upf|load_upf_protected|include|read_\w+|find_objects|set_design_top)\b"
PATH_WORDS = r"(^|[\s{\"])(/|~|\.\./|\./|\$|\[\s*(pwd|file|glob|exec|open)\b)|\.(upf|tcl|v|sv|sdc|lib|lef|def|db|json|toml)\b"

try:
    with open(args.upf) as source:
        lines = source.read().splitlines()
    with open(args.netlist) as source:
        netlist = source.read()
except OSError as error:
    sys.exit(f"upf: {error}")

faults = []
objects = set()
text = "\n".join(line.split("#", 1)[0] for line in lines)
for number, line in enumerate(text.splitlines(), 1):
    if re.search(FILE_COMMANDS, line) or re.search(PATH_WORDS, line):
        faults.append(f"line {number} reaches outside the file: {line.strip()}")
for option, names in re.findall(r"-(elements|pins)\s+\{([^}]*)\}", text):
    objects.update(names.split())
if not lines:
    faults.append("the file is empty")

# The flat netlist joins the hierarchy into instance names with dots, so a UPF scope is found there
# as a prefix, and a pin as the instance's pin.
instances = set(re.findall(r"^ \w+ \\?(\S+)\s+\(", netlist, re.M))
unresolved = []
for name in sorted(objects):
    flat = name.replace("/", ".")
    if flat in instances or any(instance.startswith(flat + ".") for instance in instances):
        continue
    if "." in flat and flat.rsplit(".", 1)[0] in instances:
        continue
    unresolved.append(name)

print(f"upf: {args.upf}, {len(lines)} lines, {len(objects)} design objects named")
print(f"upf: {len(objects) - len(unresolved)} of them found in {args.netlist} once '/' is read as '.'")
for name in unresolved:
    print(f"upf: not in the netlist: {name}")
print(f"upf: {len(faults)} faults")
for fault in faults:
    print(f"upf: {fault}")
sys.exit(1 if faults else 0)
