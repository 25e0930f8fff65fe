#!/usr/bin/env python3
# spare cells of a layout as a table for the hand-off views, with the clock leaves, chain nets and
# reset and scan-enable leaves that the spare check found for each free spare flip-flop, and the
# function of each spare that a change used
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: spare_list.py DEF SPARE_REPORT OUTPUT [USED_SPARES]")
def_file, report_file, output_file = sys.argv[1:4]
used_file = sys.argv[4] if len(sys.argv) == 5 else None
SPARE = re.compile(r"^spare_(pd|ao)_[0-9]+_(tie_)?[0-9]+$")


def fail(message):
    sys.exit("spare_list: %s" % message)


def statements(lines, section):
    inside = False
    text = ""
    for line in lines:
        if not inside:
            inside = re.match(r"^%s\s+[0-9]+\s*;" % section, line) is not None
            continue
        if line.startswith("END %s" % section):
            return
        text += line + " "
        if line.rstrip().endswith(";"):
            yield text.split()
            text = ""
    fail("%s has no complete %s section" % (def_file, section))


try:
    with open(def_file) as handle:
        lines = handle.read().split("\n")
except OSError as error:
    fail("cannot read %s: %s" % (def_file, error))

units = None
for line in lines:
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
        break
if not units:
    fail("%s has no UNITS line" % def_file)

cells = []
for words in statements(lines, "COMPONENTS"):
    if not words[1].startswith("spare_"):
        continue
    if not SPARE.match(words[1]):
        fail("%s: name of no spare cell or tie" % words[1])
    for status in ("PLACED", "FIXED", "FIRM"):
        if status in words:
            at = words.index(status)
            cells.append((words[1], words[2], int(words[at + 2]) / units, int(words[at + 3]) / units))
            break
    else:
        fail("%s is not placed" % words[1])
if not cells:
    fail("%s has no spare cells" % def_file)

groups = {}
for words in statements(lines, "GROUPS"):
    for word in words[2:]:
        if word.startswith("+"):
            break
        groups[word] = words[1]

# spares that a change used, with their function
used = {}
if used_file:
    try:
        with open(used_file) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 4:
                    fail("%s line %d: not instance, master, domain and function" % (used_file, number))
                used[words[0]] = (words[1], words[2], " ".join(words[3:]))
    except OSError as error:
        fail("cannot read %s: %s" % (used_file, error))
    if not used:
        fail("%s lists no spare cell" % used_file)

# the check's table of free spare flip-flops: leaf, chain, reset and scan enable by tree
COLUMNS = ["flop", "domain", "x_um", "y_um", "tree", "leaf", "sinks", "leaf_um", "leaves", "chain", "clock", "chain_net",
           "chain_um", "reset_leaf", "reset_sinks", "reset_um", "enable_leaf", "enable_sinks", "enable_um"]
joins = {}
try:
    with open(report_file) as handle:
        report = handle.read().split("\n")
except OSError as error:
    fail("cannot read %s: %s" % (report_file, error))
try:
    start = report.index("\t".join(COLUMNS))
except ValueError:
    fail("%s has no table of spare flip-flops" % report_file)
for line in report[start + 1:]:
    if not line:
        break
    fields = dict(zip(COLUMNS, line.split("\t")))
    if len(fields) != len(COLUMNS) or len(line.split("\t")) != len(COLUMNS):
        fail("%s: cannot read the line %r" % (report_file, line))
    joins.setdefault(fields["flop"], []).append(fields)

# the check must have left the same spares out of the free ones
checked = [re.match(r"^used by the change: ([0-9]+) cells from (.*), [0-9]+ of them flip-flops$", line) for line in report]
checked = [match.groups() for match in checked if match]
if used and checked != [(str(len(used)), used_file)]:
    fail("%s was not written with the %d used spares of %s" % (report_file, len(used), used_file))
if checked and not used:
    fail("%s was written with the used spares of %s, which are not given" % (report_file, checked[0][1]))
limit = re.search(r"leaves of at most ([0-9]+) sinks", report[0])
if not limit:
    fail("%s has no leaf limit in its first line" % report_file)

names = {name: master for name, master, x, y in cells}
for name, (master, domain, function) in used.items():
    if names.get(name) != master:
        fail("%s of %s is no spare %s in %s" % (name, used_file, master, def_file))

rows = []
for name, master, x, y in sorted(cells, key=lambda cell: [int(part) if part.isdigit() else part
                                                           for part in re.split(r"([0-9]+)", cell[0])]):
    group = groups.get(name)
    if group is None:
        fail("%s is in no group" % name)
    domain = "pd" if group == "PD" else "ao"
    row = [name, master, domain, "%.3f" % x, "%.3f" % y] + ["-"] * 6
    if master.startswith("sg13g2_sdf") and name not in used:
        if name not in joins:
            fail("%s is missing from %s" % (name, report_file))
        trees = joins[name]
        row[5] = ",".join("%s:%s" % (join["tree"], join["leaf"]) for join in trees)
        row[6] = ",".join(sorted({"%s/%s:%s" % (join["chain"], join["clock"], join["chain_net"]) for join in trees}))
        row[7] = ",".join("%s:%s" % (join["tree"], join["reset_leaf"]) for join in trees)
        row[8] = ",".join(join["reset_um"] for join in trees)
        row[9] = trees[0]["enable_leaf"]
        row[10] = trees[0]["enable_um"]
    if used_file:
        row.append(used[name][2] if name in used else "-")
    rows.append(row)

header = ["instance", "master", "domain", "x_um", "y_um", "leaves", "chain", "resets", "reset_um", "enable", "enable_um"]
if used_file:
    header.append("function")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
with open(output_file, "w") as out:
    sources = [def_file, report_file] + ([used_file] if used_file else [])
    out.write("# generated by scripts/spare_list.py from %s and %s, do not edit\n" % (", ".join(sources[:-1]), sources[-1]))
    out.write("# x_um and y_um give the cell's placed origin; leaves and resets name tree:net, chain number/clock:net, "
              "enable the scan-enable net\n")
    out.write("# leaves, resets and enable are the nearest with at most %s loads; reset_um and enable_um are distances "
              "from the flip-flop's centre to the nearest pin\n" % limit.group(1))
    if used_file:
        out.write("# function names what the change made of a used spare, whose other columns are left empty\n")
    for row in [header] + rows:
        out.write("  ".join(value.ljust(width) for value, width in zip(row[:5], widths)) + "  " + "  ".join(row[5:]) + "\n")
print("spare_list: %d spare cells, %d spare flip-flops%s, written to %s"
      % (len(rows), sum(1 for row in rows if row[5] != "-"),
         ", %d cells used by the change" % len(used) if used_file else "", output_file))
