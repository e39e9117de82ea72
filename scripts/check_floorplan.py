#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    placed design against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys
import tkinter
import tomllib
from collections import defaultdict
from pathlib import Path

DATA_BUS = re.compile(r"^(tl_tx_data|tl_rx_data|pcs_rx_data|pcs_tx_data)\[(\d+)\]$")
WEST_PORT = re.compile(r"^(clk_aon|clk_scan|rst_\w+|pm_\w+|scan_\w+(\[\d+\])?)$")
SUPPLY_NETS = {"VDD", "VSS"}
EPSILON = 0.0015


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_settings(path, platform):
    interp = tkinter.Tcl()
    interp.eval(f"set ::env(FLOW_HOME) {{{Path(platform).parent.parent}}}")
    try:
        interp.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise InputError(f"{path}: {error}")

    def value(name, kind=str):
        if not interp.eval(f"info exists {name}") == "1":
            raise InputError(f"{path}: no setting {name}")
        text = interp.eval(f"set {name}")
        return kind(text)

    return {
        "utilization": value("utilization", float),
        "frozen_sites": value("frozen_sites", int),
        "frozen_rows": value("frozen_rows", int),
        "aspect_ratio": value("aspect_ratio", float),
        "halo": value("halo", float),
        "strip_min": value("strip_min", float),
        "sram_pairs": value("sram_pairs", int),
        "sram_master": value("sram_master"),
        "slice_pattern": value("slice_pattern"),
        "bank_pattern": value("bank_pattern"),
        "north_pin_spread": value("north_pin_spread", float),
        "south_pin_spread": value("south_pin_spread", float),
        "centre_pin_span": value("centre_pin_span", float),
        "top_signal_layer": value("signal_layers").split("-")[-1],
        "tap_master": value("tap_master"),
        "tap_reach": value("tap_reach", float),
        "scan_chains": value("scan_chains", int),
        "scan_chain_max": value("scan_chain_max", int),
        "sync_first_stage": value("sync_first_stage"),
        "scan_out_gate": value("scan_out_gate"),
    }


def read_lefs(platform):
    masters = {}
    lef_dir = Path(platform) / "lef"
    files = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fakeram*.lef"))
    if not files:
        raise InputError(f"no cell LEF files under {lef_dir}")
    for lef in files:
        name = None
        pin = None
        site = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site is not None:
                masters.setdefault("SITE " + site, {"size": (float(words[1]), float(words[3])), "pins": {}, "class": "SITE"})
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": defaultdict(set)}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design["site"] = site
        design["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count) * int(step)) / scale))
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statements")

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no {name} section")
        items = [item.strip() for item in found.group(2).split(";") if item.strip()]
        if len(items) != int(found.group(1)):
            raise InputError(f"{path}: {name} holds {len(items)} items, its header says {found.group(1)}")
        return items

    for item in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not found:
            raise InputError(f"{path}: unreadable component: {item[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in section("PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not found:
            raise InputError(f"{path}: unreadable pin: {item[:80]}")
        name, net = found.groups()
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        design["pins"][name.replace("\\", "")] = {
            "net": net.replace("\\", ""),
            "layers": layers,
            "direction": direction.group(1) if direction else "",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for item in section("NETS"):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if not found:
            raise InputError(f"{path}: unreadable net: {item[:80]}")
        name, rest = found.groups()
        connections = [(inst.replace("\\", ""), pin)
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", rest))
        design["nets"][name.replace("\\", "")] = {"connections": connections, "layers": layers}

    for item in section("SPECIALNETS"):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if not found:
            raise InputError(f"{path}: unreadable special net: {item[:80]}")
        name, rest = found.groups()
        design["special_layers"][name].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)", rest))
    return design


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise InputError(f"{path}:{number}: expected chain, order, instance and clock")
        chain, order = int(words[0]), int(words[1])
        if order != len(chains[chain]):
            raise InputError(f"{path}:{number}: chain {chain} skips to order {order}")
        chains[chain].append((words[2], words[3]))
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def read_netlist_area(path, masters, sram_master):
    area = 0.0
    sram_area = 0.0
    cells = 0
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = instance.match(line)
        if not found or found.group(1) not in masters:
            continue
        master = found.group(1)
        twin = re.sub(r"^DFFHQN(x\d+)_", r"SDFH\1_", master)
        width, height = masters[twin if twin in masters else master]["size"]
        if master == sram_master:
            sram_area += width * height
        else:
            area += width * height
        cells += 1
    if cells == 0:
        raise InputError(f"{path}: no cell instances found")
    return area, sram_area, cells


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passes = 0
        self.misses = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<38} {figure}")
        if passed:
            self.passes += 1
        else:
            self.misses += 1


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + design["row_height"])


def sram_slots(design, masters, settings, report):
    size = masters[settings["sram_master"]]["size"]
    slots = {}
    for name, component in design["components"].items():
        if component["master"] != settings["sram_master"]:
            continue
        slice_match = re.search(settings["slice_pattern"], name)
        bank_match = re.search(settings["bank_pattern"], name)
        if not slice_match or not bank_match:
            raise InputError(f"cannot tell slice and bank of {name}")
        slots[(int(slice_match.group(1)), int(bank_match.group(1)))] = dict(component, name=name, size=size)
    expected = {(slice_index, bank) for slice_index in range(settings["sram_pairs"]) for bank in (0, 1)}
    report.check("SRAM instances", set(slots) == expected, f"{len(slots)} of {len(expected)}")
    return slots


def check_outline(design, masters, settings, netlist, report):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area, sram_area, cells = read_netlist_area(netlist, masters, settings["sram_master"])
    utilization = (cell_area + sram_area) / (width * height)
    sram_width = masters[settings["sram_master"]]["size"][0]
    width_min = 2 * settings["sram_pairs"] * sram_width + settings["sram_pairs"] * (
        settings["strip_min"] + 2 * settings["halo"])
    widened = width < width_min + 0.06

    # The outline was frozen with the RTL at the target utilization. A
    # later netlist keeps it, so its utilization may fall below the
    # target but never rise above it.
    site_width = masters["SITE " + design["site"]]["size"][0]
    sites = round(width / site_width)
    rows = round(height / design["row_height"])
    frozen = sites == settings["frozen_sites"] and rows == settings["frozen_rows"]
    report.check("outline as frozen", frozen,
                 f"{sites} sites by {rows} rows, frozen {settings['frozen_sites']} by {settings['frozen_rows']}")
    passed = abs(utilization - settings["utilization"]) <= 0.005 or (
        (widened or frozen) and utilization < settings["utilization"] + 0.005)
    print(f"      core {width:.3f} x {height:.3f} um = {width * height:.1f} um2, "
          f"{cells} netlist cells, {cell_area:.1f} um2 with scan flops, SRAM {sram_area:.1f} um2")
    report.check("starting utilization", passed,
                 f"{utilization:.4f} (target {settings['utilization']}"
                 f"{', core at the SRAM row minimum' if widened else ''}"
                 f"{', outline frozen at the target' if frozen else ''})")
    report.check("core width for the SRAM row", width >= width_min - EPSILON,
                 f"{width:.3f} um, at least {width_min:.3f}")
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check("die aspect ratio", abs(ratio / settings["aspect_ratio"] - 1) <= 0.002,
                 f"{ratio:.4f} (target {settings['aspect_ratio']})")
    return core


def check_macros(design, slots, core, settings, report):
    wrong = [slot["name"] for (slice_index, bank), slot in slots.items()
             if slot["orient"] != ("FN" if bank == 0 else "N")]
    report.check("orientation, bank 0 MY and bank 1 R0", not wrong,
                 f"{len(slots) - len(wrong)} of {len(slots)} right" + (f", first wrong {wrong[0]}" if wrong else ""))

    unplaced = [slot["name"] for slot in slots.values() if not slot["placed"]]
    report.check("SRAMs placed", not unplaced, f"{len(unplaced)} unplaced")
    if unplaced:
        return

    top_gap = max(abs(slot["y"] + slot["size"][1] - core[3]) for slot in slots.values())
    report.check("SRAMs flush with the north edge", top_gap <= EPSILON, f"largest gap {top_gap:.3f} um")

    pairs = settings["sram_pairs"]
    west = slots[(0, 0)]["x"] - core[0]
    east = core[2] - (slots[(pairs - 1, 1)]["x"] + slots[(pairs - 1, 1)]["size"][0])
    report.check("outer banks flush west and east", abs(west) <= EPSILON and abs(east) <= EPSILON,
                 f"west {west:.3f} um, east {east:.3f} um")

    seams = [slots[(k + 1, 0)]["x"] - (slots[(k, 1)]["x"] + slots[(k, 1)]["size"][0]) for k in range(pairs - 1)]
    report.check("pairs back to back", all(abs(seam) <= EPSILON for seam in seams),
                 "seams " + " ".join(f"{seam:.3f}" for seam in seams) + " um")


def channel_rows(design, low, high, y_low, y_high):
    widths = []
    for x0, y, x1 in design["rows"]:
        if y < y_low - EPSILON or y > y_high + EPSILON:
            continue
        left, right = max(x0, low), min(x1, high)
        if right > left:
            widths.append(right - left)
    return widths


def check_channels(design, masters, slots, core, settings, report):
    halo = settings["halo"]
    channels = []
    for k in range(settings["sram_pairs"]):
        bank0, bank1 = slots[(k, 0)], slots[(k, 1)]
        low, high = bank0["x"] + bank0["size"][0], bank1["x"]
        widths = channel_rows(design, low, high, bank0["y"], bank0["y"] + bank0["size"][1] - design["row_height"])
        channels.append((low, high))
        rows = min(widths) if widths else 0.0
        report.check(f"channel {k} rows", rows >= settings["strip_min"] - EPSILON and len(widths) > 0,
                     f"{high - low:.3f} um wide, rows {rows:.3f} um in {len(widths)} rows")

    # Strips beside macros, flush or wide enough for taps
    boxes = [(slot["x"], slot["y"], slot["x"] + slot["size"][0], slot["y"] + slot["size"][1])
             for slot in slots.values()]
    narrow = []
    for x0, y0, x1, y1 in boxes:
        for edge, direction in ((x0, -1), (x1, 1)):
            neighbours = [core[0] if direction < 0 else core[2]]
            for other in boxes:
                if other[1] < y1 and other[3] > y0:
                    neighbours.append(other[2] if direction < 0 else other[0])
            gap = min(abs(edge - value) for value in neighbours
                      if (value <= edge + EPSILON if direction < 0 else value >= edge - EPSILON))
            if EPSILON < gap < settings["strip_min"] + 2 * halo - EPSILON:
                narrow.append(gap)
    report.check("strips beside macros", not narrow,
                 "none narrower than "
                 f"{settings['strip_min'] + 2 * halo:.1f} um" if not narrow else f"narrowest {min(narrow):.3f} um")

    # Rows and cells clear of the halos
    intruding_rows = 0
    for x0, y, x1 in design["rows"]:
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + halo - EPSILON and x1 > bx0 - halo + EPSILON and \
               y < by1 + halo - EPSILON and y + design["row_height"] > by0 - halo + EPSILON:
                intruding_rows += 1
    intruding_cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not component["placed"] or master["class"].startswith("BLOCK"):
            continue
        width, height = master["size"]
        for bx0, by0, bx1, by1 in boxes:
            if component["x"] < bx1 + halo - EPSILON and component["x"] + width > bx0 - halo + EPSILON and \
               component["y"] < by1 + halo - EPSILON and component["y"] + height > by0 - halo + EPSILON:
                intruding_cells.append(name)
    report.check(f"keep-outs of {halo} um", intruding_rows == 0 and not intruding_cells,
                 f"{intruding_rows} rows and {len(intruding_cells)} cells inside a halo")
    return channels


def check_pins(design, slots, core, channels, settings, report):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["net"] not in SUPPLY_NETS}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)}")
    if unplaced:
        return

    def side(pin):
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["x"] - die[0]) < 1.0:
            return "west"
        if abs(pin["x"] - die[2]) < 1.0:
            return "east"
        return "inside"

    expected = {}
    spread, pairs = settings["north_pin_spread"], settings["sram_pairs"]
    centre = (core[0] + core[2]) / 2
    half = settings["centre_pin_span"] / 2
    middle_low, middle_high = channels[pairs // 2]
    sram_bottom = min(slot["y"] for slot in slots.values())
    for name in pins:
        bus = DATA_BUS.match(name)
        if bus:
            k = int(bus.group(2)) // 128
            if k >= pairs:
                continue
            if name.startswith("tl_"):
                expected[name] = ("north", channels[k][0] - spread, channels[k][1] + spread)
            else:
                expected[name] = ("south", slots[(k, 0)]["x"] - settings["south_pin_spread"],
                                  slots[(k, 1)]["x"] + slots[(k, 1)]["size"][0] + settings["south_pin_spread"])
        elif name.startswith("tl_"):
            expected[name] = ("north", middle_low - spread, middle_high + spread)
        elif name.startswith("pcs_") or name == "clk_core":
            expected[name] = ("south", centre - half, centre + half)
        elif WEST_PORT.match(name):
            expected[name] = ("west", die[1], sram_bottom)
    for bus in ("tl_tx_data", "tl_rx_data", "pcs_rx_data", "pcs_tx_data"):
        for bit in range(128 * pairs):
            expected.setdefault(f"{bus}[{bit}]", ("", 0, 0))
    for name in ("clk_core", "clk_aon", "clk_scan", "scan_en", "scan_mode"):
        expected.setdefault(name, ("", 0, 0))

    misplaced = defaultdict(list)
    for name, pin in pins.items():
        if name not in expected:
            misplaced["unknown"].append(name)
            continue
        where, low, high = expected[name]
        along = pin["y"] if where == "west" else pin["x"]
        if side(pin) != where or not low - EPSILON <= along <= high + EPSILON:
            misplaced[name.split("[")[0]].append(name)
    missing = [name for name in expected if name not in pins]

    for k in range(pairs):
        group = [pins[name] for name in pins if expected.get(name, ("",))[0] == "north"
                 and name.split("[")[0] in ("tl_tx_data", "tl_rx_data")
                 and int(name.split("[")[1].rstrip("]")) // 128 == k]
        south = [pins[name] for name in pins if name.split("[")[0] in ("pcs_rx_data", "pcs_tx_data")
                 and int(name.split("[")[1].rstrip("]")) // 128 == k]
        bad = sum(1 for name in misplaced.get("tl_tx_data", []) + misplaced.get("tl_rx_data", [])
                  + misplaced.get("pcs_rx_data", []) + misplaced.get("pcs_tx_data", [])
                  if int(name.split("[")[1].rstrip("]")) // 128 == k)
        north_span = f"{min(p['x'] for p in group):.1f}-{max(p['x'] for p in group):.1f}" if group else "none"
        south_span = f"{min(p['x'] for p in south):.1f}-{max(p['x'] for p in south):.1f}" if south else "none"
        low, high = channels[k]
        report.check(f"slice {k} pins", bad == 0 and len(group) == 256 and len(south) == 256,
                     f"north {len(group)} at x {north_span} over channel {low:.1f}-{high:.1f}, "
                     f"south {len(south)} at x {south_span}, {bad} misplaced")
    control = [name for names in misplaced.values() for name in names
               if name in expected and not DATA_BUS.match(name)]
    report.check("control, clock and west pins", not control,
                 f"{len(control)} misplaced" + (f", such as {control[0]}" if control else ""))
    report.check("ports accounted for", not missing and not misplaced.get("unknown"),
                 f"{len(missing)} missing, {len(misplaced.get('unknown', []))} unknown")


def check_layers(design, limits, settings, report):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    number = lambda layer: int(layer[1:])
    report.check("flow's top signal layer", number(settings["top_signal_layer"]) <= number(top),
                 f"{settings['top_signal_layer']}, limit {top}")
    high_pins = [name for name, pin in design["pins"].items() if pin["net"] not in SUPPLY_NETS
                 and any(number(layer) > number(top) for layer in pin["layers"] if layer.startswith("M"))]
    high_nets = [name for name, net in design["nets"].items()
                 if any(number(layer) > number(top) for layer in net["layers"])]
    report.check("signal pins and wires within " + top, not high_pins and not high_nets,
                 f"{len(high_pins)} pins and {len(high_nets)} nets above it")
    special = {name: layers for name, layers in design["special_layers"].items()}
    foreign = [name for name in special if name not in SUPPLY_NETS]
    above = [name for name, layers in special.items()
             if any(number(layer) > number(top_supply) for layer in layers)]
    supply_top = max((number(layer) for layers in special.values() for layer in layers), default=0)
    report.check("supply only above " + top, not foreign and not above,
                 f"special nets {sorted(special)}, highest M{supply_top}, limit {top_supply}")


def check_taps(design, masters, settings, report):
    reach = settings["tap_reach"]
    taps = defaultdict(list)
    for component in design["components"].values():
        if component["master"] == settings["tap_master"] and component["placed"]:
            width = masters[component["master"]]["size"][0]
            taps[round(component["y"], 3)].append(component["x"] + width / 2)
    for row in taps.values():
        row.sort()

    def near(row_y, x):
        row = taps.get(round(row_y, 3), [])
        index = bisect.bisect_left(row, x)
        candidates = row[max(0, index - 1):index + 1]
        return any(abs(x - tap) <= reach for tap in candidates)

    far = 0
    cells = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or not component["placed"] or not master["class"].startswith("CORE"):
            continue
        if master["class"].startswith("CORE WELLTAP"):
            continue
        width, height = master["size"]
        x, y = component["x"] + width / 2, component["y"]
        cells += 1
        if not near(y, x) and not (near(y - height, x) and near(y + height, x)):
            far += 1
    report.check(f"taps within {reach} um", far == 0, f"{far} of {cells} cells beyond reach")


def trace_back(design, masters, driver_of, net):
    """Follows buffers and inverters back from a net to its first other driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = driver_of.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return driver
        master = design["components"][inst]["master"]
        if not re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
            return driver
        inputs = [(inst, name) for name, direction in masters[master]["pins"].items() if direction == "INPUT"]
        net = design["pin_net"].get(inputs[0]) if len(inputs) == 1 else None
        if net is None:
            return None
    return None


def check_chains(design, masters, chains, settings, report):
    pin_net = {}
    driver_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
            else:
                master = masters.get(design["components"][inst]["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    driver_of[net] = (inst, pin)
    design["pin_net"] = pin_net

    lengths = [len(chain) for chain in chains.values()]
    report.check("chain count", sorted(chains) == list(range(settings["scan_chains"])),
                 f"{len(chains)}, expected {settings['scan_chains']}")
    report.check(f"chain length at most {settings['scan_chain_max']}",
                 max(lengths) <= settings["scan_chain_max"], f"longest {max(lengths)}, shortest {min(lengths)}")

    mixed = [chain for chain, flops in chains.items() if len({clock for _, clock in flops}) != 1]
    aon = [chain for chain, flops in chains.items() if flops[0][1] == "clk_aon"]
    report.check("clk_aon chains apart", not mixed and len(aon) > 0,
                 f"{len(aon)} clk_aon chains, {len(mixed)} chains mixing clocks")

    pattern = re.compile("^" + re.escape(settings["sync_first_stage"]).replace(r"\*", ".*") + "$")
    ending = [flops[-1][0] for flops in chains.values() if pattern.match(flops[-1][0])]
    report.check("no chain ends on a synchronizer stage 1", not ending,
                 f"{len(ending)} chains" + (f", such as {ending[0]}" if ending else ""))

    # Spare flops have their clock tied low and stay off the chains
    def tied(name):
        driver = driver_of.get(pin_net.get((name, "CLK")))
        return driver is not None and driver[0] != "PIN" and \
            design["components"][driver[0]]["master"].startswith("TIELO")

    listed = [name for flops in chains.values() for name, _ in flops]
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH") and not tied(name)}
    twice = len(listed) - len(set(listed))
    report.check("every scan flop in one chain", set(listed) == scan_flops and twice == 0,
                 f"{len(scan_flops)} scan flops, {len(set(listed))} listed, "
                 f"{len(scan_flops - set(listed))} left out, {len(set(listed) - scan_flops)} unknown, {twice} twice")

    broken = []
    for chain, flops in chains.items():
        expected = ("PIN", f"scan_in[{chain}]")
        for name, _ in flops:
            net = pin_net.get((name, "SI"))
            if net is None or trace_back(design, masters, driver_of, net) != expected:
                broken.append(f"{name}/SI")
                break
            expected = (name, "QN")
        else:
            port_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
            gate = trace_back(design, masters, driver_of, port_net) if port_net else None
            if gate is None or gate[0] == "PIN" or \
               design["components"][gate[0]]["master"] != settings["scan_out_gate"]:
                broken.append(f"scan_out[{chain}]")
                continue
            sources = {trace_back(design, masters, driver_of, pin_net.get((gate[0], pin)))
                       for pin in ("A", "B")}
            if sources != {expected, ("PIN", "scan_en")}:
                broken.append(f"scan_out[{chain}]")
    report.check("chains wired as listed", not broken,
                 f"{len(chains) - len(broken)} of {len(chains)} from scan_in through the list to scan_out"
                 + (f", first break at {broken[0]}" if broken else ""))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings, args.platform)
        limits = tomllib.loads(Path(args.limits).read_text())
        masters = read_lefs(args.platform)
        design = read_def(args.def_file)
        if "SITE " + design["site"] not in masters:
            raise InputError(f"site {design['site']} of the rows is in no LEF")
        design["row_height"] = masters["SITE " + design["site"]]["size"][1]
        chains = read_chains(args.chains)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without a LEF: {sorted(unknown)[:5]}")

        core = check_outline(design, masters, settings, args.netlist, report)
        slots = sram_slots(design, masters, settings, report)
        if len(slots) == 2 * settings["sram_pairs"]:
            check_macros(design, slots, core, settings, report)
            channels = check_channels(design, masters, slots, core, settings, report)
            check_pins(design, slots, core, channels, settings, report)
        check_layers(design, limits, settings, report)
        check_taps(design, masters, settings, report)
        check_chains(design, masters, chains, settings, report)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  input not understood: {error}")
        print(f"floorplan: {report.passes} passed, {report.misses + 1} failed")
        return 2

    print(f"floorplan: {report.passes} passed, {report.misses} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
