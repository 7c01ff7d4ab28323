"""Summary of a run of the kit's density deck, failing on any violation.

Usage: python3 flow/gds/density_report.py RUN_DIR

RUN_DIR is the --run_dir of run_drc.py --density_only. The run passes only
when the deck finished, its log gives the density of every layer and its
report database holds no item.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2", "LBE"]
DENSITY_LINE = re.compile(r":\s+(\w+)\s+Density % =\s*([\d.]+)%\s*(?:\[(.*)\])?")
LIMIT = re.compile(r"(Min|Max) = ([\d.]+)%")


def fail(message):
    print(f"DENSITY FAIL {message}")
    sys.exit(1)


run_dir = Path(sys.argv[1])
logs = sorted(run_dir.glob("*_density.log"))
reports = sorted(run_dir.glob("*_density.lyrdb"))
if len(logs) != 1 or len(reports) != 1:
    fail(f"expected one density log and one report in {run_dir}, found {len(logs)} and {len(reports)}")

# Deck log
text = logs[0].read_text(errors="replace")
if "KLayout DRC run for density table completed" not in text:
    fail(f"the deck did not finish, see {logs[0]}")
area = re.search(r"Using (.*) for chip area: ([\d.]+) um\^2|No prBoundary found\. Using (layout extent) "
                 r"for chip area: ([\d.]+) um\^2", text)
if area is None:
    fail(f"no chip area in {logs[0]}")
area_source = area.group(1) or area.group(3)
area_value = float(area.group(2) or area.group(4))

densities = {}
for match in DENSITY_LINE.finditer(text):
    limits = dict(LIMIT.findall(match.group(3) or ""))
    densities[match.group(1)] = (float(match.group(2)), limits)
missing = [name for name in LAYERS if name not in densities]
if missing:
    fail(f"no density for {', '.join(missing)} in {logs[0]}")

# Report database
try:
    root = ElementTree.parse(reports[0]).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot read {reports[0]}: {error}")
items = root.find("items")
if items is None:
    fail(f"no item list in {reports[0]}")
violations = {}
for item in items.findall("item"):
    category = item.findtext("category", default="?").strip("'")
    violations[category] = violations.get(category, 0) + 1

# Summary
print(f"Density from {logs[0]}, chip area {area_value / 1e6:.3f} mm2 from {area_source}")
print(f"{'Layer':10s} {'Density':>8s} {'Min':>7s} {'Max':>7s}")
for name in LAYERS:
    value, limits = densities[name]
    low = f"{float(limits['Min']):.2f}" if "Min" in limits else "-"
    high = f"{float(limits['Max']):.2f}" if "Max" in limits else "-"
    print(f"{name:10s} {value:7.2f}% {low:>7s} {high:>7s}")

if violations:
    print("Rules violated (markers):")
    for category, count in sorted(violations.items()):
        print(f"  {category} {count}")
    fail(f"{sum(violations.values())} markers in {len(violations)} rules: {', '.join(sorted(violations))}")
print("DENSITY PASS global and 800 um window rules of every layer")
