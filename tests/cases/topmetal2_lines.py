"""Pairs of parallel TopMetal2 lines for the wide-line spacing rule, and the judge of its report.

write GDS: draws every pair in one cell, each pair 200 um above the last.
judge REPORT: the rule must mark exactly the pairs that break it, and only those.
"""
import sys
import xml.etree.ElementTree as ElementTree

TOP = "topmetal2_case"
TOPMETAL2 = (134, 0)
PAIR_PITCH = 200.0

# name: (lower width, upper width, space, run), in um
PAIRS = {
    "wide_wide_4um": (10.0, 10.0, 4.0, 60.0),
    "wide_narrow_4um": (10.0, 3.0, 4.0, 60.0),
    "narrow_wide_4p9um": (3.33, 13.33, 4.9, 80.0),
    "wide_wide_5um": (10.0, 10.0, 5.0, 60.0),
    "narrow_narrow_4um": (3.0, 3.0, 4.0, 60.0),
    "wide_wide_4um_short_run": (10.0, 10.0, 4.0, 40.0),
    "wide_exactly_5um_4um": (5.0, 5.0, 4.0, 60.0),
}
BREAKING = {"wide_wide_4um", "wide_narrow_4um", "narrow_wide_4p9um"}


def write(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    layer = layout.layer(*TOPMETAL2)
    for index, (lower, upper, space, run) in enumerate(PAIRS.values()):
        base = index * PAIR_PITCH
        cell.shapes(layer).insert(db.DBox(0.0, base, run, base + lower))
        cell.shapes(layer).insert(db.DBox(0.0, base + lower + space, run, base + lower + space + upper))
    # a narrow strap joined at right angles to a wide rail breaks nothing
    base = len(PAIRS) * PAIR_PITCH
    cell.shapes(layer).insert(db.DBox(0.0, base, 100.0, base + 10.0))
    cell.shapes(layer).insert(db.DBox(40.0, base + 10.0, 43.33, base + 90.0))
    layout.write(path)


def judge(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL report {path} cannot be read: {error}")
        return 1
    if root.findtext("top-cell") != TOP or root.find("items") is None:
        print(f"FAIL report {path} is no report on {TOP}")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    if "TM2.bR" not in rules:
        print(f"FAIL report {path} has no rule TM2.bR")
        return 1
    names = list(PAIRS)
    marked = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        if rule != "TM2.bR" or not text.startswith("edge-pair: ("):
            print(f"FAIL marker of {rule} that cannot be read: {text}")
            return 1
        y = float(text.split("(")[1].split(",")[1].split(";")[0])
        index = int(y // PAIR_PITCH)
        name = names[index] if index < len(names) else "strap_on_rail"
        marked[name] = marked.get(name, 0) + 1
    status = 0
    for name in names + ["strap_on_rail"]:
        expected = name in BREAKING
        found = marked.get(name, 0)
        verdict = "ok" if bool(found) == expected else "WRONG"
        if verdict == "WRONG":
            status = 1
        print(f"{name:<26} breaks {'yes' if expected else 'no ':<3} markers {found} {verdict}")
    print("FAIL the rule marks the wrong pairs" if status else f"PASS {len(BREAKING)} breaking pairs marked, no other")
    return status


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "judge"):
        sys.exit("usage: topmetal2_lines.py write GDS | judge REPORT")
    if sys.argv[1] == "write":
        write(sys.argv[2])
    else:
        sys.exit(judge(sys.argv[2]))
