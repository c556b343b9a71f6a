#!/usr/bin/env python3
# =============================================================================
# tile_outline.py : tile outline, sizes and utilization
# =============================================================================

import argparse
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, fail, lef_sizes, read_def

SCRIPT = "tile_outline"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOORPLAN_KEYS = ("synthesized_cell_area_um2", "core_width_um", "core_height_um",
                  "die_width_um", "die_height_um", "utilization_pct")


def read_settings(path):
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{path}}}")
        return {name: interpreter.eval(f"set {name}") for name in ("tile_utilization", "tile_aspect", "tile_site")}
    except tkinter.TclError as error:
        raise LayoutError(f"cannot read the tile settings from {path}: {error}")


def read_floorplan(path):
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 2:
                    raise ValueError
                figures[fields[0]] = float(fields[1])
            except ValueError:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
    absent = [key for key in FLOORPLAN_KEYS if key not in figures]
    if absent:
        raise LayoutError(f"{path} has no {', '.join(absent)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization-tolerance-pct", type=float, default=0.5)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        target_utilization = 100.0 * float(settings["tile_utilization"])
        aspect = float(settings["tile_aspect"])
        floorplan = read_floorplan(arguments.floorplan_report)
        sizes = lef_sizes(arguments.lef)
        if settings["tile_site"] not in sizes:
            raise LayoutError(f"no LEF gives the site {settings['tile_site']}")
        site_width, row_height, _ = sizes[settings["tile_site"]]
        tile = read_def(arguments.tile_def, ("COMPONENTS",))
        core = tile.core(round(row_height * tile.units))
    except (LayoutError, ValueError) as error:
        fail(SCRIPT, error)

    # -------------------------------------------------------------------------
    # Sizes
    # -------------------------------------------------------------------------
    die_width = tile.um(tile.die[2] - tile.die[0])
    die_height = tile.um(tile.die[3] - tile.die[1])
    core_width = tile.um(core[2] - core[0])
    core_height = tile.um(core[3] - core[1])
    core_area = core_width * core_height

    cell_area = 0.0
    cells = 0
    unknown = set()
    for component in tile.components.values():
        master = component["master"]
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, _ = sizes[master]
        cell_area += width * height
        cells += 1
    if unknown:
        fail(SCRIPT, f"no LEF gives the size of {sorted(unknown)[:5]}")
    final_utilization = 100.0 * cell_area / core_area

    print(f"{'figure':<30} {'final':>10} {'floorplan':>10} {'target':>10}")
    print(f"{'die width um':<30} {die_width:>10.3f} {floorplan['die_width_um']:>10.3f}")
    print(f"{'die height um':<30} {die_height:>10.3f} {floorplan['die_height_um']:>10.3f}")
    print(f"{'core width um':<30} {core_width:>10.3f} {floorplan['core_width_um']:>10.3f}")
    print(f"{'core height um':<30} {core_height:>10.3f} {floorplan['core_height_um']:>10.3f}")
    print(f"{'cell area um2':<30} {cell_area:>10.1f} {floorplan['synthesized_cell_area_um2']:>10.1f}")
    print(f"{'utilization %':<30} {final_utilization:>10.2f} {floorplan['utilization_pct']:>10.2f} "
          f"{target_utilization:>10.2f}")
    print(f"{'cells':<30} {cells:>10d}")

    passed = True

    def miss(message):
        nonlocal passed
        print(f"{SCRIPT}: {message}")
        passed = False

    # -------------------------------------------------------------------------
    # Outline
    # -------------------------------------------------------------------------
    # The outline is a whole number of sites wide and of rows high, so 2:1
    # holds when the height is within one row of twice the width, or the
    # width within one site of half the height.
    height_off = die_height - aspect * die_width
    width_off = die_width - die_height / aspect
    print(f"{'die height / width':<30} {die_height / die_width:>10.4f} {'':>10} {aspect:>10.4f}")
    print(f"{'height off 2:1 in rows':<30} {height_off / row_height:>10.3f}")
    print(f"{'width off 2:1 in sites':<30} {width_off / site_width:>10.3f}")
    if abs(height_off) > row_height + 1e-6 and abs(width_off) > site_width + 1e-6:
        miss(f"die {die_width:.3f} x {die_height:.3f} um is off {aspect:g}:1 by more than one row or site")
    if die_height <= die_width:
        miss("the long side of the die does not run north to south")

    # -------------------------------------------------------------------------
    # Floorplan figures
    # -------------------------------------------------------------------------
    # The starting figure is the floorplan's, synthesized cells over the core.
    # The final core and die must be the ones that figure was taken on.
    for name, final, planned in (("die width", die_width, floorplan["die_width_um"]),
                                 ("die height", die_height, floorplan["die_height_um"]),
                                 ("core width", core_width, floorplan["core_width_um"]),
                                 ("core height", core_height, floorplan["core_height_um"])):
        if abs(final - planned) > 0.0015:
            miss(f"{name} is {final:.3f} um in the final DEF and {planned:.3f} um at the floorplan")
    if abs(floorplan["utilization_pct"] - target_utilization) > arguments.utilization_tolerance_pct:
        miss(f"starting utilization {floorplan['utilization_pct']:.2f}% is off {target_utilization:g}% "
             f"by more than {arguments.utilization_tolerance_pct:g} points")
    recomputed = 100.0 * floorplan["synthesized_cell_area_um2"] / (floorplan["core_width_um"] * floorplan["core_height_um"])
    if abs(recomputed - floorplan["utilization_pct"]) > 0.05:
        miss(f"the floorplan gives {floorplan['utilization_pct']:.2f}% but its own areas make {recomputed:.2f}%")
    if final_utilization > 100.0:
        miss(f"final cells take {final_utilization:.2f}% of the core")
    core_inside = core[0] >= tile.die[0] and core[1] >= tile.die[1] and core[2] <= tile.die[2] and core[3] <= tile.die[3]
    if not core_inside:
        miss("the rows reach outside the die")

    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
