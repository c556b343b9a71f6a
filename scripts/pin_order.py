#!/usr/bin/env python3
# =============================================================================
# pin_order.py : die pins of vdiv_top and vdiv_tile against order
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, fail, lef_sizes, pin_box, read_def, unescape

SCRIPT = "pin_order"
LANES = 8
SOUTH_GROUPS = [f"lane{lane}" for lane in range(LANES // 2)] + ["control"] + \
               [f"lane{lane}" for lane in range(LANES // 2, LANES)]
SOUTH_PORT = re.compile(r"^(op_|res_)")
NORTH_PORT = re.compile(r"^(clk|rst_n|ring_|scan_)")
TILE_NAME = re.compile(r"^u_lane\[(\d+)\]\.u_tile$")


def read_order(path):
    """[(edge, group, pin)] in file order."""
    order = []
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or fields[0] not in ("south", "north"):
                raise LayoutError(f"{path}:{number}: cannot read '{text}'")
            order.append(tuple(fields))
    if not order:
        raise LayoutError(f"{path} lists no pins")
    return order


def signal_pins(layout):
    """{pin: box} of the signal pins, each placed."""
    pins = {}
    for name, entry in layout.pins.items():
        if entry["special"] or entry["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(entry)
        if box is None:
            raise LayoutError(f"{layout.path}: pin {name} is not placed")
        pins[unescape(name)] = box
    return pins


def edge_of(box, die):
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def first_difference(expected, found):
    for index, (want, have) in enumerate(zip(expected, found)):
        if want != have:
            return index, want, have
    return min(len(expected), len(found)), None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    arguments = parser.parse_args()

    try:
        order = read_order(arguments.order)
        top = read_def(arguments.top_def, ("COMPONENTS", "PINS"))
        tile = read_def(arguments.tile_def, ("PINS",))
        sizes = lef_sizes([arguments.tile_lef])
        top_pins = signal_pins(top)
        tile_pins = signal_pins(tile)
    except LayoutError as error:
        fail(SCRIPT, error)
    if "vdiv_tile" not in sizes:
        fail(SCRIPT, f"{arguments.tile_lef} has no SIZE for vdiv_tile")
    tile_width = sizes["vdiv_tile"][0]
    passed = True

    def miss(message):
        nonlocal passed
        print(f"{SCRIPT}: {message}")
        passed = False

    # -------------------------------------------------------------------------
    # Written order
    # -------------------------------------------------------------------------
    # Groups stand in the order of the register file partition, and every
    # operand, result and credit pin is south, every clock, reset, ring and
    # scan pin north.
    ordered = [pin for _, _, pin in order]
    if len(set(ordered)) != len(ordered):
        miss("the written order lists a pin twice")
    groups = {}
    for edge, group, pin in order:
        groups.setdefault((edge, group), []).append(pin)
    south_groups = [group for edge, group in groups if edge == "south"]
    if south_groups != SOUTH_GROUPS:
        miss(f"south groups run {south_groups}, not {SOUTH_GROUPS}")
    for edge, group, pin in order:
        wanted = "south" if SOUTH_PORT.match(pin) else "north" if NORTH_PORT.match(pin) else None
        if wanted != edge:
            miss(f"{pin} is written on the {edge} edge, not {wanted}")

    # -------------------------------------------------------------------------
    # Top pins against the order
    # -------------------------------------------------------------------------
    missing = [pin for pin in ordered if pin not in top_pins]
    extra = [pin for pin in top_pins if pin not in set(ordered)]
    if missing:
        miss(f"{len(missing)} written pins are not in the DEF: {missing[:5]}")
    if extra:
        miss(f"{len(extra)} DEF pins are not written: {extra[:5]}")

    die = top.die
    sides = {}
    wrong_side = []
    for edge, _, pin in order:
        if pin not in top_pins:
            continue
        found = edge_of(top_pins[pin], die)
        sides[found] = sides.get(found, 0) + 1
        if found != edge:
            wrong_side.append(f"{pin} ({found})")
    if wrong_side:
        miss(f"{len(wrong_side)} pins on the wrong side: {wrong_side[:5]}")

    def centre_x(pin):
        box = top_pins[pin]
        return (box[0] + box[2]) / 2

    for edge in ("south", "north"):
        expected = [pin for side, _, pin in order if side == edge and pin in top_pins]
        found = sorted(expected, key=centre_x)
        if found != expected:
            index, want, have = first_difference(expected, found)
            miss(f"{edge} pins leave the written order at position {index}: {have} where {want} is written")
        if len({centre_x(pin) for pin in expected}) != len(expected):
            miss(f"two {edge} pins share one x position")

    # Each lane group under its own tile, control between lanes 3 and 4
    tiles = {}
    for name, component in top.components.items():
        match = TILE_NAME.match(unescape(name))
        if component["master"] == "vdiv_tile" and match and component["x"] is not None:
            tiles[int(match.group(1))] = (top.um(component["x"]), top.um(component["x"]) + tile_width)
    if sorted(tiles) != list(range(LANES)):
        miss(f"the top DEF holds tiles of lanes {sorted(tiles)}")
    print(f"{'group':<10} {'pins':>5} {'west_um':>10} {'east_um':>10} {'span_west':>10} {'span_east':>10}")
    for (edge, group), pins in groups.items():
        placed = [top.um(centre_x(pin)) for pin in pins if pin in top_pins]
        if not placed:
            continue
        if group.startswith("lane") and int(group[4:]) in tiles:
            span = tiles[int(group[4:])]
        elif group == "control" and 3 in tiles and 4 in tiles:
            span = (tiles[3][1], tiles[4][0])
        else:
            span = (top.um(die[0]), top.um(die[2]))
        print(f"{edge + ' ' + group:<10} {len(placed):>5} {min(placed):>10.3f} {max(placed):>10.3f} "
              f"{span[0]:>10.3f} {span[1]:>10.3f}")
        if min(placed) < span[0] or max(placed) > span[1]:
            miss(f"{edge} {group} pins run from {min(placed):.3f} to {max(placed):.3f} um, "
                 f"outside {span[0]:.3f} to {span[1]:.3f} um")

    # -------------------------------------------------------------------------
    # Tile pins on the south edge
    # -------------------------------------------------------------------------
    tile_sides = {}
    off_south = []
    for pin, box in tile_pins.items():
        found = edge_of(box, tile.die)
        tile_sides[found] = tile_sides.get(found, 0) + 1
        if found != "south":
            off_south.append(f"{pin} ({found})")
    if off_south:
        miss(f"{len(off_south)} tile pins are off the south edge: {off_south[:5]}")
    if not tile_pins:
        miss("the tile DEF has no signal pins")

    print(f"top  {len(top_pins)} signal pins, {len(ordered)} written, sides {sides}")
    print(f"tile {len(tile_pins)} signal pins, sides {tile_sides}")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
