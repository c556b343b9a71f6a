#!/usr/bin/env python3
# =============================================================================
# grade_table.py : figures of the speed grades side by side, per level
# =============================================================================
# Reads, for each grade, the whole sign-off runs of both levels
# (build/signoff/NAME/report.json), the project's own check reports of the
# same layouts (build/checks or build/1ghz/checks) and the threshold-voltage
# swap report of the flow, and writes one reStructuredText page with a table
# per level. Every figure must be found: a missing report, check or figure
# stops the script with FAIL and writes nothing.
#
# Usage:
#   grade_table.py --out runs/grades.rst --commit C \
#       --grade LABEL SUFFIX SIGNOFF_DIR CHECKS_DIR BUILD_DIR RUN \
#       --grade ...

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import closing_note as note  # noqa: E402

SCRIPT = "grade_table"
LEVELS = ("vdiv_tile", "vdiv_top")


class Grade:
    def __init__(self, label, suffix, signoff_dir, checks_dir, build_dir, run):
        self.label = label
        self.suffix = suffix
        self.run = run
        self.checks_dir = checks_dir
        self.build_dir = build_dir
        self.reports = {level: note.Report(os.path.join(signoff_dir, level + suffix, "report.json"),
                                           level + suffix)
                        for level in LEVELS}
        self.slvt, self.slvt_limit = note.slvt_share(checks_dir)
        self.flat = {corner: note.flat_timing(checks_dir, corner) for corner in ("SS", "FF")}
        for level in LEVELS:
            placed = self.reports[level].figure("placement", "placed_cells")
            if self.slvt[level]["cells"] != placed:
                raise note.NoteError(f"{checks_dir}/slvt_share.rpt counts {self.slvt[level]['cells']} cells in "
                                     f"{level} and sign-off run {run} placed {int(placed)}, so the check reports "
                                     f"are not of that layout")

    def swap(self, level):
        """The swap stage's report, or None where the grade has no swap stage"""
        path = os.path.join(self.build_dir, level, "reports", "vt_swap.rpt")
        if not os.path.exists(path):
            return None
        figures = {}
        units = {}
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                match = re.match(r"^unit (.+?)\s+(\d+)$", line)
                if match:
                    units[match.group(1)] = int(match.group(2))
                    continue
                match = re.match(r"^(\w+)\s+(\S+)$", line)
                if not match:
                    raise note.NoteError(f"{path}:{number}: cannot read '{line.strip()}'")
                figures[match.group(1)] = match.group(2)
        for key in ("swapped_cells", "swap_slack_ps", "cap_pct", "hold_wns_FF_before_ps", "hold_wns_FF_after_ps"):
            if key not in figures:
                raise note.NoteError(f"{path} gives no {key}")
        if sum(units.values()) != int(figures["swapped_cells"]):
            raise note.NoteError(f"{path}: the units' cells do not add up to swapped_cells")
        return figures, units


def ps(value_ns):
    return f"{value_ns * 1000.0:+.1f}"


def power_figure(report, names):
    for name in names:
        if report.has_figure("power", name):
            return report.figure("power", name)
    raise note.NoteError(f"{report.where()} has none of the power figures {', '.join(names)}")


def level_rows(level, grades):
    rows = []

    def row(label, values):
        rows.append([label] + values)

    # Timing by mode and corner, with TNS as the closing notes derive it
    slack = [note.slack_rows(grade.reports[level], level)[0] for grade in grades]
    for index, (mode, corner) in enumerate((m, c) for m in note.MODES for c in note.CORNERS):
        row(f"Setup WNS / TNS, {mode} {corner}", [f"{rows_[index][2]} / {rows_[index][3]}" for rows_ in slack])
    for index, (mode, corner) in enumerate((m, c) for m in note.MODES for c in note.CORNERS):
        row(f"Hold WNS / TNS, {mode} {corner}", [f"{rows_[index][4]} / {rows_[index][5]}" for rows_ in slack])
    if level == "vdiv_top":
        row("Flat timing setup WNS / TNS, SS",
            [f"{g.flat['SS']['wns_ps']:+.1f} / {g.flat['SS']['tns_ps']:.1f}" for g in grades])
        row("Flat timing hold WNS / TNS, FF",
            [f"{g.flat['FF']['wns_ps']:+.1f} / {g.flat['FF']['tns_ps']:.1f}" for g in grades])

    # Clocks
    clocks = ["clk", "ring_clk"] if level == "vdiv_top" else ["clk"]
    clock_tables = [note.clock_rows(grade.reports[level], clocks)[0] for grade in grades]
    for offset, clock in enumerate(clocks):
        for index, corner in enumerate(note.CORNERS):
            row(f"{clock} insertion delay / port skew, {corner}",
                [f"{table[index][1 + 2 * offset]} / {table[index][2 + 2 * offset]}" for table in clock_tables])
    row("Clock skew over all registers", [ps(g.reports[level].figure("clocks", "clock_skew_ns")) for g in grades])

    # Cells by threshold voltage
    keys = [level, "whole"] if level == "vdiv_top" else [level]
    for key in keys:
        label = "whole unit" if key == "whole" else "cells"
        row(f"{label.capitalize()}: LVT / RVT / SLVT",
            [f"{note.count(g.slvt[key]['LVT'])} / {note.count(g.slvt[key]['RVT'])} / "
             f"{note.count(g.slvt[key]['SLVT'])}" for g in grades])
        row(f"SLVT share, {label}", [f"{g.slvt[key]['share']:.2f}% of at most {g.slvt_limit:g}%" for g in grades])
    swaps = [grade.swap(level) for grade in grades]
    values = []
    for swap in swaps:
        if swap is None:
            values.append("no swap stage")
        else:
            figures, _ = swap
            values.append(f"{int(figures['swapped_cells']):,} below {float(figures['swap_slack_ps']):g} ps "
                          f"(cap {float(figures['cap_pct']):g}%)")
    row("Cells swapped to SLVT", values)
    names = sorted({unit for swap in swaps if swap is not None for unit in swap[1]})
    for unit in names:
        values = []
        for swap in swaps:
            if swap is None:
                values.append("")
            else:
                values.append(f"{swap[1].get(unit, 0):,}")
        row(f"Swapped cells, {unit}", values)
    values = []
    for swap in swaps:
        if swap is None:
            values.append("")
        else:
            figures, _ = swap
            values.append(f"{float(figures['hold_wns_FF_before_ps']):+.1f} / "
                          f"{float(figures['hold_wns_FF_after_ps']):+.1f}")
    row("Hold WNS at FF before / after the swap", values)

    # Area
    row("Cell area (um2)", [note.area(g.reports[level].figure("placement", "cell_area_um2")) for g in grades])
    row("Utilization", [f"{g.reports[level].figure('placement', 'utilisation_pct'):.2f}%" for g in grades])

    # Power
    row("Workload power (mW)", [f"{g.reports[level].figure('power', 'power_mw'):.3f}" for g in grades])
    row("Leakage power (mW)", [f"{power_figure(g.reports[level], LEAKAGE):.4f}" for g in grades])

    # IR drop
    for rail in ("VDD", "VSS"):
        values = []
        for grade in grades:
            drop, limit, millivolts = note.ir_drop(grade.reports[level], rail)
            values.append(f"{drop:.3f}% ({millivolts:.2f} mV) of {limit:g}%")
        row(f"IR drop, {rail}", values)
    return rows


# Names under which sign-off's power check gives leakage, in mW
LEAKAGE = ("leakage_power_mw",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", nargs=6, action="append", required=True,
                        metavar=("LABEL", "SUFFIX", "SIGNOFF_DIR", "CHECKS_DIR", "BUILD_DIR", "RUN"))
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        grades = [Grade(label, "" if suffix == "-" else suffix, signoff, checks, build, run)
                  for label, suffix, signoff, checks, build, run in arguments.grade]
        out = [".. " + "=" * 77,
               f"   {os.path.basename(arguments.out)} : figures of the speed grades side by side",
               "   " + "=" * 77,
               "",
               f".. Generated by scripts/grade_table.py from the sign-off runs named below, commit",
               f"   {arguments.commit}. Regenerate it rather than edit it.",
               "",
               "=" * 78, "Speed grades side by side", "=" * 78, ""]
        out += note.paragraph(
            "Each column is one speed grade of the same RTL, from whole sign-off runs that ended in "
            "SIGNOFF PASS and from the project's own checks on the same layouts. Slacks, insertion delays "
            "and skews are in ps. TNS is derived as in the closing notes: sign-off gives none, so it is 0 "
            "where every slack of the mode and corner is met. "
            + " ".join(f"{grade.label}: run {grade.run}." for grade in grades))
        for level in LEVELS:
            out += note.section(f"{level}")
            headers = ["Figure"] + [f"{grade.label} ({grade.run})" for grade in grades]
            out += note.table(headers, level_rows(level, grades)) + [""]
    except note.NoteError as error:
        print(f"{SCRIPT}: {error}", file=sys.stderr)
        print("FAIL", file=sys.stderr)
        sys.exit(1)

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out).rstrip("\n") + "\n")
    print(f"{SCRIPT}: wrote {arguments.out}")
    print("PASS")


if __name__ == "__main__":
    main()
