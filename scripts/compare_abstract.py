#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_abstract.py    abstract LEF against a released one
# ------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict
from pathlib import Path

EPSILON = 0.0005


class InputError(Exception):
    pass


def read_lef(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    macro = {"name": None, "size": None, "pins": {}, "obs": set()}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro["name"] is not None:
                raise InputError(f"{path}:{number}: a second MACRO")
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: unread SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "DIRECTION" and isinstance(pin, dict):
            pin["direction"] = words[1]
        elif words[0] == "USE" and isinstance(pin, dict):
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if pin == "OBS":
                macro["obs"].add(layer)
        elif words[0] == "RECT" and isinstance(pin, dict):
            if layer is None or len(words) != 5:
                raise InputError(f"{path}:{number}: RECT outside a layer")
            pin["shapes"].append((layer, *(float(value) for value in words[1:])))
        elif words[0] == "END" and len(words) == 1 and pin == "OBS":
            pin = None
        elif words[0] == "END" and len(words) == 2 and isinstance(pin, dict) and words[1] in macro["pins"]:
            pin = None
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        raise InputError(f"{path}: no MACRO with a SIZE and pins")
    return macro


# Each signal pin's edge, the nearest to its first shape, and its place
# along the edge
def edge_order(macro):
    width, height = macro["size"]
    edges = defaultdict(list)
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
        edge = min(distances, key=distances.get)
        edges[edge].append((x0 if edge in ("south", "north") else y0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        lef = read_lef(args.lef)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL input not understood: {error}")
        return 2
    print(f"reference  {args.reference}")
    print(f"abstract   {args.lef}")
    misses = 0

    def judge(name, passed, text):
        nonlocal misses
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        misses += not passed

    # Outline
    (width, height), (old_width, old_height) = lef["size"], reference["size"]
    judge("size", reference["name"] == lef["name"] and abs(width - old_width) <= EPSILON
          and abs(height - old_height) <= EPSILON,
          f"{lef['name']} {width:.3f} x {height:.3f} um, released {reference['name']} "
          f"{old_width:.3f} x {old_height:.3f} um")

    # Pins
    names, old_names = set(lef["pins"]), set(reference["pins"])
    kinds = [name for name in names & old_names
             if (lef["pins"][name]["direction"], lef["pins"][name]["use"])
             != (reference["pins"][name]["direction"], reference["pins"][name]["use"])]
    judge("pins", names == old_names and not kinds,
          f"{len(names)} pins, {len(names - old_names)} added, {len(old_names - names)} removed, "
          f"{len(kinds)} of another direction or use"
          + (f", such as {sorted((names ^ old_names) or kinds)[0]}" if names != old_names or kinds else ""))

    # Order along each edge
    order, old_order = edge_order(lef), edge_order(reference)
    moved = [edge for edge in sorted(set(order) | set(old_order)) if order.get(edge) != old_order.get(edge)]
    judge("pin order", not moved,
          ", ".join(f"{edge} {len(order.get(edge, []))}" for edge in sorted(order))
          + (f"; differs on the {' and '.join(moved)} edge" if moved else ", as released"))

    # Layers of every pin and of the obstructions
    common = sorted(names & old_names)
    layers = [name for name in common
              if {shape[0] for shape in lef["pins"][name]["shapes"]}
              != {shape[0] for shape in reference["pins"][name]["shapes"]}]
    judge("layers", not layers and lef["obs"] == reference["obs"],
          f"{len(layers)} pins on other layers"
          + (f", such as {layers[0]}" if layers else "")
          + f"; obstructions on {' '.join(sorted(lef['obs']))}"
          + ("" if lef["obs"] == reference["obs"] else f", released {' '.join(sorted(reference['obs']))}"))

    # Shapes, signal pins and supplies apart
    shapes = [name for name in common if sorted(lef["pins"][name]["shapes"])
              != sorted(reference["pins"][name]["shapes"])]
    supplies = [name for name in shapes if lef["pins"][name]["use"] in ("POWER", "GROUND")]
    signals = [name for name in shapes if name not in supplies]
    judge("pin shapes", not signals,
          f"{len(signals)} signal pins and {len(supplies)} supply pins of other shapes"
          + (f", such as {signals[0]}" if signals else ""))

    print(f"{'PASS' if not misses else 'FAIL'} abstract against release: {misses} of 5 differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
