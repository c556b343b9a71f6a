#!/usr/bin/env python3
# =============================================================================
# slice_sites.py : bit-slice registers of the final tile against sites
# =============================================================================

import argparse
import math
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, fail, read_def, unescape

SCRIPT = "slice_sites"


def read_sites(path):
    """{escaped instance name: (x, y)} in microns, as the slice placement wrote them."""
    sites = {}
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
                if len(fields) != 3:
                    raise ValueError
                x, y = float(fields[1]), float(fields[2])
            except ValueError:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] in sites:
                raise LayoutError(f"{path}:{number}: {fields[0]} is listed twice")
            sites[fields[0]] = (x, y)
    if not sites:
        raise LayoutError(f"{path} lists no sites")
    return sites


def slice_pattern(settings):
    """The registers that the slice placement puts on sites, from the tile settings."""
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{settings}}}")
        engine = interpreter.eval("set slice_engine")
        registers = interpreter.eval("dict keys $slice_columns").split()
    except tkinter.TclError as error:
        raise LayoutError(f"cannot read the slice settings from {settings}: {error}")
    return re.compile(f"^{engine}({'|'.join(registers)})\\[")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit-um", type=float, default=2.0)
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        sites = read_sites(arguments.sites)
        pattern = slice_pattern(arguments.settings)
        tile = read_def(arguments.tile_def, ("COMPONENTS",))
    except LayoutError as error:
        fail(SCRIPT, error)

    passed = True
    distances = []
    missing = []
    for name, (site_x, site_y) in sites.items():
        component = tile.components.get(name)
        if component is None or component["x"] is None:
            missing.append(unescape(name))
            continue
        x = tile.um(component["x"])
        y = tile.um(component["y"])
        distances.append((math.hypot(x - site_x, y - site_y), unescape(name), site_x, site_y, x, y))

    # Slice registers of the final netlist that have no scripted site
    unlisted = [unescape(name) for name, component in tile.components.items()
                if component["master"].startswith("SDF") and pattern.match(unescape(name)) and name not in sites]

    distances.sort(key=lambda entry: (-entry[0], entry[1]))
    beyond = [entry for entry in distances if entry[0] > arguments.limit_um]
    moved = [entry for entry in distances if entry[0] > 0]

    print(f"{len(sites)} scripted sites, {len(distances)} registers found, {len(moved)} moved, "
          f"{len(beyond)} beyond {arguments.limit_um:g} um")
    print(f"worst {min(arguments.worst, len(distances))}:")
    print(f"{'register':<48} {'site_x':>9} {'site_y':>9} {'x':>9} {'y':>9} {'distance':>9}")
    for distance, name, site_x, site_y, x, y in distances[:arguments.worst]:
        print(f"{name:<48} {site_x:>9.3f} {site_y:>9.3f} {x:>9.3f} {y:>9.3f} {distance:>9.3f}")

    if missing:
        print(f"{SCRIPT}: {len(missing)} registers of the sites file are not in the DEF: {missing[:5]}")
        passed = False
    if unlisted:
        print(f"{SCRIPT}: {len(unlisted)} slice registers of the DEF have no site: {unlisted[:5]}")
        passed = False
    if beyond:
        print(f"{SCRIPT}: {len(beyond)} registers lie beyond {arguments.limit_um:g} um of their sites")
        passed = False
    if distances:
        print(f"largest distance {distances[0][0]:.3f} um, limit {arguments.limit_um:g} um")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
