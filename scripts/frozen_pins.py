#!/usr/bin/env python3
# ------------------------------------------------------------------
# frozen_pins.py    signal pins of a released layout as Tcl
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"- (\S+) \+ NET \S+(.*?)\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--release", required=True, help="release and commit, for the banner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{args.def_file}: no UNITS or PINS section")

    pins = []
    supplies = 0
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", item):
            supplies += 1
            continue
        found = PIN.match(item)
        if not found or found.group(10) != "N" or item.count("+ LAYER") != 1:
            sys.exit(f"{args.def_file}: unread pin: {item[:100]}")
        name, _, layer, x0, y0, x1, y1, x, y, _ = found.groups()
        x, y = int(x), int(y)
        pins.append((name.replace("\\", ""), layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    if len(pins) + supplies != int(section.group(1)):
        sys.exit(f"{args.def_file}: read {len(pins) + supplies} pins, the section holds {section.group(1)}")

    lines = [
        "# " + "-" * 66,
        f"# {Path(args.out).name}    signal pins of {args.release}",
        "# " + "-" * 66,
        "",
        f"# Name, layer and box in database units of {units.group(1)} a micron,",
        f"# written by scripts/frozen_pins.py from the routed DEF",
        "set frozen_pin_units " + units.group(1),
        "set frozen_pins {",
    ]
    lines += [f"    {{{name} {layer} {x0} {y0} {x1} {y1}}}" for name, layer, x0, y0, x1, y1 in sorted(pins)]
    lines += ["}", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(pins)} signal pins written to {args.out}, {supplies} supply pins left to the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
