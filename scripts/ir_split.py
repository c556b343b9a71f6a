#!/usr/bin/env python3
# =============================================================================
# ir_split.py : static IR drop of tile and top against shares
# =============================================================================

import argparse
import json
import math
import re
import sys

SCRIPT = "ir_split"
RAIL_TEXT = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


def fail(message):
    print(f"{SCRIPT}: {message}")
    print("FAIL")
    sys.exit(1)


def read_level(level, path):
    """Worst drop in percent and {rail: percent}, from the ir check of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        fail(f"cannot read the {level} report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"the {level} report {path} is not JSON: {error}")
    if not isinstance(report, dict) or "checks" not in report:
        fail(f"the {level} report {path} has no checks")
    name = report.get("name")
    if name is not None and not str(name).startswith(level):
        fail(f"the report {path} is of {name}, not {level}")
    ir = report["checks"].get("ir")
    if not isinstance(ir, dict):
        fail(f"the {level} report {path} did not run the ir check")
    figure = ir.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if value is None:
        value = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"the {level} report {path} has no ir_drop_pct figure (ir check {ir.get('status')})")
    rails = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = RAIL_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"cannot read the {level} item {name}: {item.get('text', '')[:80]}")
        rails[name[5:]] = float(match.group(1))
    return float(value), rails, ir.get("status")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", default="build/signoff/vdiv_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/vdiv_top/report.json")
    parser.add_argument("--tile-share-pct", type=float, default=1.0)
    parser.add_argument("--top-share-pct", type=float, default=2.0)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    levels = [("vdiv_tile", arguments.tile_report, arguments.tile_share_pct),
              ("vdiv_top", arguments.top_report, arguments.top_share_pct)]
    figures = {level: read_level(level, path) for level, path, _ in levels}

    passed = True
    print(f"{'level':<10} {'worst %':>8} {'share %':>8} {'ir check':>9}  rails")
    for level, path, share in levels:
        worst, rails, status = figures[level]
        listed = ", ".join(f"{rail} {value:.3f}" for rail, value in sorted(rails.items()))
        print(f"{level:<10} {worst:>8.3f} {share:>8.2f} {str(status):>9}  {listed}")
        if worst > share:
            print(f"{SCRIPT}: {level} drops {worst:.3f}%, above its {share:g}% share")
            passed = False

    # Per rail where both levels name the same rails, else the two worst
    # figures, which bound every rail from above.
    tile_rails = figures["vdiv_tile"][1]
    top_rails = figures["vdiv_top"][1]
    if tile_rails and set(tile_rails) == set(top_rails):
        sums = {rail: tile_rails[rail] + top_rails[rail] for rail in sorted(tile_rails)}
    else:
        sums = {"worst rails": figures["vdiv_tile"][0] + figures["vdiv_top"][0]}
    for rail, total in sums.items():
        print(f"{rail:<10} {total:>8.3f} {arguments.limit_pct:>8.2f}  tile and top added")
        if total > arguments.limit_pct:
            print(f"{SCRIPT}: {rail} drops {total:.3f}% in all, above {arguments.limit_pct:g}%")
            passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
