import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Markers of a KLayout report database, counted by rule. Exit 1 on any marker,
# or on a report that can't be read.
report = sys.argv[1]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL cannot read {report}: {error}")
    sys.exit(1)

items = root.find("items")
if items is None or root.find("categories") is None:
    print(f"FAIL {report} has no categories or items section")
    sys.exit(1)

counts = Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))
rules = len(list(root.find("categories").iter("category")))
for rule, count in sorted(counts.items()):
    print(f"MARKER {rule} {count}")
total = sum(counts.values())
print(f"{'PASS' if total == 0 else 'FAIL'} {total} markers in {rules} rules checked ({report})")
sys.exit(0 if total == 0 else 1)
