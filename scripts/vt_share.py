#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_share.py    threshold flavour shares of the standard cells
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gn  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt"}

# Taps, fillers, decaps and macros are left out of the count.
STANDARD_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final DEF or flat gate-level Verilog")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    parser.add_argument("--report", default="build/checks/vt_share.txt")
    args = parser.parse_args()

    report_path = Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist  {args.netlist}"]

    def say(text):
        print(text)
        lines.append(text)

    try:
        masters = gn.read_lef_masters(gn.kit_lef(args.platform))
        netlist = gn.read_netlist(args.netlist)
        counts = Counter()
        areas = Counter()
        left_out = Counter()
        for instance, master in netlist.instances.items():
            found = masters.get(master)
            if found is None:
                raise gn.InputError(f"{instance}: master {master} is in no LEF of the kit")
            if found["class"] not in STANDARD_CLASSES:
                left_out[found["class"] or "no class"] += 1
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise gn.InputError(f"{instance}: no threshold flavour in the name {master}")
            width, height = found["size"]
            counts[flavour.group(1)] += 1
            areas[flavour.group(1)] += width * height
    except (gn.InputError, OSError, KeyError, ValueError) as error:
        say(f"FAIL input not understood: {error}")
        report_path.write_text("\n".join(lines) + "\n")
        return 2

    total = sum(counts.values())
    total_area = sum(areas.values())
    if total == 0:
        say("FAIL no standard cell found")
        report_path.write_text("\n".join(lines) + "\n")
        return 1

    say(f"FIGURE std_cells {total}")
    say(f"FIGURE std_cell_area_um2 {total_area:.1f}")
    for flavour, name in NAMES.items():
        say(f"FIGURE {name}_cells {counts[flavour]}")
        say(f"FIGURE {name}_share_pct {100.0 * counts[flavour] / total:.2f}")
        say(f"FIGURE {name}_area_share_pct {100.0 * areas[flavour] / total_area:.2f}")

    lines.append("")
    lines.append("instances left out")
    for kind, count in sorted(left_out.items()):
        lines.append(f"    {kind:<28} {count:8d}")

    share = 100.0 * counts["SL"] / total
    passed = share <= args.max_slvt_pct
    say(f"{'PASS' if passed else 'FAIL'} slvt_share_pct {share:.2f} "
        f"(at most {args.max_slvt_pct:.0f}, {counts['SL']} of {total} cells)")
    report_path.write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
