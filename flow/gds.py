#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py    final DEF and kit cell layouts merged into one GDS
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flavors", default="R L SL")
    parser.add_argument("--macro", action="append", default=[], help="LEF name of a macro, such as fakeram_256x128")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    platform = Path(args.platform)
    flavors = args.flavors.split()

    # LEF files by absolute path, because the technology file names
    # them relative to a folder that the DEF does not share, and vias
    # would be lost with only a warning.
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
    lefs += [platform / f"lef/{macro}.lef" for macro in args.macro]
    gds_files = [platform / f"gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors]
    gds_files += [platform / f"gds/{macro}.gds" for macro in args.macro if (platform / f"gds/{macro}.gds").exists()]
    for path in lefs + gds_files:
        if not path.exists():
            sys.exit(f"missing {path}")

    # Layer map and DEF reading options of the platform
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # Cell bodies come from the kit's GDS, so the LEF views go. Vias
    # that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(str(path))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty, black_boxes = [], []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            black_boxes.append(cell.name)
        else:
            empty.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]

    merged.write(args.out)

    placed = sum(1 for _ in merged_top.each_inst())
    print(f"GDS written: {args.out}")
    print(f"{'instances in the top cell':<30} {placed:>10}")
    print(f"{'cells':<30} {merged.cells():>10}")
    print(f"{'GDS files merged':<30} {len(gds_files):>10}")
    print(f"{'black boxes without layout':<30} {len(black_boxes):>10}  {' '.join(black_boxes)}")
    print(f"{'cells without layout':<30} {len(empty):>10}  {' '.join(empty[:10])}")
    print(f"{'orphan cells':<30} {len(orphans):>10}  {' '.join(orphans[:10])}")
    if empty or orphans:
        sys.exit(1)


if __name__ == "__main__":
    main()
