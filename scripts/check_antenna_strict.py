import re
import sys
import pya

# a ratio up to 1.1 times a rule's limit may stand (220 against 200 on metal), as the kit's notes allow
ALLOWANCE = 1.1

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]

# the cumulative ratio that each rule of the deck compares with its limit
ratio_of_rule = {}
for index, (name, short) in enumerate(METALS):
    ratio = "m1_ratio" if index == 0 else "sum_m1_" + short
    ratio_of_rule["Ant.b_" + name] = ratio
    ratio_of_rule["Ant.e_" + name] = ratio
for index, (name, short) in enumerate(VIAS):
    ratio = "sum_v1" if index == 0 else "sum_v1_" + short
    ratio_of_rule["Ant.d_" + name] = ratio
    ratio_of_rule["Ant.f_" + name] = ratio
rules = ["Ant.a", "Ant.c"] + list(ratio_of_rule) + ["Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print("antenna-strict: " + message)
    sys.exit(1)


# the three edits that make the kit's deck strict must all be in the deck that ran, since a changed
# kit deck would leave the sed without effect and give the lenient check
try:
    deck = open(deck_file).read()
except (NameError, OSError) as error:
    fail("cannot read the deck (%s)" % error)
for edit in ["put('has_diode', 0)", '"d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})"]:
    if edit not in deck:
        fail("the deck %s lacks the strict edit %s" % (deck_file, edit))

# the deck prints no closing line, so its last rule stands for a normal end
try:
    log = open(log_file).read()
except (NameError, OSError) as error:
    fail("cannot read the deck's log (%s)" % error)
if "Executing rule Ant.i" not in log:
    fail("the deck did not reach its last rule (%s)" % log_file)

report = pya.ReportDatabase("")
try:
    report.load(report_file)
except (NameError, RuntimeError) as error:
    fail("cannot read the report (%s)" % error)

categories = {category.name(): category for category in report.each_category()}
missing = [rule for rule in rules if rule not in categories]
if missing:
    fail("the report %s lacks the rules %s" % (report_file, " ".join(missing)))

limits = {}
for rule in ratio_of_rule:
    match = re.search(r"([0-9.]+)\.?\s*$", categories[rule].description)
    if not match:
        fail("no limit in the description of %s" % rule)
    limits[rule] = float(match.group(1).rstrip("."))

# every marker with its rule, ratio and gate
markers = []
unread = []
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    ratio = None
    box = None
    for value in item.each_value():
        if value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_float() and value.tag_id and report.tag_name(value.tag_id) == ratio_of_rule.get(rule):
            ratio = value.float()
    if ratio is None or rule not in limits:
        unread.append((None, rule, box))
    else:
        markers.append((ratio, rule, box))

over = [marker for marker in markers if marker[0] > ALLOWANCE * limits[marker[1]]]
gates = set(str(marker[2]) for marker in markers + unread)

where = lambda box: "at %.2f %.2f" % (box.center().x, box.center().y) if box else "without a shape"
if markers:
    ratio, rule, box = max(markers, key=lambda marker: marker[0] / limits[marker[1]])
    worst = "worst ratio %.1f against %.0f on %s %s" % (ratio, limits[rule], rule, where(box))
else:
    worst = "no ratio reported"
print("antenna-strict: %d markers on %d gates, %d over %.1f times the limit, %d without a ratio; %s" %
      (len(markers) + len(unread), len(gates), len(over), ALLOWANCE, len(unread), worst))

for ratio, rule, box in sorted(over, key=lambda marker: -marker[0] / limits[marker[1]])[:20]:
    print("  %-18s %9.1f  %s" % (rule, ratio, where(box)))
for ratio, rule, box in unread[:20]:
    print("  %-18s  no ratio  %s" % (rule, where(box)))
sys.exit(1 if over or unread else 0)
