#!/usr/bin/env python3
# ------------------------------------------------------------------
# model_check.py    timing models against flat timing, port by port
# ------------------------------------------------------------------

import argparse
import os
import shlex
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------

def session(args, work, name, environment):
    out = work / f"{name}.txt"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, THREADS="1", CHECK_PLATFORM=args.platform, CHECK_NETLIST=args.netlist,
                       CHECK_OUT=str(out), **environment)
    command = shlex.split(args.timer) + [str(Path(__file__).with_suffix(".tcl"))]
    with open(work / f"{name}.log", "w") as log:
        run = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if run.returncode != 0 or not out.is_file():
        raise InputError(f"timer failed in {name}, see {work / name}.log")
    return out


def mode_corner(args, work, mode, corner):
    suffix = f"_{args.grade}" if args.grade else ""
    sdc = str(Path(args.sdc_dir) / f"{mode}{suffix}.sdc")
    flat_environment = dict(CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_SPEF=args.spef)
    if args.no_crpr:
        flat_environment["CHECK_NO_CRPR"] = "1"
    flat = session(args, work, f"flat_{mode}_{corner}", flat_environment)
    model = Path(args.views) / f"{args.top}{suffix}_{mode}_{corner}.lib"
    if not model.is_file():
        raise InputError(f"no model {model}")
    through = session(args, work, f"model_{mode}_{corner}",
                      dict(CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_MODEL=str(model), CHECK_REFERENCE=str(flat)))
    return read_slack(flat), read_slack(through)


def number(text):
    return None if text in ("INF", "-INF", "inf") else float(text)


def read_slack(path):
    result = {"reference": {}, "ports": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "reference" and len(words) == 5:
            result["reference"][words[1]] = (float(words[2]), float(words[3]), words[4])
        elif words and words[0] == "port" and len(words) == 5:
            result["ports"][words[1]] = (words[2], number(words[3]), number(words[4]))
        elif words:
            raise InputError(f"{path}: unread line: {line[:100]}")
    if not result["ports"]:
        raise InputError(f"{path}: no ports")
    return result


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def group_of(port):
    return port.split("[")[0]


def compare(flat, model, threshold):
    misses = []
    largest = {}
    over = defaultdict(lambda: defaultdict(list))
    for check, index in (("setup", 1), ("hold", 2)):
        lowest = highest = None
        for port, values in sorted(flat["ports"].items()):
            if port not in model["ports"]:
                misses.append(f"{port} is missing from the model's top")
                continue
            slack_flat, slack_model = values[index], model["ports"][port][index]
            if slack_flat is None and slack_model is None:
                continue
            if slack_flat is None or slack_model is None:
                misses.append(f"{check} of {port}: flat {slack_flat}, model {slack_model}, "
                              f"one of them does not time the port")
                continue
            difference = slack_model - slack_flat
            entry = (port, slack_flat, slack_model, difference)
            if lowest is None or difference < lowest[3]:
                lowest = entry
            if highest is None or difference > highest[3]:
                highest = entry
            if abs(difference) > threshold:
                over[check][group_of(port)].append(difference)
            if abs(difference) > max(slack_flat, 0.0):
                misses.append(f"{check} of {port}: model {slack_model:.1f} against flat {slack_flat:.1f} ps")
        largest[check] = (lowest, highest)
    return largest, over, misses


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the timing models")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--top", default="toliman_fec")
    parser.add_argument("--grade", default="", help="speed grade in the names of views and constraints, "
                        "none for the 1.0625 GHz grade")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--threshold", type=float, default=5.0, help="ps, differences listed by port group")
    parser.add_argument("--no-crpr", action="store_true",
                        help="flat timing without clock reconvergence credit, to measure its share")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--work", default="build/checks/models")
    parser.add_argument("--report", default="build/checks/model_check.txt")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    lines = []
    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {pair: pool.submit(mode_corner, args, work, *pair) for pair in pairs}

    # Largest difference each way by mode and corner, model less flat
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'side':<11} {'port':<20} "
                 f"{'flat/ps':>9} {'model/ps':>9} {'diff/ps':>8}")
    details = []
    for mode, corner in pairs:
        try:
            flat, model = runs[(mode, corner)].result()
        except (InputError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            lines.append(f"FAIL {mode}_{corner}: {error}")
            failed += 1
            continue
        largest, over, misses = compare(flat, model, args.threshold)
        for check in ("setup", "hold"):
            for side, entry in zip(("pessimistic", "optimistic"), largest[check]):
                if entry is None:
                    lines.append(f"{mode:<6} {corner:<6} {check:<6} {side:<11} (no timed port)")
                    continue
                port, slack_flat, slack_model, difference = entry
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {side:<11} {port:<20} "
                             f"{slack_flat:9.1f} {slack_model:9.1f} {difference:+8.1f}")
        for clock, (early, late, pin) in sorted(flat["reference"].items()):
            details.append(f"reference {mode}_{corner} {clock} {early:.1f} {late:.1f} {pin}")
        for check, groups in over.items():
            for group, values in sorted(groups.items()):
                details.append(f"over {args.threshold:g} ps {mode}_{corner} {check:<5} {group:<14} {len(values):4d} ports "
                               f"{min(values):+7.1f} to {max(values):+7.1f}")
        for miss in misses[:10]:
            details.append(f"FAIL {mode}_{corner} {miss}")
        if len(misses) > 10:
            details.append(f"FAIL {mode}_{corner} {len(misses) - 10} more")
        failed += bool(misses)
        if not misses:
            details.append(f"PASS {mode}_{corner} every port within its flat slack")

    lines.extend(details)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
