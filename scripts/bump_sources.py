#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py    supply feed points under the bump grid
# ------------------------------------------------------------------
"""Print the [power] sources of the sign-off configuration.

Each rail has bumps on a 50 um grid, and the two grids are staggered by
25 um in x and y. A bump feeds the M9 stripe of its net nearest to it.
"""
import re
import sys

PITCH = 50.0
STAGGER = 25.0


def stripes(def_path):
    text = open(def_path).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        xs = [int(x) / scale for x, _, _ in
              re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \1 (-?\d+) \)", block)]
        spans = [(int(a) / scale, int(b) / scale) for a, b in
                 re.findall(r"M9 \d+ \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", block)]
        if xs:
            found[net] = (sorted(set(xs)), min(s[0] for s in spans), max(s[1] for s in spans))
    return die, found


def main():
    die, found = stripes(sys.argv[1])
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"M9 stripes found for {sorted(found)}, expected VDD and VSS")
    for net, offset in (("VDD", 0.0), ("VSS", STAGGER)):
        xs, low, high = found[net]
        points = []
        y = die[1] + STAGGER / 2 + offset
        while y < die[3]:
            x = die[0] + STAGGER / 2 + offset
            while x < die[2]:
                near = min(xs, key=lambda stripe: abs(stripe - x))
                points.append(f'["M9", {near:.3f}, {min(max(y, low), high):.3f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
