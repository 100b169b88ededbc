"""Judges the report of the stricter antenna deck against the ratio that may stand."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# cumulative ratio that each metal rule of the deck tests
METAL_RATIOS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--ratio-limit", type=float, required=True)
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"antenna report {args.report} cannot be read: {error}")

top = root.findtext("top-cell")
if top != args.top:
    fail(f"antenna report is for cell {top}, not {args.top}")

rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
missing = sorted(set(METAL_RATIOS) - set(rules))
if missing:
    fail(f"antenna report has no rule {', '.join(missing)}, so the deck did not run in full")

# Markers of a metal rule may stand up to the ratio limit. A marker of any other rule fails.
counts = {rule: 0 for rule in rules}
worst = {}
over_limit = 0
other_rules = 0
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    values = dict(VALUE.findall(" ".join(value.text or "" for value in item.iter("value"))))
    counts[rule] = counts.get(rule, 0) + 1
    if rule not in METAL_RATIOS:
        other_rules += 1
        continue
    name = METAL_RATIOS[rule]
    if name not in values:
        fail(f"a marker of {rule} has no value {name}")
    ratio = float(values[name])
    worst[rule] = max(worst.get(rule, 0.0), ratio)
    if ratio > args.ratio_limit:
        over_limit += 1

print(f"{'rule':<18} {'markers':>8} {'worst ratio':>12}")
for rule in rules:
    if counts[rule] or rule in METAL_RATIOS:
        ratio = f"{worst[rule]:.1f}" if rule in worst else "-"
        print(f"{rule:<18} {counts[rule]:>8} {ratio:>12}")

markers = sum(counts.values())
highest = max(worst.values(), default=0.0)
if over_limit or other_rules:
    fail(f"{over_limit} antenna markers above ratio {args.ratio_limit:g} (highest {highest:.1f}), "
         f"{other_rules} on rules that allow none")
if markers:
    print(f"PASS {markers} antenna markers, highest ratio {highest:.1f}, limit {args.ratio_limit:g}")
else:
    print(f"PASS no antenna marker, limit {args.ratio_limit:g}")
