#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_abstract.py    abstract LEF against the final layout
# ------------------------------------------------------------------

import argparse
import re
import sys
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = {f"M{index}" for index in range(1, 8)}
EPSILON = 0.0015


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list), "size": None, "class": None}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "END" and len(words) == 1 and pin == "OBS":
            pin = None
        elif words[0] == "END" and len(words) == 2 and isinstance(pin, dict):
            pin = None
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "DIRECTION" and isinstance(pin, dict):
            pin["direction"] = words[1]
        elif words[0] == "USE" and isinstance(pin, dict):
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin == "OBS":
                macro["obs"][layer].append(box)
            elif isinstance(pin, dict):
                pin["shapes"].append((layer, box))
    if macro["size"] is None:
        raise InputError(f"{path}: no SIZE")
    return macro


def read_die(def_path):
    with open(def_path) as text:
        for line in text:
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                dbu = int(units.group(1))
            if line.startswith("COMPONENTS"):
                break
    try:
        return tuple(value / dbu for value in die)
    except NameError:
        raise InputError(f"{def_path}: no DIEAREA or UNITS before COMPONENTS")


def read_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            if re.match(r"\s*wire\s", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction.upper()
    if not ports:
        raise InputError(f"{netlist}: no port declarations")
    return ports


def read_pin_layers(settings):
    interp = tkinter.Tcl()
    interp.eval("set ::env(FLOW_HOME) /nonexistent")
    try:
        interp.eval(f"source {{{settings}}}")
        return set(interp.eval("set pin_layers_hor").split()), set(interp.eval("set pin_layers_ver").split())
    except tkinter.TclError as error:
        raise InputError(f"{settings}: {error}")


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def edge_of(box, die):
    x_min, y_min, x_max, y_max = die
    if abs(box[0] - x_min) < EPSILON:
        return "west"
    if abs(box[2] - x_max) < EPSILON:
        return "east"
    if abs(box[1] - y_min) < EPSILON:
        return "south"
    if abs(box[3] - y_max) < EPSILON:
        return "north"
    return None


def check(args):
    macro = read_lef(args.lef)
    die = read_die(args.def_file)
    ports = read_ports(args.netlist)
    horizontal, vertical = read_pin_layers(args.settings)
    misses = []
    lines = []

    # Outline
    lines.append(f"macro   class {macro['class']}, size {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")
    lines.append(f"die     {die[0]:.3f} {die[1]:.3f} to {die[2]:.3f} {die[3]:.3f} um")
    if macro["class"] != "BLOCK":
        misses.append(f"class {macro['class']}, not BLOCK")
    if abs(macro["size"][0] - die[2]) > EPSILON or abs(macro["size"][1] - die[3]) > EPSILON:
        misses.append(f"size {macro['size']} does not reach the die's upper corner {die[2:]}")

    # Signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"pin {name} is no port of the netlist")
    by_edge = defaultdict(Counter)
    for name, pin in sorted(signals.items()):
        if name in ports and pin["direction"] != ports[name]:
            misses.append(f"pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        if not pin["shapes"]:
            misses.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            edge = edge_of(box, die)
            allowed = horizontal if edge in ("west", "east") else vertical
            if edge is None:
                misses.append(f"pin {name} on {layer} lies off every edge at {box}")
            elif layer not in allowed:
                misses.append(f"pin {name} on the {edge} edge is on {layer}, not {' or '.join(sorted(allowed))}")
            else:
                by_edge[edge][layer] += 1
    for edge in ("north", "south", "west", "east"):
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_edge[edge].items())) or "none"
        lines.append(f"pins    {edge:<5} {sum(by_edge[edge].values()):5d} shapes ({layers})")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            misses.append(f"no supply pin {name}")
            continue
        layers = Counter(layer for layer, _ in pin["shapes"])
        lines.append(f"supply  {name:<5} {pin['use']}, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        if pin["use"] != use:
            misses.append(f"pin {name} has USE {pin['use']}, not {use}")
        if set(layers) != SUPPLY_LAYERS:
            misses.append(f"pin {name} is on {sorted(layers)}, not on M8 and M9 alone")

    # Obstructions
    routing = {layer for layer in macro["obs"] if re.fullmatch(r"M\d+", layer)}
    others = sorted(set(macro["obs"]) - routing)
    lines.append(f"blocked {', '.join(sorted(routing, key=lambda layer: int(layer[1:])))}"
                 + (f" (and {', '.join(others)})" if others else ""))
    for layer in sorted(BLOCKED_LAYERS - routing):
        misses.append(f"no obstruction on {layer}")
    for layer in sorted(routing - BLOCKED_LAYERS):
        misses.append(f"obstruction on {layer}, which carries the supply pins")
    for layer in sorted(BLOCKED_LAYERS & routing):
        covered = any(box[0] <= die[0] + EPSILON and box[1] <= die[1] + EPSILON
                      and box[2] >= die[2] - EPSILON and box[3] >= die[3] - EPSILON
                      for box in macro["obs"][layer])
        if not covered:
            misses.append(f"the obstruction on {layer} does not cover the die")

    for line in lines:
        print(line)
    for miss in misses[:args.show]:
        print(f"FAIL abstract {miss}")
    if len(misses) > args.show:
        print(f"FAIL abstract {len(misses) - args.show} more misses")
    if not misses:
        print(f"PASS abstract {len(signals)} signal pins on their edges, supplies on M8 and M9, M1 to M7 blocked")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--show", type=int, default=20, help="misses printed at most")
    args = parser.parse_args()
    try:
        return check(args)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL abstract {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
