#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Register banks of the power harness's run against the flip-flops of a netlist.")
parser.add_argument("log", help="log of the harness run with a window given")
parser.add_argument("netlist", help="flat Verilog netlist whose flip-flops the banks are counted in")
parser.add_argument("--cell-prefix", default="sg13g2_")
args = parser.parse_args()


def fail(text):
    sys.exit(f"bank table: {text}")


try:
    with open(args.log) as source:
        lines = source.read().splitlines()
    with open(args.netlist) as source:
        netlist = source.read()
except OSError as error:
    fail(str(error))

if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
    fail(f"the workload did not pass in {args.log}")
windows = [line for line in lines if line.startswith("WINDOW")]
if len(windows) != 1 or not windows[0].startswith("WINDOW from_ns="):
    fail(f"{args.log} has no single window: {windows}")
window = dict(field.split("=") for field in windows[0].split()[1:])

banks = []
gates = []
for line in lines:
    if line.startswith("BANK\t"):
        fields = line.split("\t")
        if len(fields) != 11:
            fail(f"cannot read {line!r}")
        name, enable, used, registers = fields[1:5]
        words, edges = int(fields[5]), int(fields[6])
        mean, least, most, valid = (float(value) for value in fields[7:11])
        banks.append((name, enable, used, registers.split(), words, edges, mean, least, most, valid))
    elif line.startswith("GATE\t"):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"cannot read {line!r}")
        path = re.sub(r"^ppmd_power_tb\.bench\.dut\.", "", fields[1])
        gates.append((re.sub(r"\.power_gate_probe$", "", path), int(fields[2]), float(fields[4])))
if not banks:
    fail(f"{args.log} reports no bank")
if not gates:
    fail(f"{args.log} reports no clock gate")
for name, *_, edges, mean, least, most, valid in banks:
    if edges == 0:
        fail(f"bank {name} saw no clock edge in the window")

# flip-flops and latches by name, with the bit indices and the cell suffix taken off
prefix = re.escape(args.cell_prefix)
registers = Counter()
for match in re.finditer(rf"^\s*{prefix}(s?df\w*|dl[hl]\w*)\s+\\?(\S+)\s*\(", netlist, re.M):
    base = re.sub(r"(\[\d+\])+$", "", match.group(2).split("$")[0])
    registers[base] += 1
if not registers:
    fail(f"{args.netlist} holds no flip-flop")


def pattern(text):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text)) + "$")


def flops(names):
    total = 0
    for name in names:
        found = sum(count for base, count in registers.items() if pattern(name).match(base))
        if found == 0:
            fail(f"no flip-flop of the netlist is named {name}")
        total += found
    return total


counts = [flops(bank[3]) for bank in banks]

print(windows[0])
print(f"window {window['from_ns']} to {window['to_ns']} ns, cycles {window['from_cycle']} to {window['to_cycle']}, "
      f"{window['cycles']} cycles of {window['cycle_ns']} ns (period {window['period_ns']} ns asked)")
print()
labels = [f"{bank[0]} ({bank[4]} words)" if bank[4] > 1 else bank[0] for bank in banks]
width = max(len(label) for label in labels) + 2
enable_width = max(len(bank[1]) for bank in banks) + 2
used_width = max(len(bank[2]) for bank in banks) + 2
print(f"{'bank':<{width}}{'flip-flops':>10}{'edges':>8}  {'load enable':<{enable_width}}{'duty':>8}  "
      f"{'data used when':<{used_width}}{'duty':>8}")
for label, count, (name, enable, used, names, words, edges, mean, least, most, valid) in zip(labels, counts, banks):
    print(f"{label:<{width}}{count:>10}{edges:>8}  {enable:<{enable_width}}{mean:8.5f}  {used:<{used_width}}"
          + (f"{valid:8.5f}" if used else ""))
print()
for label, (name, *_, words, edges, mean, least, most, valid) in zip(labels, banks):
    if words > 1:
        print(f"{name}: each word from {least:.5f} to {most:.5f}")
print()
print(f"{'clock gate':<{width}}{'edges':>10}  enable duty")
for path, edges, duty in sorted(gates):
    print(f"{path:<{width}}{edges:>10}  {duty:.5f}")
