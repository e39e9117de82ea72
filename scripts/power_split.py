#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_split.py    sign-off power split by class and unit
# ------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = [
    ("delay line", r"u_decoder\.u_delay_line\."),
    ("tx_mux", r"u_tx_mux\."),
    ("seq_check", r"u_seq_check\."),
    ("solver", r"u_decoder\.u_solver\."),
    ("crc_check", r"u_decoder\.u_crc_check\."),
    ("rx_input", r"u_decoder\.u_rx_input\."),
    ("syndrome", r"u_decoder\.u_syndrome\."),
    ("corrector", r"u_decoder\.u_corrector\."),
    ("store logic", r"u_store\.|u_replay_store\."),
    ("other units", r"u_\w+\."),
    ("top level (clock tree, repair buffers)", r""),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off output folder with report.json and power/")
    args = parser.parse_args()

    try:
        figures = json.loads((args.run / "report.json").read_text())["figures"]
        rows = list(csv.DictReader((args.run / "power" / "instances.tsv").open(), delimiter="\t"))
        names = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "clock_power_mw", "leakage_power_mw"]
        values = {name: float(figures[name]) for name in names}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL input not understood: {error}")
        return 2

    by_unit = Counter()
    cells = Counter()
    hold = 0.0
    leaf = 0.0
    for row in rows:
        total = float(row["total_w"]) * 1e3
        name = row["instance"]
        if row["cell"].startswith("fakeram"):
            continue
        if name.startswith("hold"):
            hold += total
        if name.startswith("clkbuf_leaf"):
            leaf += total
        for unit, pattern in UNITS:
            if re.match(pattern, name):
                by_unit[unit] += total
                if total > 0:
                    cells[unit] += 1
                break

    print(f"{'Part':44s} {'mW':>8s}")
    print(f"{'whole block (power_mw)':44s} {values['power_mw']:8.1f}")
    print(f"{'SRAM macros (macro_power_mw)':44s} {values['macro_power_mw']:8.1f}")
    print(f"{'standard cells':44s} {values['power_mw'] - values['macro_power_mw']:8.1f}")
    print(f"{'  sequential':44s} {values['sequential_power_mw']:8.1f}")
    print(f"{'  combinational':44s} {values['combinational_power_mw']:8.1f}")
    print(f"{'    of it hold buffers':44s} {hold:8.1f}")
    print(f"{'  clock network':44s} {values['clock_power_mw']:8.1f}")
    print(f"{'    of it leaf buffers':44s} {leaf:8.1f}")
    print(f"{'leakage of the whole block':44s} {values['leakage_power_mw']:8.1f}")
    print()
    print(f"{'Unit':44s} {'mW':>8s} {'cells':>8s}")
    for unit, _ in UNITS:
        print(f"{unit:44s} {by_unit[unit]:8.1f} {cells[unit]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
