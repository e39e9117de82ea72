#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_report.py    clock latency, skew, gate slack and idle power
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gn  # noqa: E402

CORNERS = ("SS", "FF")


class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.misses = 0

    def say(self, text):
        print(text)
        self.lines.append(text)

    def note(self, text):
        self.lines.append(text)

    def figure(self, name, value, digits=1):
        self.say(f"FIGURE {name} {value:.{digits}f}" if isinstance(value, float) else f"FIGURE {name} {value}")

    def judge(self, name, passed, text):
        self.say(f"{'PASS' if passed else 'FAIL'} {name} {text}")
        self.misses += not passed

    def write(self):
        self.path.write_text("\n".join(self.lines) + "\n")


# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

def parasitics_of(def_path, choice):
    if choice != "auto":
        return choice
    text = gn.opener(def_path).read()
    nets = text[text.find("\nNETS "):]
    return "extract" if re.search(r"\+ ROUTED M\d", nets) else "placement"


def run_corners(args, pins_file, enables, parasitics, work, extra=None):
    processes = {}
    for corner in CORNERS:
        out = work / f"arrivals_{corner}.txt"
        environment = dict(os.environ, CLOCK_PLATFORM=args.platform, CLOCK_CORNER=corner,
                           CLOCK_DEF=args.def_file, CLOCK_SDC=args.sdc, CLOCK_PARASITICS=parasitics,
                           CLOCK_PINS=str(pins_file), CLOCK_ENABLES=" ".join(enables), CLOCK_OUT=str(out),
                           **(extra or {}))
        log = open(work / f"openroad_{corner}.log", "w")
        processes[corner] = (subprocess.Popen(
            [args.openroad, "-no_init", "-exit", str(Path(__file__).with_suffix(".tcl"))],
            env=environment, stdout=log, stderr=subprocess.STDOUT), out, log)
    results = {}
    for corner, (process, out, log) in processes.items():
        process.wait(timeout=args.timeout)
        log.close()
        if process.returncode != 0 or not out.is_file():
            raise gn.InputError(f"openroad failed at {corner}, see {work / f'openroad_{corner}.log'}")
        results[corner] = read_arrivals(out)
    return results


def number(text):
    value = float(text)
    if value != value or abs(value) > 1e9:
        raise ValueError(text)
    return value


def read_arrivals(path):
    result = {"period": {}, "arrival": {}, "enable": {}, "missing": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "period" and len(words) == 3:
                result["period"][words[1]] = number(words[2])
            elif words[0] == "arrival" and len(words) == 4:
                result["arrival"][words[1]] = (number(words[2]), number(words[3]))
            elif words[0] == "enable" and len(words) == 3:
                result["enable"][words[1]] = number(words[2])
            elif words[0] == "missing" and len(words) == 2:
                result["missing"].append(words[1])
            else:
                raise ValueError(line)
        except ValueError:
            raise gn.InputError(f"{path}: unread line: {line[:100]}")
    return result


def clock_part(args, report, work):
    cells = gn.library(args.platform)
    netlist = gn.read_def(args.def_file)
    registers = gn.clock_regions(netlist, cells, [args.clock, args.aon_clock])

    # Spare flops have their clock tied and take no part in any tree
    tied = [register for register in registers if register.clock == "tied"]
    registers = [register for register in registers if register.clock != "tied"]
    report.note(f"design   {args.def_file}, {len(registers)} register clock pins, "
                f"{len(tied)} tied clock pins of spare flops left out")

    # Every unit gate must sit below a regional gate
    orphans = sorted({register.unit_gates[-1] for register in registers if register.region == "other_gate"})
    report.judge("unit_gates_in_regions", not orphans,
                 f"{len(orphans)} unit gates with no regional gate above them"
                 + (f", such as {orphans[0]}" if orphans else ""))

    # Regions and gates
    groups = {}
    for register in registers:
        region = "aon" if register.clock == args.aon_clock else register.region
        if register.kind == "macro":
            region = f"{region}_sram"
        groups.setdefault(region, []).append(register)
    gates = sorted({gate for register in registers for gate in register.path.gates})
    enables = []
    gate_clocks = []
    for gate in gates:
        roles = {pin.gate_role: name for name, pin in cells[netlist.instances[gate]].pins.items()}
        enables.append(f"{gate}/{roles['enable']}")
        gate_clocks.append(f"{gate}/{roles['clock']}")
    deepest = max(register.path.depth for register in registers)
    pins_file = work / "clock_pins.txt"
    pins_file.write_text("".join(f"{register.instance}/{register.pin}\n" for register in registers)
                         + "".join(f"{pin}\n" for pin in gate_clocks))

    parasitics = parasitics_of(args.def_file, args.parasitics)
    report.note(f"parasitics {parasitics}")
    results = run_corners(args, pins_file, enables, parasitics, work)

    # Latency and skew by region
    report.figure("clock_tree_depth", deepest)
    report.judge("clock_tree_built", deepest > 0,
                 f"(deepest clock path holds {deepest} buffers and inverters)")
    for corner in CORNERS:
        result = results[corner]
        if result["missing"]:
            raise gn.InputError(f"{len(result['missing'])} pins not found at {corner}, "
                                f"such as {result['missing'][0]}")
        tag = corner.lower()
        core = []
        region_latencies = {}
        for region, members in sorted(groups.items()):
            clock = members[0].clock
            half = result["period"][clock] / 2
            latencies = [result["arrival"][f"{member.instance}/{member.pin}"][0]
                         - (half if member.path.inversions % 2 else 0.0) for member in members]
            report.figure(f"latency_{region}_{tag}_max_ps", max(latencies))
            report.figure(f"latency_{region}_{tag}_min_ps", min(latencies))
            report.figure(f"latency_{region}_{tag}_mean_ps", statistics.fmean(latencies))
            report.figure(f"skew_{region}_{tag}_ps", max(latencies) - min(latencies))
            region_latencies[region] = latencies
            if clock == args.clock and not region.endswith("_sram"):
                core.extend(latencies)
        aon = [value for region, members in groups.items() if members[0].clock == args.aon_clock
               and not region.endswith("_sram") for value in region_latencies[region]]
        if aon:
            report.figure(f"skew_{args.aon_clock}_{tag}_ps", max(aon) - min(aon))
        insertion, skew = max(core), max(core) - min(core)
        report.figure(f"insertion_{args.clock}_{tag}_ps", insertion)
        report.figure(f"skew_{args.clock}_{tag}_ps", skew)
        report.judge(f"insertion_{args.clock}_{tag}_ps", insertion <= args.max_insertion_ps,
                     f"{insertion:.1f} (at most {args.max_insertion_ps:.0f})")
        report.judge(f"skew_{args.clock}_{tag}_ps", skew <= args.max_skew_ps,
                     f"{skew:.1f} (at most {args.max_skew_ps:.0f}, over {len(core)} registers)")

        # The enable slack is only reported here. Its sign is judged at
        # sign-off with the other gating checks. Regional gates stand
        # alone, and unit gates of one generate loop form a group that
        # gives its worst gate.
        by_group = {}
        for enable, clock_pin in zip(enables, gate_clocks):
            gate = enable.rsplit("/", 1)[0]
            slack, latency = result["enable"][enable], result["arrival"][clock_pin][0]
            report.note(f"gate {gate} {tag}: enable slack {slack:.1f} ps, clock pin {latency:.1f} ps")
            by_group.setdefault(gn.gate_group(gate).replace(".", "_"), []).append((slack, latency, gate))
        for group, members in sorted(by_group.items()):
            if len(members) > 1:
                report.figure(f"gates_{group}_{tag}", len(members))
            report.figure(f"latency_{group}_clock_pin_{tag}_ps", max(latency for _, latency, _ in members))
            report.figure(f"enable_slack_{group}_{tag}_ps", min(slack for slack, _, _ in members))
        slack, _, gate = min(member for members in by_group.values() for member in members)
        report.note(f"worst enable at {corner}: {gate}")
        report.figure(f"enable_slack_worst_{tag}_ps", slack)


# ------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------

# In shift mode clk_scan passes both root muxes and every regional gate,
# so it reaches each register that clk_core and clk_aon reach in func
# mode, over the same tree below the muxes.
def shift_part(args, report, work):
    cells = gn.library(args.platform)
    netlist = gn.read_def(args.def_file)
    registers = [register for register in gn.clock_regions(netlist, cells, [args.clock, args.aon_clock])
                 if register.clock != "tied"]
    shift_work = work / "shift"
    shift_work.mkdir(parents=True, exist_ok=True)
    pins_file = shift_work / "clock_pins.txt"
    pins_file.write_text("".join(f"{register.instance}/{register.pin}\n" for register in registers))

    # The func run's extracted wires serve again, since the kit has one
    # set of rules for every corner.
    parasitics = parasitics_of(args.def_file, args.parasitics)
    if parasitics == "extract" and (work / "arrivals_SS.spef").is_file():
        parasitics = str(work / "arrivals_SS.spef")

    # The timer passes no edge through a clock gate whose test enable is
    # held at 1, which shift.sdc does with scan_en. The case analysis on
    # scan_en is lifted for this run, which changes no clock path.
    shift_args = argparse.Namespace(**vars(args))
    shift_args.sdc = args.shift_sdc
    results = run_corners(shift_args, pins_file, [], parasitics, shift_work, {"CLOCK_FREE_PORTS": "scan_en"})

    # Latency and skew of clk_scan over the registers
    for corner in CORNERS:
        result = results[corner]
        if result["missing"]:
            raise gn.InputError(f"{len(result['missing'])} pins not found in shift at {corner}, "
                                f"such as {result['missing'][0]}")
        tag = corner.lower()
        half = result["period"][args.scan_clock] / 2
        latencies = [result["arrival"][f"{register.instance}/{register.pin}"][0]
                     - (half if register.path.inversions % 2 else 0.0)
                     for register in registers if register.kind != "macro"]
        report.figure(f"latency_{args.scan_clock}_{tag}_max_ps", max(latencies))
        report.figure(f"latency_{args.scan_clock}_{tag}_min_ps", min(latencies))
        report.figure(f"latency_{args.scan_clock}_{tag}_mean_ps", statistics.fmean(latencies))
        report.figure(f"skew_{args.scan_clock}_{tag}_ps", max(latencies) - min(latencies))


# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

def signoff_power(args, config, out, report):
    command = [args.signoff, "run", str(config), "--only", "power", "--out", str(out)]
    report.note(" ".join(command))
    run = subprocess.run(command, capture_output=True, text=True)
    (Path(out).parent / f"{Path(out).name}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise gn.InputError(f"signoff --only power failed for {config}: {run.stdout.strip().splitlines()[-1:]}")
    return Path(out) / "report.json"


def standard_cell_power(path):
    data = json.loads(Path(path).read_text())
    figures = dict(data.get("figures", {}))
    figures.update(data.get("checks", {}).get("power", {}).get("figures", {}))
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise gn.InputError(f"{path}: no power_mw or macro_power_mw")
    # A sign-off report gives each figure as an object with its value.
    total, macro = (figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
                    for key in ("power_mw", "macro_power_mw"))
    return float(total) - float(macro), float(total)


# An including file cannot set a key twice, so the idle configuration is
# a copy of the project's with only the workload changed.
def idle_config(args, path):
    text = Path(args.config).read_text()
    # The window starts where the idle run's traffic has drained and ends
    # 3000 cycles after the regional gates closed; the run prints both.
    changed, count = re.subn(r'(?m)^workload\s*=\s*".*"$',
                             f'workload = "{args.idle_workload}"\n'
                             f'from_ns = "{args.idle_from}"\nto_ns = "{args.idle_to}"', text)
    if count != 1:
        raise gn.InputError(f"{args.config}: expected one workload line, found {count}")
    path.write_text(changed)
    tomllib.loads(changed)
    check = subprocess.run([args.signoff, "validate", str(path)], capture_output=True, text=True)
    if check.returncode != 0:
        raise gn.InputError(f"{path}: {check.stdout.strip() or check.stderr.strip()}")


def power_part(args, report, work):
    if args.power_reports:
        workload_json, idle_json = args.power_reports
    else:
        config = work / "idle.toml"
        idle_config(args, config)
        routed = Path(args.routed_def)
        if not routed.is_file():
            raise gn.InputError(f"no routed design ({routed}); the idle ratio needs the final layout")
        workload_json = signoff_power(args, args.config, work / "power_workload", report)
        idle_json = signoff_power(args, config, work / "power_idle", report)
    workload, workload_total = standard_cell_power(workload_json)
    idle, idle_total = standard_cell_power(idle_json)
    if workload <= 0:
        raise gn.InputError(f"{workload_json}: standard-cell power {workload} mW")
    ratio = 100.0 * idle / workload
    report.figure("power_workload_mw", workload_total, 3)
    report.figure("power_idle_mw", idle_total, 3)
    report.figure("std_cell_power_workload_mw", workload, 3)
    report.figure("std_cell_power_idle_mw", idle, 3)
    report.figure("idle_ratio_pct", ratio, 2)
    report.judge("idle_ratio_pct", ratio <= args.max_idle_pct,
                 f"{ratio:.2f} (at most {args.max_idle_pct:.0f})")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="design after the clock tree, by default the final one")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--parasitics", default="auto", help="auto, placement, extract or a SPEF file")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--scan-clock", default="clk_scan")
    parser.add_argument("--aon-clock", default="clk_aon")
    parser.add_argument("--max-insertion-ps", type=float, default=350.0)
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--max-idle-pct", type=float, default=15.0)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--config", default="signoff/toliman_fec.toml")
    # Plusargs rather than a run's name, so that the idle run is simulated
    # alone at the default clk_aon phase whatever line of design.json holds it
    parser.add_argument("--idle-workload", default="+test=idle")
    parser.add_argument("--idle-from", default="idle_start_ns", help="FIGURE of the idle run where the window opens")
    parser.add_argument("--idle-to", default="idle_end_ns", help="FIGURE of the idle run where the window closes")
    parser.add_argument("--routed-def", help="final layout, by default the configuration's")
    parser.add_argument("--power-reports", nargs=2, metavar=("WORKLOAD_JSON", "IDLE_JSON"),
                        help="read these signoff reports instead of running the power check")
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--report", default="build/checks/clock_report.txt")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report(args.report)
    failed = False
    if not args.def_file or not args.routed_def:
        try:
            final = tomllib.loads(Path(args.config).read_text())["files"]["def"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            report.say(f"FAIL {args.config} names no final layout: {error}")
            report.write()
            return 2
        args.def_file = args.def_file or final
        args.routed_def = args.routed_def or final
    for part in (clock_part, shift_part, power_part):
        try:
            part(args, report, work)
        except (gn.InputError, OSError, KeyError, ValueError, subprocess.TimeoutExpired,
                tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            report.say(f"FAIL {part.__name__.replace('_part', '')}: {error}")
            failed = True
    report.write()
    return 1 if failed or report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
