import re
import sys

netlist, wrapper = sys.argv[1:3]

with open(netlist) as source:
    text = source.read()
module = re.search(r"^module (\w+) \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"port wrapper: no module in {netlist}")
name, port_list, body = module.groups()

ports = [port.strip() for port in port_list.split(",")]
declarations = {}
for direction, width, port in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M):
    declarations[port] = (direction, (width or "").strip())
missing = [port for port in ports if port not in declarations]
if missing:
    sys.exit(f"port wrapper: no declaration for {' '.join(missing)}")

with open(wrapper, "w") as out:
    out.write(f"module {name}_wrapper ({', '.join(ports)});\n")
    for port in ports:
        direction, width = declarations[port]
        out.write(f"  {direction} {width + ' ' if width else ''}{port};\n")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    out.write(f"  {name} u_{name} (\n    {connections});\nendmodule\n")
print(f"port wrapper: {len(ports)} ports of {name}")
