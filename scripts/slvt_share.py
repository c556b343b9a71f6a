#!/usr/bin/env python3
# =============================================================================
# slvt_share.py : SLVT share of cells in tile, top and whole
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, fail, read_def

SCRIPT = "slvt_share"
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Filler, tap and decap cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count_cells(layout, macros):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    instances = {macro: 0 for macro in macros}
    for name, component in layout.components.items():
        master = component["master"]
        if master in instances:
            instances[master] += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            raise LayoutError(f"{layout.path}: {name} is a {master}, neither a kit cell nor a known macro")
        if PHYSICAL.match(master):
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    return counts, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--limit-pct", type=float, default=25.0)
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()

    try:
        tile = read_def(arguments.tile_def, ("COMPONENTS",))
        top = read_def(arguments.top_def, ("COMPONENTS",))
        tile_counts, _ = count_cells(tile, [])
        top_counts, top_macros = count_cells(top, ["vdiv_tile", "fakeram7_64x256"])
    except LayoutError as error:
        fail(SCRIPT, error)

    copies = top_macros["vdiv_tile"]
    whole = {flavour: copies * tile_counts[flavour] + top_counts[flavour] for flavour in tile_counts}
    levels = [("vdiv_tile", tile_counts), ("vdiv_top", top_counts), (f"whole ({copies} tiles + top)", whole)]

    print(f"{'level':<24} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    passed = copies == arguments.tiles
    for level, counts in levels:
        cells = sum(counts.values())
        if cells == 0:
            print(f"{SCRIPT}: {level} has no cells")
            passed = False
            continue
        share = 100.0 * counts["SLVT"] / cells
        print(f"{level:<24} {cells:>8} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} {share:>8.2f}")
        if share > arguments.limit_pct:
            print(f"{SCRIPT}: {level} SLVT share {share:.2f}% is above {arguments.limit_pct:g}%")
            passed = False
    if copies != arguments.tiles:
        print(f"{SCRIPT}: the top holds {copies} tiles, not {arguments.tiles}")
    print(f"limit {arguments.limit_pct:g}% of cells (fill, tap and decap cells and macros left out)")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
