import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("cells", nargs="*", default=["sg13g2_decap_4", "sg13g2_decap_8"])
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--temperature", type=float, default=25.0)
parser.add_argument("--frequency-mhz", type=float, default=1.0)
parser.add_argument("--corner", default="mos_tt")
parser.add_argument("--lef", help="standard-cell LEF, by default the platform's in $FLOW_HOME")
parser.add_argument("--liberty", help="typical Liberty, by default the platform's in $FLOW_HOME")
args = parser.parse_args()


def fail(text):
    sys.exit(f"decap capacitance: {text}")


pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
kit = os.path.join(pdk_root, "ihp-sg13g2")
spiceinit = os.path.join(kit, "libs.tech/ngspice/.spiceinit")
models = os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib")
netlist = os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
flow_home = os.environ.get("FLOW_HOME", "")
lef = args.lef or os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
liberty = args.liberty or os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for path in (spiceinit, models, netlist, lef, liberty):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
ngspice = shutil.which("ngspice")
if not ngspice:
    fail("ngspice is not on PATH")

# area from the LEF
with open(lef) as source:
    lef_text = source.read()
sizes = {}
for cell in args.cells:
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.S | re.M)
    if not match:
        fail(f"{lef} gives no SIZE for {cell}")
    sizes[cell] = (float(match.group(1)), float(match.group(2)))

# leakage from the Liberty
with open(liberty) as source:
    liberty_text = source.read()
unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', liberty_text)
if not unit:
    fail(f"{liberty} gives no leakage_power_unit")
leakage_scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)]
leakages = {}
for cell in args.cells:
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{[^}}]*?cell_leakage_power\s*:\s*([0-9.eE+-]+)", liberty_text)
    if not match:
        fail(f"{liberty} gives no cell_leakage_power for {cell}")
    leakages[cell] = float(match.group(1)) * leakage_scale

frequency = args.frequency_mhz * 1e6
deck = """* {cell} capacitance between VDD and VSS
.lib {models} {corner}
.include {netlist}
.temp {temperature}

vsupply vdd 0 dc {volts} ac 1
xcell vdd 0 {cell}

.control
ac lin 1 {frequency} {frequency}
let capacitance = -imag(i(vsupply)) / (2 * pi * {frequency})
echo "result capacitance $&capacitance"
op
let leakage = -i(vsupply)
echo "result current $&leakage"
.endc
.end
"""

environment = dict(os.environ, PDK="ihp-sg13g2")
results = []
with tempfile.TemporaryDirectory(prefix="decap-") as folder:
    # the kit's .spiceinit loads the OSDI device models and must sit beside the deck
    shutil.copy(spiceinit, folder)
    for cell in args.cells:
        path = os.path.join(folder, f"{cell}.cir")
        with open(path, "w") as target:
            target.write(deck.format(cell=cell, models=models, corner=args.corner, netlist=netlist,
                                     temperature=args.temperature, volts=args.volts, frequency=frequency))
        try:
            run = subprocess.run([ngspice, "-b", path], cwd=folder, env=environment,
                                 capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            fail(f"ngspice did not finish the deck of {cell}")
        output = run.stdout + run.stderr
        errors = [line for line in output.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
        if run.returncode != 0 or errors:
            sys.stderr.write(output)
            fail(f"ngspice failed on {cell} (exit {run.returncode})")
        figures = dict(re.findall(r"^result (capacitance|current) ([-+0-9.eE]+)\s*$", output, re.M))
        if set(figures) != {"capacitance", "current"}:
            sys.stderr.write(output)
            fail(f"no capacitance or current could be read from the ngspice run of {cell}")
        capacitance = float(figures["capacitance"])
        current = float(figures["current"])
        if not capacitance > 0:
            fail(f"{cell} gave a capacitance of {capacitance} F")
        results.append((cell, capacitance, current))

for cell, capacitance, current in results:
    width, height = sizes[cell]
    print(f"{cell}  {capacitance * 1e15:.3f} fF"
          f"  ac {args.frequency_mhz:g} MHz, 1 V small signal on VDD at {args.volts:g} V dc, VSS 0 V,"
          f" {args.temperature:g} C, {args.corner}"
          f"  area {width * height:.4f} um2 ({width:g} x {height:g} um)"
          f"  leakage {leakages[cell]:.4f} nW typical Liberty, {current * args.volts * 1e9:.4f} nW ngspice dc")
