#!/usr/bin/env python3
# ------------------------------------------------------------------
# gated_share.py    share of clk_core registers behind regional gates
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gn  # noqa: E402


def unit_of(instance):
    return re.split(r"[./]", instance)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog or DEF")
    parser.add_argument("--stage", required=True, help="suffix of the figures, such as synth or layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--other-clocks", nargs="*", default=["clk_aon"])
    parser.add_argument("--gate-pattern", default=gn.REGIONAL_GATE, help="regional gates at the top level")
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    report_path = Path(args.report or f"build/checks/gated_share_{args.stage}.txt")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist  {args.netlist}"]

    def say(text):
        print(text)
        lines.append(text)

    # Reading
    try:
        cells = gn.library(args.platform)
        masters = gn.read_lef_masters(gn.kit_lef(args.platform))
        netlist = gn.read_netlist(args.netlist)
        gn.check_masters(netlist, cells, set(masters) - set(cells))
        if args.clock not in netlist.ports:
            raise gn.InputError(f"{args.netlist}: no port {args.clock}")

        # Tracing
        registers = gn.clock_regions(netlist, cells, [args.clock] + args.other_clocks, args.gate_pattern)
    except (gn.InputError, OSError, KeyError, ValueError) as error:
        say(f"FAIL input not understood: {error}")
        report_path.write_text("\n".join(lines) + "\n")
        return 2

    # Counting
    # A register behind a unit gate counts for the regional gate above
    # it. A unit gate with no regional gate above counts as no gate.
    regions = Counter()
    srams = Counter()
    other_domains = Counter()
    ungated_units = Counter()
    unit_gated = Counter()
    unit_gates = set()
    orphans = Counter()
    for register in registers:
        if register.clock != args.clock:
            other_domains[register.clock] += 1
            continue
        unit_gates.update(register.unit_gates)
        if register.region == "other_gate":
            orphans.update(register.unit_gates[-1:])
        if register.kind == "macro":
            srams[register.region] += 1
            continue
        regions[register.region] += 1
        if register.unit_gates and register.region != "other_gate":
            unit_gated[register.region] += 1
        if register.region == "ungated":
            ungated_units[unit_of(register.instance)] += 1

    # Figures
    total = sum(regions.values())
    gated = sum(count for region, count in regions.items() if region not in ("ungated", "other_gate"))
    share = 100.0 * gated / total if total else 0.0
    stage = args.stage
    say(f"FIGURE core_registers_{stage} {total}")
    say(f"FIGURE gated_registers_{stage} {gated}")
    for region in sorted(regions):
        say(f"FIGURE registers_{region}_{stage} {regions[region]}")
    for region in sorted(unit_gated):
        say(f"FIGURE unit_gated_registers_{region}_{stage} {unit_gated[region]}")
    say(f"FIGURE unit_gates_{stage} {len(unit_gates)}")
    for region in sorted(srams):
        say(f"FIGURE sram_clocks_{region}_{stage} {srams[region]}")
    for domain in sorted(other_domains):
        say(f"FIGURE registers_{domain}_{stage} {other_domains[domain]}")
    say(f"FIGURE gated_share_{stage}_pct {share:.2f}")

    lines.append("")
    lines.append("ungated clk_core registers by unit")
    for unit, count in ungated_units.most_common():
        lines.append(f"    {unit:<32} {count:8d}")
    lines.append("")
    lines.append("unit gates by group")
    for group, count in sorted(Counter(gn.gate_group(gate) for gate in unit_gates).items()):
        lines.append(f"    {group:<48} {count:4d}")

    if total == 0:
        say(f"FAIL gated_share_{stage}_pct: no register on {args.clock}")
        passed = False
    else:
        passed = share >= args.min_pct
        say(f"{'PASS' if passed else 'FAIL'} gated_share_{stage}_pct {share:.2f} "
            f"(at least {args.min_pct:.0f}, {gated} of {total} registers)")
    if orphans:
        gate, count = orphans.most_common(1)[0]
        say(f"FAIL unit_gates_without_region_{stage} {len(orphans)} (such as {gate}, "
            f"which clocks {count} of them with no regional gate above it)")
        passed = False
    report_path.write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
