"""The routed nets of the scratch session, spliced into the patched DEF.

Every other line of the patched DEF is kept as it is, so the held nets keep their wiring exactly.
"""
import sys


def net_entries(lines):
    """Start and end line of each net of the NETS section, by name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        if not lines[i].startswith("    - "):
            sys.exit(f"eco_splice: unexpected line {i + 1} in NETS: {lines[i][:80]}")
        name = lines[i].split()[1]
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[name] = (first, i + 1)
        i += 1
    return entries


def connections(entry):
    text = " ".join(entry)
    return text.split(" + ")[0].split()[2:]


if len(sys.argv) != 5:
    sys.exit("usage: eco_splice.py PATCHED_DEF SCRATCH_DEF NET_LIST OUT_DEF")
patched_path, scratch_path, list_path, out_path = sys.argv[1:]
with open(patched_path) as f:
    patched = f.read().split("\n")
with open(scratch_path) as f:
    scratch = f.read().split("\n")
with open(list_path) as f:
    names = [line.strip() for line in f if line.strip()]

patched_nets = net_entries(patched)
scratch_nets = net_entries(scratch)
replacements = {}
for name in names:
    if name not in patched_nets or name not in scratch_nets:
        sys.exit(f"eco_splice: {name} is missing from {'the patched' if name not in patched_nets else 'the scratch'} DEF")
    first, last = patched_nets[name]
    old = patched[first:last]
    new = scratch[slice(*scratch_nets[name])]
    if connections(old) != connections(new):
        sys.exit(f"eco_splice: {name} has other pins in the scratch DEF")
    if any("ROUTED" in line for line in old):
        sys.exit(f"eco_splice: {name} still has wiring in the patched DEF")
    if not any("ROUTED" in line for line in new):
        sys.exit(f"eco_splice: {name} was not routed")
    replacements[first] = (last, new)

out = []
i = 0
while i < len(patched):
    if i in replacements:
        last, new = replacements[i]
        out.extend(new)
        i = last
    else:
        out.append(patched[i])
        i += 1
with open(out_path, "w") as f:
    f.write("\n".join(out))
print(f"eco splice: {len(replacements)} routed nets spliced into {out_path}")
