#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py    supply feed points under the bump grid
# ------------------------------------------------------------------
"""Print, or check, the [power] sources of the sign-off configuration.

Each rail has bumps on a 50 um grid, and the two grids are staggered by
25 um in x and y (integration notes, section Power). Each bump lands on
a square pad of 16 um, which joins every M9 strap of its net that lies
wholly under it. The feed of a bump is a column of points along each
such strap, one strap width apart, over the length of the pad.

    bump_sources.py FINAL.def                 prints the sources lines
    bump_sources.py FINAL.def --check TOML    fails where TOML differs
"""
import argparse
import re
import sys

PITCH = 50.0
STAGGER = 25.0
PAD = 16.0


def stripes(def_path):
    """Die box, and for each supply net its M9 stripes as (x, width, y0, y1)."""
    text = open(def_path).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        shapes = [(int(x) / scale, int(w) / scale, int(y0) / scale, int(y1) / scale) for w, x, y0, y1 in
                  re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \2 (-?\d+) \)", block)]
        if shapes:
            found[net] = sorted(set(shapes))
    return die, found


def sources(def_path):
    die, found = stripes(def_path)
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit(f"FAIL bump_sources: M9 stripes found for {sorted(found)}, expected VDD and VSS")
    lines = []
    for net, offset in (("VDD", 0.0), ("VSS", STAGGER)):
        points = []
        y = die[1] + STAGGER / 2 + offset
        while y < die[3]:
            x = die[0] + STAGGER / 2 + offset
            while x < die[2]:
                under = [s for s in found[net]
                         if s[0] - s[1] / 2 >= x - PAD / 2 and s[0] + s[1] / 2 <= x + PAD / 2]
                if not under:
                    raise SystemExit(f"FAIL bump_sources: no {net} M9 strap under the pad at ({x}, {y})")
                for cx, width, y0, y1 in under:
                    low = max(y - PAD / 2, y0) + width / 2
                    high = min(y + PAD / 2, y1) - width / 2
                    step = 0
                    while low + step * width <= high + 1e-9:
                        points.append(f'["M9", {cx:.3f}, {low + step * width:.3f}]')
                        step += 1
                x += PITCH
            y += PITCH
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="configuration whose sources must equal these")
    args = parser.parse_args()
    lines = sources(args.def_file)
    if not args.check:
        print("\n".join(lines))
        return
    text = open(args.check).read()
    failed = 0
    for line in lines:
        net = line.split(" ", 1)[0]
        stated = re.findall(rf"(?m)^{re.escape(net)} = .*$", text)
        count = line.count('["M9"')
        if stated != [line]:
            print(f"FAIL bump_sources: {args.check} {net} differs from the {count} points of {args.def_file}")
            failed += 1
        else:
            print(f"FIGURE bump_points_{net.split('.')[1]} {count}")
    if failed:
        sys.exit(1)
    print("PASS bump_sources: the configuration feeds every pad of the bump grid on its M9 straps")


if __name__ == "__main__":
    main()
