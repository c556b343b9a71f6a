#!/usr/bin/env python3
# =============================================================================
# eco_compare.py : ECO'd top against release 1.2's top, side by side
# =============================================================================
"""Writes the record that sets the ECO'd top of each grade beside release
1.2's top, from both sign-off reports and the ECO stage's report."""

import argparse
import json
import os
import re
import sys

SCRIPT = "eco_compare"
SLACK_TEXT = re.compile(r"^([-0-9.e]+) ns \(at least [-0-9.]+\), (\S+)(?: to (\S+))?")
DROP_TEXT = re.compile(r"^([-0-9.e]+) % \(at most ([0-9.]+)\)")
SKEW_TEXT = re.compile(r"^([-0-9.e]+) ns \(at most ([0-9.]+)\)")
POWER_GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "power_mw")
STAGE_KEYS = ("cells_added", "fill_added", "cells_removed", "fill_taken_out", "hold_cells", "cells_resized",
              "cells_moved", "registers_added", "nets_touched")


class Error(Exception):
    pass


def read_report(path, design):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Error(f"cannot read {path}: {error}")
    if report.get("top") != design:
        raise Error(f"{path} is the report of {report.get('top')}, not of {design}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        raise Error(f"{path} gives no sign-off verdict")
    return report


def items(report, path, check):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict):
        raise Error(f"{path} has no {check} check")
    return {item.get("name"): item.get("text", "") for item in entry.get("items", [])}


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise Error(f"{path} gives no figure {key}")
    return float(value)


def slacks(report, path):
    found = {}
    for name, text in items(report, path, "slack").items():
        match = SLACK_TEXT.match(text)
        if name.count("/") != 2:
            continue
        if not match:
            raise Error(f"cannot read slack item {name} of {path} from '{text[:80]}'")
        found[name] = (float(match.group(1)) * 1000.0, match.group(2), match.group(3) or "")
    if not found:
        raise Error(f"{path} has no slack item")
    return found


def matched(report, path, check, pattern, prefix):
    found = {}
    for name, text in items(report, path, check).items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(text)
        if not match:
            raise Error(f"cannot read {check} item {name} of {path} from '{text[:80]}'")
        found[name] = float(match.group(1))
    if not found:
        raise Error(f"{path} has no {check} item starting {prefix}")
    return found


def read_stage(path):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] in STAGE_KEYS:
                    figures[fields[0]] = int(fields[1])
    except OSError as error:
        raise Error(f"cannot read {path}: {error}")
    missing = [key for key in STAGE_KEYS if key not in figures]
    if missing:
        raise Error(f"{path} gives no {', '.join(missing)}")
    return figures


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def grade_section(number, grade, base_run, base_path, run, path, stage_path):
    base = read_report(base_path, "vdiv_top")
    new = read_report(path, "vdiv_top")
    stage = read_stage(stage_path)
    lines = [f"{number} {grade}", "=" * (len(grade) + len(str(number)) + 1), ""]
    lines += [f"Release 1.2's top is run ``{base_run}`` ({base_path}, {base['verdict']}), and the ECO'd top "
              f"run ``{run}`` ({path}, {new['verdict']}). Slacks are the worst of each mode and corner, in ps.", ""]

    base_slack, new_slack = slacks(base, base_path), slacks(new, path)
    if set(base_slack) != set(new_slack):
        raise Error(f"{base_path} and {path} give other slack items")
    rows = []
    for name in sorted(base_slack):
        before, after = base_slack[name][0], new_slack[name][0]
        rows.append([name, f"{before:+.1f}", f"{after:+.1f}", f"{after - before:+.1f}",
                     " to ".join(part for part in new_slack[name][1:] if part)])
    lines += ["The slacks are listed below, with the ECO'd top's worst path.", ""]
    lines += table(["Check", "1.2", "ECO", "Change", "ECO's worst path"], rows)

    rows = []
    for key in POWER_GROUPS:
        before, after = figure(base, base_path, key), figure(new, path, key)
        rows.append([key, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
    for key, places in (("cell_area_um2", 2), ("placed_cells", 0), ("logic_cells", 0), ("wire_length_um", 0)):
        before, after = figure(base, base_path, key), figure(new, path, key)
        rows.append([key, f"{before:.{places}f}", f"{after:.{places}f}", f"{after - before:+.{places}f}"])
    for check, pattern, prefix in (("ir", DROP_TEXT, "drop/"), ("clocks", SKEW_TEXT, "port_skew/func/SS/")):
        before, after = matched(base, base_path, check, pattern, prefix), matched(new, path, check, pattern, prefix)
        for name in sorted(before):
            if name not in after:
                raise Error(f"{path} has no {check} item {name}")
            scale = 1000.0 if check == "clocks" else 1.0
            rows.append([name, f"{before[name] * scale:.3f}", f"{after[name] * scale:.3f}",
                         f"{(after[name] - before[name]) * scale:+.3f}"])
    lines += ["Power (mW, workload at TT), cells, area, IR drop (%) and port-register skew (ps) are listed "
              "below.", ""]
    lines += table(["Figure", "1.2", "ECO", "Change"], rows)

    rows = [[key, str(stage[key])] for key in STAGE_KEYS]
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        rows.append([f"sign-off {key}", f"{figure(new, path, key):.0f}"])
    lines += [f"The ECO stage's own counts ({stage_path}) and sign-off's frozen figures are listed below.", ""]
    lines += table(["Figure", "ECO"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", nargs=6, action="append", required=True,
                        metavar=("GRADE", "BASE_RUN", "BASE_REPORT", "RUN", "REPORT", "STAGE_REPORT"))
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = []
        for number, entry in enumerate(arguments.grade, 1):
            lines += grade_section(number, *entry)
    except Error as error:
        print(f"{SCRIPT}: {error}")
        print("FAIL")
        sys.exit(1)

    title = "The ECO'd top against release 1.2's top"
    head = [".. " + "=" * 77, f"   {os.path.basename(arguments.out)} : {title}", "   " + "=" * 77, "",
            "=" * len(title), title, "=" * len(title), "",
            f"This record is generated by ``scripts/eco_compare.py`` through make, from the sign-off reports "
            f"of release 1.2's top and of the top after the divide-by-zero ECO (commit {arguments.commit}) "
            f"and the ECO stage's report{', by this command:' if arguments.command else '.'}"]
    if arguments.command:
        head += ["", ".. code-block:: text", "", "   " + arguments.command]
    head += [""]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(head + lines).rstrip() + "\n")
    print(f"wrote {arguments.out}")
    print("PASS")


if __name__ == "__main__":
    main()
