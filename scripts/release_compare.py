#!/usr/bin/env python3
# =============================================================================
# release_compare.py : two releases side by side, level by level
# =============================================================================

import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import breakdown  # noqa: E402
from breakdown import CLASSES, Error, rst_table, signed, subtitle  # noqa: E402
from layout_text import LayoutError, lef_sizes  # noqa: E402

SCRIPT = "release_compare"
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
RAILS  = ("VDD", "VSS")

# Check texts give five significant digits of the figures they repeat
TEXT_TOLERANCE = 1e-4

SLACK_TEXT = re.compile(rf"^({NUMBER}) ns \(at least {NUMBER}\), (\S+) to (\S+)$")
IR_TEXT    = re.compile(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$")
SETUP_KEY  = re.compile(r"^setup_slack_([a-z0-9]+)_([A-Z]+)_ns$")
ARRIVAL    = re.compile(r"^clock_arrival_(\w+)_([a-z0-9]+)_([A-Z]+)_ns$")

CLOCK_FIGURES    = ["clock_latency_ns", "clock_skew_ns"]
OPTIONAL_CLOCKS  = ["clock_slew_ps"]


def close(text_value, figure):
    return abs(text_value - figure) <= 1e-6 + TEXT_TOLERANCE * abs(figure)


# =============================================================================
# One level of one release
# =============================================================================
class Run:
    """Figures and check items of one sign-off report, read before the layout"""

    def __init__(self, release, commit, grade, run, signoff, layout):
        for folder in (signoff, layout):
            if not os.path.isdir(folder):
                raise Error(f"there is no folder {folder} for run {run} ({grade})")
        self.release, self.commit, self.grade, self.run = release, commit, grade, run
        self.signoff, self.layout = signoff, layout
        self.name = os.path.basename(os.path.normpath(layout))
        self.path = os.path.join(signoff, "report.json")
        self.report = breakdown.read_report(self.path)
        self.figures = self.report["figures"]
        if self.report.get("top") != self.name:
            raise Error(f"{self.path} is the report of {self.report.get('top')}, and the layout {layout} "
                        f"is {self.name}")
        if self.report.get("verdict") not in ("PASS", "FAIL"):
            raise Error(f"{self.path} gives no sign-off verdict")
        self.slack = self.read_slack()
        self.clocks = self.read_clocks()
        self.drops = self.read_drops()
        self.level = None

    def where(self):
        return f"{self.name} of run {self.run} ({self.path})"

    def figure(self, key):
        value = self.figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Error(f"{self.where()} gives no figure {key}")
        return float(value)

    def items(self, check):
        entry = self.report["checks"].get(check)
        if not isinstance(entry, dict):
            raise Error(f"{self.where()} has no {check} check")
        return {item.get("name"): item.get("text", "") for item in entry.get("items", [])}

    def item(self, check, name, pattern):
        items = self.items(check)
        if name not in items:
            raise Error(f"{self.where()} has no item {name} in its {check} check")
        match = pattern.match(items[name])
        if not match:
            raise Error(f"cannot read item {check}:{name} of {self.where()} from '{items[name][:80]}'")
        return match

    # -------------------------------------------------------------------------
    # Readers
    # -------------------------------------------------------------------------
    def read_slack(self):
        """Worst setup and hold slack of each mode and corner, with the item
        that holds it. Output items count, as they do in sign-off's figure."""
        pairs = [match.groups() for match in map(SETUP_KEY.match, self.figures) if match]
        if not pairs:
            raise Error(f"{self.where()} gives no figure setup_slack_<mode>_<corner>_ns")
        items = self.items("slack")
        slack = {}
        for mode, corner in pairs:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                figure = self.figure(key)
                found = []
                for name in (f"{side}/{mode}/{corner}", f"output_{side}/{mode}/{corner}"):
                    if name in items or not name.startswith("output_"):
                        match = self.item("slack", name, SLACK_TEXT)
                        found.append((float(match.group(1)), name, match.group(2), match.group(3)))
                worst = min(found)
                if not close(worst[0], figure):
                    raise Error(f"{self.where()}: its worst {side} item of {mode} at {corner}, {worst[1]}, gives "
                                f"{worst[0]} ns and the figure {key} is {figure} ns")
                slack[(mode, corner, side)] = (figure,) + worst[1:]
        return slack

    def read_clocks(self):
        keys = [key for key in self.figures if ARRIVAL.match(key)]
        if not keys:
            raise Error(f"{self.where()} gives no figure clock_arrival_<clock>_<mode>_<corner>_ns")
        keys += CLOCK_FIGURES + [key for key in OPTIONAL_CLOCKS if key in self.figures]
        return {key: self.figure(key) for key in keys}

    def read_drops(self):
        drops = {}
        for rail in RAILS:
            match = self.item("ir", f"drop/{rail}", IR_TEXT)
            percent, limit, millivolts, x, y = (float(match.group(index)) for index in (1, 2, 3, 5, 6))
            drops[rail] = (percent, limit, millivolts, match.group(4), x, y)
        worst = max(drop[0] for drop in drops.values())
        figure = self.figure("ir_drop_pct")
        if not close(worst, figure):
            raise Error(f"{self.where()}: its drop items give at most {worst} % and the figure ir_drop_pct "
                        f"is {figure} %")
        return drops

    # -------------------------------------------------------------------------
    # Layout
    # -------------------------------------------------------------------------
    def read_layout(self, kit, limits, tile):
        self.level = breakdown.Level(self.grade, self.run, self.signoff, self.layout, kit, limits,
                                     tile.level if tile else None)
        breakdown.check_totals(self.level)
        self.groups = breakdown.group_figures(self.level)
        self.classes = breakdown.class_figures(self.level)
        self.synthesis = breakdown.synthesis_figures(self.level)
        self.voltages = breakdown.voltage_figures(self.level)


def check_pair(base, new):
    """The two runs must be of the same level and grade and give the same figures."""
    if base.name != new.name:
        raise Error(f"{base.where()} and {new.where()} are not of the same level")
    if base.figure("period_ns") != new.figure("period_ns"):
        raise Error(f"{base.where()} signs off a period of {base.figure('period_ns')} ns and {new.where()} "
                    f"of {new.figure('period_ns')} ns, so they are not of the same grade")
    for one, other in ((base, new), (new, base)):
        for mode, corner, side in sorted(one.slack.keys() - other.slack.keys()):
            raise Error(f"{other.where()} gives no figure {side}_slack_{mode}_{corner}_ns, and {one.where()} does")
        for key in sorted(one.clocks.keys() - other.clocks.keys()):
            raise Error(f"{other.where()} gives no figure {key}, and {one.where()} does")
    for rail in RAILS:
        if base.drops[rail][1] != new.drops[rail][1]:
            raise Error(f"{base.where()} holds drop/{rail} to {base.drops[rail][1]} % and {new.where()} "
                        f"to {new.drops[rail][1]} %")


# =============================================================================
# Record
# =============================================================================
def percent(base, new):
    if base == 0.0:
        return "from 0" if new else "0.0"
    return signed(100.0 * (new - base) / base, 1)


def count_row(label, base, new):
    return [label, f"{base:,}", f"{new:,}", f"{new - base:+,}"]


def power_rows(base, new):
    rows = []
    titles = [title for title, _ in breakdown.GROUPS] + ["SRAM macros", "Tile macros"]
    for title in titles:
        if title not in base.groups and title not in new.groups:
            continue
        _, base_leakage, base_power = base.groups.get(title, (0, 0.0, 0.0))
        _, new_leakage, new_power = new.groups.get(title, (0, 0.0, 0.0))
        rows.append([title, f"{base_power:.3f}", f"{new_power:.3f}", signed(new_power - base_power),
                     percent(base_power, new_power), f"{base_leakage:.4f}", f"{new_leakage:.4f}",
                     signed(new_leakage - base_leakage, 4)])
    base_power, new_power = (sum(entry[2] for entry in run.groups.values()) for run in (base, new))
    base_leakage, new_leakage = (sum(entry[1] for entry in run.groups.values()) for run in (base, new))
    rows.append(["Total of the groups", f"{base_power:.3f}", f"{new_power:.3f}", signed(new_power - base_power),
                 percent(base_power, new_power), f"{base_leakage:.4f}", f"{new_leakage:.4f}",
                 signed(new_leakage - base_leakage, 4)])
    base_power, new_power = base.figure("power_mw"), new.figure("power_mw")
    base_leakage, new_leakage = base.figure("leakage_power_mw"), new.figure("leakage_power_mw")
    rows.append(["Sign-off power_mw and leakage_power_mw", f"{base_power:.3f}", f"{new_power:.3f}",
                 signed(new_power - base_power), percent(base_power, new_power), f"{base_leakage:.4f}",
                 f"{new_leakage:.4f}", signed(new_leakage - base_leakage, 4)])
    return rows


def unit_rows(base, new, base_tile, new_tile):
    """The whole unit: sign-off's power of the top, and its leakage with the tiles' own"""
    rows = []

    def add(label, values, places):
        first, second = values
        rows.append([label, f"{first:.{places}f}", f"{second:.{places}f}", signed(second - first, places),
                     percent(first, second)])

    tiles = [run.groups.get("Tile macros", (0, 0.0, 0.0))[0] for run in (base, new)]
    add("Whole unit power, sign-off power_mw of the top", [run.figure("power_mw") for run in (base, new)], 3)
    add("Tiles, counted at their own runs' power_mw",
        [run.groups.get("Tile macros", (0, 0.0, 0.0))[2] for run in (base, new)], 3)
    add("Top cells and SRAM macros",
        [run.figure("power_mw") - run.groups.get("Tile macros", (0, 0.0, 0.0))[2] for run in (base, new)], 3)
    add("Top leakage, sign-off leakage_power_mw", [run.figure("leakage_power_mw") for run in (base, new)], 4)
    tile_leakage = [count * tile.figure("leakage_power_mw") for count, tile in zip(tiles, (base_tile, new_tile))]
    add("Tiles' leakage, their own runs' leakage_power_mw", tile_leakage, 4)
    add("Whole unit leakage", [run.figure("leakage_power_mw") + extra
                               for run, extra in zip((base, new), tile_leakage)], 4)
    return rows, tiles


def class_rows(base, new):
    rows = []
    for cell_class in CLASSES:
        first, second = base.classes[cell_class], new.classes[cell_class]
        if first[0] or second[0]:
            rows.append(count_row(cell_class, first[0], second[0]) +
                        [f"{first[1]:.2f}", f"{second[1]:.2f}", signed(second[1] - first[1], 2)])
    first, second = ([sum(run.classes[c][index] for c in CLASSES) for index in (0, 1)] for run in (base, new))
    rows.append(count_row("Placed cells", first[0], second[0]) +
                [f"{first[1]:.2f}", f"{second[1]:.2f}", signed(second[1] - first[1], 2)])
    for label, cell_class in (("Macros (aside)", "macro"), ("Tap, fill and decap (aside)", "tap, fill and decap")):
        rows.append(count_row(label, base.classes[cell_class][0], new.classes[cell_class][0]) + ["", "", ""])
    return rows


def area_rows(base, new):
    rows = []
    for label, key, places in (("Cell area um2, sign-off cell_area_um2", "cell_area_um2", 2),
                               ("Utilization %, sign-off utilisation_pct", "utilisation_pct", 2)):
        first, second = base.figure(key), new.figure(key)
        rows.append([label, f"{first:.{places}f}", f"{second:.{places}f}", signed(second - first, places)])
    placed = [int(run.figure("placed_cells")) for run in (base, new)]
    synthesized = [run.synthesis["synthesized"] for run in (base, new)]
    rows.append(count_row("Placed cells, sign-off placed_cells", *placed))
    rows.append(count_row("Synthesized cells, sign-off synth_cells", *synthesized))
    rows.append(count_row("Cells added after synthesis (placed less synthesized)",
                          placed[0] - synthesized[0], placed[1] - synthesized[1]))
    rows.append(count_row("Synthesized cells removed by layout", base.synthesis["removed"], new.synthesis["removed"]))
    rows.append(count_row("Cells added by layout", base.synthesis["added"], new.synthesis["added"]))
    return rows


def voltage_rows(base, new):
    rows = []
    totals = [sum(entry[0] for entry in run.voltages.values()) for run in (base, new)]
    for voltage in base.voltages:
        first, second = base.voltages[voltage], new.voltages[voltage]
        rows.append([voltage, f"{first[0]:,}", f"{100.0 * first[0] / totals[0]:.2f}", f"{second[0]:,}",
                     f"{100.0 * second[0] / totals[1]:.2f}", f"{second[0] - first[0]:+,}", f"{first[1]:.4f}",
                     f"{second[1]:.4f}", signed(second[1] - first[1], 4)])
    return rows


def ps(value_ns):
    return value_ns * 1000.0


def slack_rows(base, new):
    rows = []
    for (mode, corner, side), entry in base.slack.items():
        first, second = ps(entry[0]), ps(new.slack[(mode, corner, side)][0])
        rows.append([mode, corner, side, f"{first:.1f}", f"{second:.1f}", signed(second - first, 1)])
    return rows


def path_rows(base, new):
    rows = []
    for key in base.slack:
        for run in (base, new):
            _, item, start, end = run.slack[key]
            rows.append([item, run.run, start, end])
    return rows


def clock_rows(base, new):
    rows = []
    for key in base.clocks:
        match = ARRIVAL.match(key)
        if match:
            label = f"Insertion delay of {match.group(1)}, {match.group(2)}, {match.group(3)}"
        else:
            label = f"{key.split('_')[1].capitalize()}, {key}"
        scale = 1.0 if key.endswith("_ps") else 1000.0
        first, second = scale * base.clocks[key], scale * new.clocks[key]
        rows.append([label, f"{first:.1f}", f"{second:.1f}", signed(second - first, 1)])
    return rows


def drop_rows(base, new):
    rows = []
    for rail in RAILS:
        first, second = base.drops[rail], new.drops[rail]
        rows.append([rail, f"{first[0]:.3f}", f"{second[0]:.3f}", signed(second[0] - first[0]),
                     f"{first[2]:.2f}", f"{second[2]:.2f}", signed(second[2] - first[2], 2), f"{first[1]:g}"])
    return rows


def spot_rows(base, new):
    return [[rail, run.run, run.drops[rail][3], f"{run.drops[rail][4]:.3f}", f"{run.drops[rail][5]:.3f}"]
            for rail in RAILS for run in (base, new)]


def level_section(number, base, new, base_tile, new_tile):
    b, n = base.run, new.run
    lines = subtitle(f"{number}. {base.name}, {base.grade}", "-")
    for run in (base, new):
        lines += [f"Release {run.release} is sign-off run {run.run} of commit {run.commit}, read from "
                  f"``{run.signoff}`` with the layout ``{run.layout}``, whose final DEF and synthesized netlist "
                  f"are those that the run read. The run ends in SIGNOFF {run.report['verdict']}.", ""]
    lines += [f"Both runs sign off clk at {ps(base.figure('period_ns')):.0f} ps.", ""]

    lines += subtitle(f"{number}.1 Power")
    lines += ["The workload power at TT splits into these groups, which count the cells as "
              "``scripts/breakdown.py`` classes them (mW).", ""]
    lines += [rst_table(["Group", f"{b} total", f"{n} total", "Change", "%", f"{b} leakage", f"{n} leakage",
                         "Leakage change"], power_rows(base, new)), ""]

    srams = sorted({(master, figure) for run in (base, new) for master, (kind, figure) in run.level.macros.items()
                    if kind == "sram"})
    if srams:
        lines += [f"The SRAM macros count with their Liberty power and the power that the specification's limits "
                  f"assume for each ({', '.join(f'{figure:g} mW a {master}' for master, figure in srams)}), so "
                  f"their figures and the totals are estimates.", ""]

    section = 2
    if "Tile macros" in base.groups or "Tile macros" in new.groups:
        rows, tiles = unit_rows(base, new, base_tile, new_tile)
        lines += subtitle(f"{number}.{section} Whole unit")
        lines += [f"Sign-off's power_mw of {base.name} is already the power of the whole unit, because it counts "
                  f"each of the {tiles[1]} {new_tile.name} instances at the power_mw of the tile's own run of the "
                  f"same release and grade ({base_tile.figure('power_mw'):.3f} mW in {base_tile.run} and "
                  f"{new_tile.figure('power_mw'):.3f} mW in {new_tile.run}). The tile runs must therefore not be "
                  f"added to it again. Its leakage_power_mw holds only the top's own cells and SRAM macros, so the "
                  f"tiles' leakage is added here from their own runs (mW).", ""]
        lines += [rst_table(["Figure", b, n, "Change", "%"], rows), ""]
        section += 1

    lines += subtitle(f"{number}.{section} Cells and area")
    lines += ["The placed cells fall into these classes, as ``scripts/breakdown.py`` classes them (area in um2).",
              ""]
    lines += [rst_table(["Class", f"{b} cells", f"{n} cells", "Change", f"{b} area", f"{n} area", "Change"],
                        class_rows(base, new)), ""]
    lines += ["Sign-off and the synthesized netlists give these totals.", ""]
    lines += [rst_table(["Figure", b, n, "Change"], area_rows(base, new)), ""]
    section += 1

    lines += subtitle(f"{number}.{section} Threshold voltages")
    lines += ["The placed cells split by threshold voltage as follows, with their leakage at TT (mW).", ""]
    lines += [rst_table(["Voltage", f"{b} cells", "%", f"{n} cells", "%", "Change", f"{b} leakage",
                         f"{n} leakage", "Leakage change"], voltage_rows(base, new)), ""]
    section += 1

    lines += subtitle(f"{number}.{section} Slack")
    lines += ["Sign-off gives this worst setup and hold slack by mode and corner (ps), output paths included.", ""]
    lines += [rst_table(["Mode", "Corner", "Check", b, n, "Change"], slack_rows(base, new), 3), ""]
    lines += ["The worst path of each is the following, as the slack check names its ends.", ""]
    lines += [rst_table(["Item", "Run", "From", "To"], path_rows(base, new), 4), ""]
    section += 1

    lines += subtitle(f"{number}.{section} Clocks")
    lines += ["The clock insertion delay is the mean arrival at the registers of each clock (ps).", ""]
    lines += [rst_table(["Figure", b, n, "Change"], clock_rows(base, new)), ""]
    section += 1

    lines += subtitle(f"{number}.{section} IR drop")
    lines += ["The static IR drop of each rail is the following, against the limit that sign-off holds it to.", ""]
    lines += [rst_table(["Rail", f"{b} %", f"{n} %", "Change", f"{b} mV", f"{n} mV", "Change", "Limit %"],
                        drop_rows(base, new)), ""]
    lines += ["The worst drop of each rail is found at these cells (um).", ""]
    lines += [rst_table(["Rail", "Run", "Cell", "x", "y"], spot_rows(base, new), 3), ""]
    return lines


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=2, action="append", required=True, metavar=("RELEASE", "COMMIT"))
    parser.add_argument("--level", nargs=7, action="append", required=True,
                        metavar=("GRADE", "BASE_RUN", "BASE_SIGNOFF", "BASE_LAYOUT", "RUN", "SIGNOFF", "LAYOUT"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--command", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if len(arguments.release) != 2:
            raise Error("give --release twice, the earlier release first")
        (base_release, base_commit), (new_release, new_commit) = arguments.release
        for release, commit in arguments.release:
            if not commit:
                raise Error(f"release {release} has no commit")

        # Reports first, so that a missing figure fails at once
        pairs = []
        for grade, base_run, base_signoff, base_layout, run, signoff, layout in arguments.level:
            base = Run(base_release, base_commit, grade, base_run, base_signoff, base_layout)
            new = Run(new_release, new_commit, grade, run, signoff, layout)
            check_pair(base, new)
            pairs.append((base, new))

        try:
            with open(arguments.limits, "rb") as stream:
                limits = tomllib.load(stream)["power"]["macro_mw"]
        except (OSError, ValueError, KeyError) as error:
            raise Error(f"cannot read power.macro_mw from {arguments.limits}: {error}")
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Error(f"cannot read {path}")
        kit = (lef_sizes(arguments.lef), breakdown.lef_outputs(arguments.lef))

        lines = []
        tiles = {}
        for number, (base, new) in enumerate(pairs, 1):
            base_tile, new_tile = tiles.get(base.grade, (None, None))
            for run, tile in ((base, base_tile), (new, new_tile)):
                run.read_layout(kit, limits, tile)
                print(f"{run.level.where()}: {run.figure('power_mw'):.3f} mW and "
                      f"{int(run.figure('placed_cells'))} placed cells accounted for")
            tiles.setdefault(base.grade, (base, new))
            lines += level_section(number, base, new, base_tile, new_tile)
    except (Error, LayoutError) as error:
        print(f"{SCRIPT}: {error}")
        print("FAIL")
        sys.exit(1)

    title = f"Release {new_release} against release {base_release}"
    head = [".. " + "=" * 77, f"   {os.path.basename(arguments.out)} : {title}", "   " + "=" * 77, "",
            "=" * len(title), title, "=" * len(title), "",
            f"This record is generated by ``scripts/release_compare.py`` through make, from the sign-off runs of "
            f"release {base_release} (commit {base_commit}) and release {new_release} (commit {new_commit}) and "
            f"the layouts that they read{', by this command:' if arguments.command else '.'}"]
    if arguments.command:
        head += ["", ".. code-block:: text", "", "   " + arguments.command]
    head += ["", f"Each level and grade has a section of its own. Power is that of the workload at TT from "
                 f"sign-off's own power run, and every change is the figure of release {new_release} less that "
                 f"of release {base_release}."]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(head + [""] + lines).rstrip() + "\n")
    print(f"wrote {arguments.out}")
    print("PASS")


if __name__ == "__main__":
    main()
