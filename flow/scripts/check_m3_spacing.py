# ============================================================================
# check_m3_spacing.py : M3 spacing at every edge length on a GDS, verdict
# ============================================================================
#
#   python3 check_m3_spacing.py --gds GDS --report LYRDB [--threads N]
#                               [--label NAME] [--list N]
#
# Runs m3_spacing.drc (beside this script) in KLayout on the whole layout and
# reads its report. Prints one line a rule with its marker count and the first
# markers' places, and "check_m3_spacing: PASS" only when every rule of the
# script is in the report with no marker. A missing GDS or tool, a KLayout
# error, a missing report or rule, an unparsed marker or an empty M3 layer
# fails the check.

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULES = ["M3.S.min", "M3.S.1", "M3.S.2", "M3.S.3", "M3.S.4", "M3.S.5"]

parser = argparse.ArgumentParser(prog="check_m3_spacing.py")
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--label", default="")
parser.add_argument("--list", type=int, default=5, help="markers listed per rule")
options = parser.parse_args()

label = options.label or os.path.basename(options.gds)


def fail(message):
    print(f"check_m3_spacing: FAIL {label}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if not os.path.isfile(options.gds) or os.path.getsize(options.gds) == 0:
    fail(f"no layout at {options.gds}")
klayout = shutil.which("klayout")
if klayout is None:
    fail("klayout not found")
deck = os.path.join(os.path.dirname(os.path.abspath(__file__)), "m3_spacing.drc")
if not os.path.isfile(deck):
    fail(f"no rule script at {deck}")

os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
if os.path.exists(options.report):
    os.remove(options.report)
command = [klayout, "-b", "-r", deck,
           "-rd", f"input={os.path.abspath(options.gds)}",
           "-rd", f"report={os.path.abspath(options.report)}",
           "-rd", f"threads={options.threads}"]
run = subprocess.run(command, capture_output=True, text=True)
log = run.stdout + run.stderr
area = re.search(r"^M3 area um2: ([0-9.eE+-]+)$", log, re.M)
if run.returncode != 0:
    fail(f"klayout ended with {run.returncode}: {log.strip()[-400:]}")
if area is None:
    fail("the rule script did not log the M3 area")
if float(area.group(1)) <= 0.0:
    fail("the layout has no M3 shapes (layer 30/0)")
if not os.path.isfile(options.report):
    fail(f"klayout wrote no report at {options.report}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

try:
    database = ElementTree.parse(options.report).getroot()
except ElementTree.ParseError as error:
    fail(f"report {options.report} does not parse: {error}")

categories = [element.findtext("name") for element in database.findall("./categories/category")]
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"rules missing from the report: {', '.join(missing)}")

markers = {rule: [] for rule in RULES}
number = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
edge = rf"\({number},{number};{number},{number}\)"
pair = re.compile(rf"^edge-pair: {edge}[|/]{edge}$")
for item in database.findall("./items/item"):
    rule = (item.findtext("category") or "").strip("'")
    value = (item.findtext("./values/value") or "").strip()
    if rule not in markers:
        fail(f"marker of an unknown rule '{rule}'")
    found = pair.match(value)
    if found is None:
        fail(f"unparsed marker of {rule}: '{value}'")
    coordinates = [float(text) for text in found.groups()]
    x = sum(coordinates[0::2]) / 4.0
    y = sum(coordinates[1::2]) / 4.0
    markers[rule].append((x, y))

status = 0
print(f"check_m3_spacing: {label}: M3 area {float(area.group(1)):.1f} um2")
for rule in RULES:
    places = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(markers[rule])[:options.list])
    more = len(markers[rule]) - min(len(markers[rule]), options.list)
    tail = f" and {more} more" if more > 0 else ""
    print(f"check_m3_spacing: {label}: {rule}: {len(markers[rule])} markers" + (f" at {places}{tail}" if places else ""))
    if markers[rule]:
        status = 1

if status:
    print(f"check_m3_spacing: FAIL {label}: {sum(len(m) for m in markers.values())} markers (report {options.report})")
else:
    print(f"check_m3_spacing: PASS {label}")
sys.exit(status)
