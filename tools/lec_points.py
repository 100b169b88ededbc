"""Differing compare points of an eqcheck report, one a line, for the ECO's cone copy.

python3 tools/lec_points.py EXIT_CODE REPORT.json OUT.txt
"""
import json
import sys

exit_code, report_file, out_file = int(sys.argv[1]), sys.argv[2], sys.argv[3]
with open(report_file) as report_json:
    report = json.load(report_json)

comparison = report["comparison"]
diagnosis = report.get("diagnosis") or {}
points = set()
if exit_code == 0:
    pass
elif exit_code == 1:
    if comparison["differences_truncated"]:
        sys.exit("the report lists only part of the differences")
    points.update(item["candidate"] for item in comparison["differences"])
    points.update(item["candidate"] for item in diagnosis.get("failing", []))
elif exit_code == 2:
    # New or removed registers have no partner, so the points that read them stay open.
    # The cone copy takes those from the netlists' structure, and every other point must be
    # settled.
    causes = {reason["code"] for reason in report["reasons"]}
    if causes != {"unmatched-registers"} or diagnosis.get("undecided", 1) != 0:
        sys.exit(f"no answer for other causes: {sorted(causes)}, undecided {diagnosis.get('undecided')}")
    points.update(item["candidate"] for item in diagnosis.get("failing", []))
    unpaired = [item["register"] for item in diagnosis.get("unmatched", [])]
    print(f"registers without partner: {len(unpaired)}")
else:
    sys.exit(f"the checker stopped with exit {exit_code}: {report.get('why', '')}")

with open(out_file, "w") as out:
    out.write("".join(f"{point}\n" for point in sorted(points)))
print(f"{report['verdict']}: {len(points)} differing points")
