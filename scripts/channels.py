#!/usr/bin/env python3
# =============================================================================
# channels.py : tile row and channel widths of vdiv_top
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, fail, lef_sizes, read_def, unescape

SCRIPT = "channels"
TILE_NAME = re.compile(r"^u_lane\[(\d+)\]\.u_tile$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--limit-um", type=float, default=10.0)
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()

    try:
        top = read_def(arguments.top_def, ("COMPONENTS",))
        sizes = lef_sizes([arguments.tile_lef])
    except LayoutError as error:
        fail(SCRIPT, error)
    if "vdiv_tile" not in sizes:
        fail(SCRIPT, f"{arguments.tile_lef} has no SIZE for vdiv_tile")
    width, height, _ = sizes["vdiv_tile"]

    # Tiles by lane
    tiles = {}
    for name, component in top.components.items():
        if component["master"] != "vdiv_tile":
            continue
        match = TILE_NAME.match(unescape(name))
        if not match:
            fail(SCRIPT, f"tile instance {unescape(name)} does not carry its lane")
        if component["status"] not in ("PLACED", "FIXED"):
            fail(SCRIPT, f"{unescape(name)} is not placed")
        if component["orient"] in ("E", "W", "FE", "FW"):
            fail(SCRIPT, f"{unescape(name)} is turned ({component['orient']})")
        x = top.um(component["x"])
        y = top.um(component["y"])
        tiles[int(match.group(1))] = (x, y, x + width, y + height, component["orient"])
    if sorted(tiles) != list(range(arguments.tiles)):
        fail(SCRIPT, f"the top holds tiles of lanes {sorted(tiles)}, not 0 to {arguments.tiles - 1}")

    print(f"tile {width:.3f} x {height:.3f} um, die {top.um(top.die[2] - top.die[0]):.3f} x "
          f"{top.um(top.die[3] - top.die[1]):.3f} um")
    print(f"{'lane':>4} {'x_um':>10} {'y_um':>10} {'orient':>7} {'channel_east_um':>16}")

    passed = True
    row_y = tiles[0][1]
    west_to_east = sorted(tiles, key=lambda lane: tiles[lane][0])
    if west_to_east != sorted(tiles):
        print(f"{SCRIPT}: lanes from west to east are {west_to_east}")
        passed = False
    channels = []
    for lane in sorted(tiles):
        x0, y0, x1, _, orient = tiles[lane]
        channel = ""
        if lane + 1 in tiles:
            gap = tiles[lane + 1][0] - x1
            channels.append(gap)
            channel = f"{gap:.3f}"
            if gap < 0:
                print(f"{SCRIPT}: tiles {lane} and {lane + 1} overlap by {-gap:.3f} um")
                passed = False
            elif gap > arguments.limit_um:
                print(f"{SCRIPT}: channel {lane}-{lane + 1} is {gap:.3f} um, above {arguments.limit_um:g} um")
                passed = False
        if abs(y0 - row_y) > 1e-6:
            print(f"{SCRIPT}: tile {lane} stands at y = {y0:.3f} um, off the row at {row_y:.3f} um")
            passed = False
        print(f"{lane:>4} {x0:>10.3f} {y0:>10.3f} {orient:>7} {channel:>16}")

    # Every tile inside the die
    die = [top.um(value) for value in top.die]
    for lane, (x0, y0, x1, y1, _) in tiles.items():
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            print(f"{SCRIPT}: tile {lane} reaches outside the die")
            passed = False

    print(f"channels {min(channels):.3f} to {max(channels):.3f} um, limit {arguments.limit_um:g} um")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
