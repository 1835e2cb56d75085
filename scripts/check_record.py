#!/usr/bin/env python3
# ============================================================================
# check_record.py : recorded figures against the sign-off reports
# ============================================================================
#
# Run as: python3 scripts/check_record.py RECORD REPORT.json [REPORT.json ...]
# Every run given must have rows in the record, and every row of those runs
# must equal the figure in the run's report to the record's six digits. Two
# runs that record side by side could otherwise leave one run's older rows.

import csv
import json
import math
import sys

if len(sys.argv) < 3:
    sys.exit("usage: check_record.py RECORD REPORT.json [REPORT.json ...]")

with open(sys.argv[1], newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows or set(rows[0]) != {"name", "figure", "value"}:
    sys.exit(f"RECORD FAIL: {sys.argv[1]} has no name,figure,value rows")

misses = []
for path in sys.argv[2:]:
    with open(path) as handle:
        report = json.load(handle)
    name = report["name"]
    figures = report["figures"]
    own = [row for row in rows if row["name"] == name]
    if not own:
        misses.append(f"{name}: no rows in the record")
    for row in own:
        figure = row["figure"]
        if figure not in figures:
            misses.append(f"{name}: {figure} is in the record but not in {path}")
            continue
        try:
            recorded = float(row["value"])
        except ValueError:
            misses.append(f"{name}: {figure} has the value {row['value']!r}")
            continue
        measured = float(figures[figure])
        if not math.isclose(recorded, measured, rel_tol=1e-5, abs_tol=1e-9):
            misses.append(f"{name}: {figure} recorded {recorded}, report {measured}")
    print(f"record {name}: {len(own)} rows read")

for miss in misses:
    print(f"MISS: {miss}")
print(f"RECORD {'FAIL' if misses else 'PASS'}: {len(sys.argv) - 2} runs")
sys.exit(1 if misses else 0)
