#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_design.py    design file of a clk_core speed grade
# ------------------------------------------------------------------
"""Write the design file of a speed grade from design.json.

Only the period of clk_core changes. The RTL, the bench and its run
lines stay those of design.json, so the grades cannot drift apart.

    scripts/grade_design.py 0.833 designs/toliman_fec_1200mhz.json
    scripts/grade_design.py --check 0.833 designs/toliman_fec_1200mhz.json
"""
import json
import sys


def grade(period_ns):
    with open("design.json") as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit("design.json: expected one clock on clk_core")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main(argv):
    check = argv[:1] == ["--check"]
    if check:
        argv = argv[1:]
    if len(argv) != 2:
        sys.exit(__doc__)
    text = grade(float(argv[0]))
    if check:
        try:
            with open(argv[1]) as committed:
                current = committed.read()
        except OSError as error:
            sys.exit(f"GRADE FAIL: {error}")
        if current != text:
            sys.exit(f"GRADE FAIL: {argv[1]} differs from design.json; run scripts/grade_design.py {argv[0]} {argv[1]}")
        print(f"GRADE PASS: {argv[1]}")
        return
    with open(argv[1], "w") as output:
        output.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
