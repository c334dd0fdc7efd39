import re
import sys
import xml.etree.ElementTree as ET

# A report counts only from a deck that reached its last rule
report, log = sys.argv[1], sys.argv[2]
with open(log) as handle:
    text = handle.read()
if "Executing rule Ant.i" not in text:
    sys.exit(f"FAIL  {log}: the deck did not reach its last rule, Ant.i")

root = ET.parse(report).getroot()
generator = root.findtext("generator") or ""
if "strict.drc" not in generator:
    sys.exit(f"FAIL  {report}: written by '{generator}', not by the strict deck")
categories = [category.findtext("name") for category in root.iter("category")]
if not any(name and name.startswith("Ant.b_Metal1") for name in categories):
    sys.exit(f"FAIL  {report}: no Ant.b_Metal1 category, so the rules did not run")

markers = 0
for item in root.iter("item"):
    markers += 1
    rule = (item.findtext("category") or "").strip("'")
    ratios = [float(match) for value in item.iter("value")
              for match in re.findall(r"ratio\] float: ([0-9.eE+-]+)", value.text or "")]
    print(f"FAIL  {rule} in {item.findtext('cell')}: worst ratio {max(ratios, default=0.0):.1f}")
print(f"{len(categories)} rules, {markers} markers in {report}")
if markers:
    sys.exit(f"STRICT ANTENNA FAIL: {markers} markers")
print("STRICT ANTENNA PASS")
