# ----------------------------------------------------------------------------
# antenna_report.py
# Markers of the strict antenna deck, by rule
# ----------------------------------------------------------------------------

import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# Cumulative ratio that each rule of the deck compares with its limit
RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

report = sys.argv[1]
try:
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None or root.find("categories") is None:
        raise ValueError("no categories or items section")
except (OSError, ElementTree.ParseError, ValueError) as error:
    print(f"FAIL antenna-strict: report {report} unreadable: {error}")
    sys.exit(1)

rules = [category.findtext("name") for category in root.find("categories")]
if not any(rule and rule.startswith("Ant.b_") for rule in rules):
    print(f"FAIL antenna-strict: report {report} holds no Ant.b rule")
    sys.exit(1)

markers = defaultdict(list)
for item in items:
    rule = item.findtext("category").strip("'")
    values = {}
    place = ""
    for value in item.iter("value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:"):
            place = text.split("(")[1].split(";")[0]
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = values.get(RATIO.get(layer, ""), float("nan"))
    markers[rule].append((ratio, place))

print(f"antenna-strict: {len(rules)} rules, {sum(len(found) for found in markers.values())} markers")
for rule in sorted(markers):
    found = sorted(markers[rule], key=lambda marker: -marker[0] if marker[0] == marker[0] else 0)
    print(f"  {rule:20s} {len(found):6d} markers, largest ratio {found[0][0]:.1f}")
    for ratio, place in found[:10]:
        print(f"    ratio {ratio:8.1f} at gate ({place}) um")

if markers:
    print("FAIL antenna-strict")
    sys.exit(1)
print("PASS antenna-strict")
