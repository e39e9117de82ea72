#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_traces.py    per-cycle port traces of two sources compared
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CORE_FIELDS = ["time", "clock", "pcs_tx_valid,first", "pcs_tx_data", "tl_tx_ready,open,tl_ack_valid",
               "tl_tx_seq", "tl_rx_valid,first", "tl_rx_data", "tl_ack_kind", "tl_ack_seq", "tl_ack_tag",
               "scan_out"]
AON_FIELDS = ["time", "clock", "pm_idle,pm_wake_ack"]


def first_difference(line_a, line_b):
    fields_a = line_a.split()
    fields_b = line_b.split()
    names = CORE_FIELDS if len(fields_a) > 1 and fields_a[1] == "core" else AON_FIELDS
    for index, (value_a, value_b) in enumerate(zip(fields_a, fields_b)):
        if value_a != value_b:
            return names[index] if index < len(names) else f"field {index}"
    return "line length"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"reference  {args.reference}", f"candidate  {args.candidate}"]
    runs = sorted(args.reference.glob("run_*.trace"), key=lambda path: int(path.stem.split("_")[1]))
    status = 0
    if not runs:
        lines.append("FAIL no trace in the reference folder")
        status = 1

    for reference in runs:
        candidate = args.candidate / reference.name
        if not candidate.is_file():
            lines.append(f"FAIL {reference.stem}: no candidate trace")
            status = 1
            continue
        with reference.open() as file_a, candidate.open() as file_b:
            cycles = 0
            verdict = None
            for line_a, line_b in zip(file_a, file_b):
                cycles += 1
                if line_a != line_b:
                    time = line_a.split()[0]
                    verdict = f"FAIL {reference.stem}: first difference at {time} ps in {first_difference(line_a, line_b)}"
                    break
            if verdict is None:
                rest_a = file_a.readline()
                rest_b = file_b.readline()
                if rest_a or rest_b:
                    verdict = f"FAIL {reference.stem}: traces end at different times after {cycles} lines"
                elif cycles < 100:
                    verdict = f"FAIL {reference.stem}: only {cycles} lines recorded"
                else:
                    verdict = f"pass {reference.stem}: {cycles} lines identical"
        if verdict.startswith("FAIL"):
            status = 1
        lines.append(verdict)

    lines.append("PASS every port identical in every cycle" if status == 0 else "FAIL traces differ")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
