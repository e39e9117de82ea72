#!/usr/bin/env python3
# ------------------------------------------------------------------
# changed_points.py    end points that eqcheck shows to differ
# ------------------------------------------------------------------

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: changed_points.py REPORT.json EXIT_CODE_FILE")
report = json.load(open(sys.argv[1]))
exit_code = int(open(sys.argv[2]).read())

# Exit 0 would mean that the patched RTL equals the old netlist, and
# 3 or more that eqcheck did not compare at all.
if exit_code == 0:
    sys.exit("changed_points.py: eqcheck finds the patched RTL equal to the old netlist")
if exit_code not in (1, 2):
    sys.exit(f"changed_points.py: eqcheck ended with exit {exit_code}: {report.get('why', '')}")

# A point that eqcheck could not decide might have changed, so the list
# would be short of it.
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if not failing:
    sys.exit(f"changed_points.py: no point shown to differ ({report.get('verdict')}: {report.get('why', '')})")
if diagnosis.get("undecided") != 0:
    sys.exit(f"changed_points.py: {diagnosis.get('undecided')} points undecided")

print(f"# End points of the 1.0 netlist whose next state differs from the")
print(f"# patched RTL in some state. eqcheck verdict {report.get('verdict')}, exit {exit_code},")
print(f"# {diagnosis.get('failing_found')} found, {diagnosis.get('undecided')} undecided.")
for entry in failing:
    name, _, kind = entry["candidate"].rpartition(":")
    if kind != "data":
        sys.exit(f"changed_points.py: point {entry['candidate']} is not a register's data input")
    print(f"{name} D")
