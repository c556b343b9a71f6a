#!/usr/bin/env python3
# =============================================================================
# closing_note.py : closing note of one level from sign-off
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

SCRIPT = "closing_note"
LEVELS = ("vdiv_tile", "vdiv_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

DESIGN = {
    "vdiv_tile": (
        "``vdiv_tile`` is the lane tile of Lijiang-VDIV, the vector integer divide and "
        "square-root unit, on ASAP7 at {clock}. It holds the normalizer, {engines} radix-4 "
        "engines and the result stage of one lane, and is placed eight times in ``vdiv_top``."),
    "vdiv_top": (
        "``vdiv_top`` is Lijiang-VDIV, the vector integer divide and square-root unit, on "
        "ASAP7 at {clock}. It holds eight copies of the tile ``vdiv_tile``, six "
        "``fakeram7_64x256`` macros for the queues, and the dispatch, feeder and ring logic."),
}

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class NoteError(Exception):
    pass


def fail(message):
    print(f"{SCRIPT}: {message}", file=sys.stderr)
    print("FAIL", file=sys.stderr)
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise NoteError(f"cannot read {what} from '{text}'")
    if not math.isfinite(value):
        raise NoteError(f"{what} is {text}")
    return value


# =============================================================================
# Sign-off report
# =============================================================================
class Report:
    def __init__(self, path, level):
        self.path = path
        self.level = level
        try:
            with open(path) as stream:
                self.data = json.load(stream)
        except OSError as error:
            raise NoteError(f"cannot read the {level} report {path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise NoteError(f"the {level} report {path} is not JSON: {error}")
        if not isinstance(self.data, dict) or not isinstance(self.data.get("checks"), dict):
            raise NoteError(f"{path} has no checks")
        if self.data.get("name") != level:
            raise NoteError(f"{path} is the report of {self.data.get('name')}, not {level}")
        self.checks = self.data["checks"]

        # A note is written from a whole run that passed, never from a partial one.
        not_run = self.data.get("not_run")
        if not_run:
            raise NoteError(f"{path} is not a whole run: {', '.join(not_run)} did not run")
        failed = [name for name, check in self.checks.items() if check.get("status") not in ("pass", "n/a")]
        if failed:
            statuses = ", ".join(f"{name} ({self.checks[name].get('status')})" for name in failed)
            raise NoteError(f"{path}: checks did not pass: {statuses}")
        if self.data.get("verdict") != "PASS":
            raise NoteError(f"{path} ends in SIGNOFF {self.data.get('verdict')}, not PASS")

    def where(self):
        return f"the {self.level} report {self.path}"

    def check(self, name):
        check = self.checks.get(name)
        if not isinstance(check, dict):
            raise NoteError(f"{self.where()} has no {name} check")
        if check.get("status") != "pass":
            raise NoteError(f"the {name} check of {self.where()} is {check.get('status')}, not pass")
        return check

    def figure(self, check_name, name):
        figures = self.check(check_name).get("figures") or {}
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if value is None or isinstance(value, bool) or not isinstance(value, (int, float)):
            raise NoteError(f"{self.where()} has no figure {name} in its {check_name} check")
        if not math.isfinite(value):
            raise NoteError(f"figure {name} of {self.where()} is {value}")
        return float(value)

    def has_figure(self, check_name, name):
        figures = self.checks.get(check_name, {}).get("figures") or {}
        return name in figures

    def item(self, check_name, name):
        for item in self.check(check_name).get("items", []):
            if item.get("name") == name:
                if item.get("status") != "pass":
                    raise NoteError(f"item {check_name}:{name} of {self.where()} is {item.get('status')}")
                return item.get("text", "")
        raise NoteError(f"{self.where()} has no item {name} in its {check_name} check")

    def items(self, check_name, prefix=""):
        found = [item for item in self.check(check_name).get("items", []) if item.get("name", "").startswith(prefix)]
        if not found:
            raise NoteError(f"{self.where()} has no item {prefix}* in its {check_name} check")
        return found

    def passed_count(self, check_name):
        items = self.check(check_name).get("items", [])
        if not items:
            raise NoteError(f"the {check_name} check of {self.where()} has no items")
        return sum(item.get("status") == "pass" for item in items), len(items)


def leading(text, unit, what):
    match = re.match(rf"^({NUMBER}) ?{re.escape(unit)}(?=\s|,|;|$)", text)
    if not match:
        raise NoteError(f"cannot read {what} from '{text[:80]}'")
    return number(match.group(1), what)


# =============================================================================
# Reports of the project's own checks
# =============================================================================
def read_check(directory, name):
    """Lines of build/checks/NAME.rpt, which must end in PASS."""
    path = os.path.join(directory, f"{name}.rpt")
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        raise NoteError(f"cannot read the check report {path}: {error.strerror}")
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines:
        raise NoteError(f"the check report {path} is empty")
    if lines[-1] != "PASS":
        raise NoteError(f"the check {name} did not pass ({path} ends in '{lines[-1]}')")
    return path, lines[:-1]


def unreadable(path, line_number, line):
    return NoteError(f"{path}:{line_number}: cannot read '{line.strip()}'")


def slvt_share(directory):
    path, lines = read_check(directory, "slvt_share")
    header = re.compile(r"^level\s+cells\s+LVT\s+RVT\s+SLVT\s+SLVT %$")
    row = re.compile(rf"^(vdiv_tile|vdiv_top|whole \((\d+) tiles \+ top\))\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+({NUMBER})$")
    limit = re.compile(rf"^limit ({NUMBER})% of cells \(.*\)$")
    rows = {}
    limit_pct = None
    for line_number, line in enumerate(lines, 1):
        if header.match(line):
            continue
        match = row.match(line)
        if match:
            level = "whole" if match.group(1).startswith("whole") else match.group(1)
            cells, lvt, rvt, slvt = (int(match.group(index)) for index in range(3, 7))
            if lvt + rvt + slvt != cells:
                raise NoteError(f"{path}:{line_number}: the flavours of {level} do not add up to its cells")
            rows[level] = {"cells": cells, "LVT": lvt, "RVT": rvt, "SLVT": slvt,
                           "share": number(match.group(7), "SLVT share"), "label": match.group(1)}
            continue
        match = limit.match(line)
        if match:
            limit_pct = number(match.group(1), "SLVT limit")
            continue
        raise unreadable(path, line_number, line)
    for level in ("vdiv_tile", "vdiv_top", "whole"):
        if level not in rows:
            raise NoteError(f"{path} has no row for {level}")
    if limit_pct is None:
        raise NoteError(f"{path} gives no limit")
    return rows, limit_pct


def slice_sites(directory):
    path, lines = read_check(directory, "slice_sites")
    summary = re.compile(rf"^(\d+) scripted sites, (\d+) registers found, (\d+) moved, (\d+) beyond ({NUMBER}) um$")
    worst = re.compile(r"^worst (\d+):$")
    header = re.compile(r"^register\s+site_x\s+site_y\s+x\s+y\s+distance$")
    row = re.compile(rf"^\S+(\s+{NUMBER}){{5}}$")
    largest = re.compile(rf"^largest distance ({NUMBER}) um, limit ({NUMBER}) um$")
    result = {}
    for line_number, line in enumerate(lines, 1):
        match = summary.match(line)
        if match:
            result.update(sites=int(match.group(1)), found=int(match.group(2)), moved=int(match.group(3)),
                          beyond=int(match.group(4)))
            continue
        match = largest.match(line)
        if match:
            result.update(largest=number(match.group(1), "largest distance"), limit=number(match.group(2), "limit"))
            continue
        if worst.match(line) or header.match(line) or row.match(line):
            continue
        raise unreadable(path, line_number, line)
    for key in ("sites", "largest"):
        if key not in result:
            raise NoteError(f"{path} gives no {'summary' if key == 'sites' else 'largest distance'} line")
    return result


def flat_timing(directory, corner):
    """The summary block of the flat timing report; the path listings below it are not read."""
    path, lines = read_check(directory, f"flat_timing_{corner}")
    side = {"SS": "setup", "FF": "hold"}[corner]
    keys = [("corner", r"(SS|FF)"), ("tiles", r"(\d+)"), ("endpoints", r"(\d+)"),
            ("unannotated drivers", r"(\d+)"), ("  of them without loads", r"(\d+)"),
            ("partly annotated drivers", r"(\d+)"), (f"{side} WNS", rf"({NUMBER}) ps"),
            (f"{side} TNS", rf"({NUMBER}) ps")]
    starts = [index for index, line in enumerate(lines) if re.match(r"^corner\s+\S+$", line)]
    if len(starts) != 1:
        raise NoteError(f"{path} holds {len(starts)} summary blocks, not one")
    values = {}
    for offset, (key, pattern) in enumerate(keys):
        index = starts[0] + offset
        line = lines[index] if index < len(lines) else ""
        match = re.match(rf"^{re.escape(key)}\s+{pattern}$", line)
        if not match:
            raise unreadable(path, index + 1, line)
        values[key.strip()] = match.group(1)
    if values["corner"] != corner:
        raise NoteError(f"{path} is of corner {values['corner']}, not {corner}")
    misses = [line for line in lines if line.startswith("flat_timing:")]
    if misses:
        raise NoteError(f"{path} passes with a miss: {misses[0]}")
    return {
        "side": side,
        "tiles": int(values["tiles"]),
        "endpoints": int(values["endpoints"]),
        "unannotated": int(values["unannotated drivers"]),
        "dangling": int(values["of them without loads"]),
        "partial": int(values["partly annotated drivers"]),
        "wns_ps": number(values[f"{side} WNS"], f"{side} WNS"),
        "tns_ps": number(values[f"{side} TNS"], f"{side} TNS"),
    }


def ir_split(directory):
    path, lines = read_check(directory, "ir_split")
    header = re.compile(r"^level\s+worst %\s+share %\s+ir check\s+rails$")
    level = re.compile(rf"^(vdiv_tile|vdiv_top)\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s+(.*)$")
    rail = re.compile(rf"^(\S+(?: \S+)?)\s+({NUMBER})\s+({NUMBER})\s+tile and top added$")
    levels, rails = {}, {}
    for line_number, line in enumerate(lines, 1):
        if header.match(line):
            continue
        match = level.match(line)
        if match:
            levels[match.group(1)] = number(match.group(2), "worst drop")
            continue
        match = rail.match(line)
        if match:
            rails[match.group(1)] = (number(match.group(2), "summed drop"), number(match.group(3), "rail limit"))
            continue
        raise unreadable(path, line_number, line)
    if set(levels) != set(LEVELS) or not rails:
        raise NoteError(f"{path} does not give both levels and the summed rails")
    return levels, rails


# =============================================================================
# Text
# =============================================================================
def table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title):
    return [title, "=" * len(title), ""]


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def paragraph(text):
    return wrap(text) + [""]


def ps(value_ns, signed=True):
    value = value_ns * 1000.0
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def count(value):
    return f"{int(value):,}"


def area(value):
    return f"{value:,.1f}"


# -----------------------------------------------------------------------------
# Notes of the report
# -----------------------------------------------------------------------------
# Each note that says what a check left out or estimated is said again in
# plain words, and notes on one subject are joined. Mutant survivors and the
# scores of the design's own bench are results, not gaps, and are left out.
NOTE_PATTERNS = {
    "sram": r"^paths that touch (\S+) are estimates: the timing views are typical only$",
    "liberty": r"^timed by the project's Liberty views as given, not flat: (.+)$",
    "fanout": r"^neither Liberty nor the SDC limits fanout$",
    "tested": r"^tested through a level above, as ([^,]+)",
    "uncounted": r"^(\d+) points in constant functions, or in code that constants switch off, are not counted$",
    "own_bench": r"^(lines|branches|all|control): [\d.]+% by the design's own bench alone",
    "survivor": r"^survivor \d+ ",
    "set_aside": r"^(all|control): set aside by rule, without proof, and redrawn: ([\d, ]+)\.",
    "scan_zero": r"^(\S+) is taken as 0, so paths along the scan chains are not searched$",
    "shift_mode": r"^mode (\S+) only shifts scan chains, and was not searched$",
    "synchronous": r"^an input that the SDC times against a clock is taken as synchronous",
    "structure": r"^structure only: (.+) are left to the bench$",
    "scan_en": r"^compared only with (.+)$",
    "outputs": r"^outputs not compared: (.+)$",
    "ndr": r"^nets with a non-default rule were held to the LEF's spacing, not to that rule's$",
    "macro_power": r"^the power of (\S+) is only what Liberty and power\.macro_mw state, if anything, so power and IR drop are estimates$",
    "own_run": rf"^each (\S+) counts with the ({NUMBER}) mW of its own run$",
    "glitch": r"^activity comes from a run without cell delays, so glitch power is left out$",
    "ideal": r"^static, with ideal supplies: (.+)$",
    "black_box": r"^black boxes with no layout, taken as their LEF pins: (.+)$",
    "not_inside": r"^traced to their pins, and not checked inside: (.+)$",
    "windows": r"^the deck ran on (\d+) of the die's (\d+) windows",
    "stock": r"^(\d+) markers lie in (\d+) rules that stock blocks break too",
    "no_lvs": r"^asap7 has no LVS deck",
    "rc": r"^one set of RC rules serves the slow and the fast corner$",
    "tile_cells": r"^cells inside (\S+) are not counted$",
}


def join(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def code(name):
    return f"``{name}``"


def bits(names):
    """scan_in[0], scan_in[1] and scan_in[2] as one range of the bus."""
    groups = []
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and groups and groups[-1][0] == match[1] and groups[-1][2] == int(match[2]) - 1:
            groups[-1][2] = int(match[2])
        elif match:
            groups.append([match[1], int(match[2]), int(match[2])])
        else:
            groups.append([name, None, None])
    words = []
    for bus, first, last in groups:
        if first is None:
            words.append(code(bus))
        elif first == last:
            words.append(code(f"{bus}[{first}]"))
        else:
            words.append(f"{code(f'{bus}[{first}]')} to {code(f'{bus}[{last}]')}")
    return join(words)


def note_sentences(found, sources):
    def first(key):
        return found[key][0]

    sentences = []
    if "sram" in found:
        sentences.append(f"Every slack on a path that touches {join(code(m[1]) for m in found['sram'])} is an "
                         f"estimate, because the macro has a typical timing view only.")
    if "liberty" in found:
        sentences.append(f"Sign-off times {code(first('liberty')[1])} by its Liberty views, so the paths "
                         f"inside it are timed only by flat timing (section 1).")
    if "tile_cells" in found:
        sentences.append(f"The size check leaves out the cells inside {code(first('tile_cells')[1])}.")
    if "tested" in found:
        sentences.append(f"The level is tested where it stands in the top testbench, as "
                         f"{code(first('tested')[1])} and its copies.")
    if "uncounted" in found:
        sentences.append(f"Coverage leaves out {first('uncounted')[1]} points in constant functions or in code "
                         f"that constants switch off.")
    if "set_aside" in found:
        drawn = join(number.strip() for match in found["set_aside"] for number in match[2].split(","))
        sentences.append(f"Mutants {drawn} were set aside by rule, without proof, and drawn again.")
    crossing = []
    if "scan_zero" in found:
        crossing.append(f"takes {bits(m[1] for m in found['scan_zero'])} as 0, so it does not follow the "
                        f"scan chains")
    if "shift_mode" in found:
        crossing.append(f"skips {first('shift_mode')[1]} mode")
    if "synchronous" in found:
        crossing.append("takes an input that the SDC times against a clock as synchronous")
    if "structure" in found:
        crossing.append(f"judges structure only, leaving {first('structure')[1]} to the testbench")
    if crossing:
        sentences.append(f"The crossing check {join(crossing)}.")
    proofs = []
    if "scan_en" in found:
        terms = [re.match(r"^(\S+) = (\S+)$", term) for term in first("scan_en")[1].split(", ")]
        if all(terms) and len({term[2] for term in terms}) == 1:
            proofs.append(f"hold with {join(code(term[1]) for term in terms)} at {terms[0][2]} only")
        else:
            proofs.append(f"hold only with {first('scan_en')[1]}")
    if "outputs" in found:
        listed, more = re.match(r"^(.*?)(?: and (\d+) more)?$", first("outputs")[1]).groups()
        names = listed.split(", ")
        if more:
            proofs.append(f"leave out {len(names) + int(more)} outputs ({bits(names)} and {more} more)")
        else:
            proofs.append(f"leave out {bits(names)}")
    if proofs:
        sentences.append(f"The equivalence proofs {join(proofs)}.")
    if "fanout" in found:
        sentences.append("Fanout is not checked, because neither Liberty nor the SDC limits it.")
    if "rc" in found:
        sentences.append("One set of RC rules serves the slow and the fast corner.")
    if "ndr" in found:
        sentences.append("Nets with a non-default rule are held to the LEF's spacing, not to that rule's.")
    if "macro_power" in found:
        sentences.append(f"The power of {join(code(m[1]) for m in found['macro_power'])} is only what its "
                         f"Liberty view and the power assumed for it state, so the power and the IR drop "
                         f"are estimates.")
    power = []
    if "own_run" in found:
        power.append(join(f"counts each {code(m[1])} at the {m[2]} mW of its own run" for m in found["own_run"]))
    if "glitch" in found:
        power.append("leaves out glitches, because the activity comes from a simulation without cell delays")
    if power:
        sentences.append(f"The power {', and it '.join(power)}.")
    if "ideal" in found:
        supplies = re.sub(r"\b(power\.\w+)", lambda match: code(match[1]), first("ideal")[1])
        sentences.append(f"The IR drop is static, with ideal supplies ({supplies.replace('; ', ', ')}).")
    drc = []
    if "windows" in found:
        drc.append(f"ran on {first('windows')[1]} of the die's {first('windows')[2]} windows, so it is not a "
                   f"full-die result")
    if "stock" in found:
        drc.append(f"does not judge {int(first('stock')[1]):,} markers in {first('stock')[2]} rules that "
                   f"stock blocks break too")
    if drc:
        sentences.append(f"DRC {join(drc)}.")
    if "black_box" in found:
        boxes = [name for match in found["black_box"] for name in match[1].split(", ")]
        checks = join(name.upper() for name in sources["black_box"])
        sentences.append(f"{checks} {'see' if len(sources['black_box']) > 1 else 'sees'} "
                         f"{join(code(name) for name in dict.fromkeys(boxes))} only as the pins of its LEF, "
                         f"because it has no layout.")
    lvs = []
    if "no_lvs" in found:
        lvs += ["traces metal and vias to the cells' pins", "extracts no device"]
    if "not_inside" in found:
        blocks = [name for match in found["not_inside"] for name in match[1].split(", ")]
        lvs.append(f"does not check inside {join(code(name) for name in blocks)}")
    if lvs:
        reason = "ASAP7 has no LVS deck, so " if "no_lvs" in found else ""
        sentences.append(f"{reason}LVS {join(lvs)}.")
    return sentences


def plain_notes(report):
    found = {}
    sources = {}
    loose = []
    for check_name, check in report.checks.items():
        if check.get("status") != "pass":
            continue
        for text in check.get("notes") or []:
            for key, pattern in NOTE_PATTERNS.items():
                match = re.match(pattern, text)
                if match:
                    if all(match.group(0) != seen.group(0) for seen in found.get(key, [])):
                        found.setdefault(key, []).append(match)
                    sources.setdefault(key, {})[check_name] = True
                    break
            else:
                text = text.rstrip(".").replace(": ", ", ")
                loose.append(f"The {check_name} check notes that {text}.")
    return note_sentences(found, sources) + loose


def not_applicable(report):
    """Checks that had nothing to judge, with a sentence for those that are gaps."""
    names = []
    for check_name, check in report.checks.items():
        if check.get("status") == "n/a":
            if not check.get("notes"):
                raise NoteError(f"the {check_name} check of {report.where()} is not applicable and gives "
                                f"no reason")
            names.append(check_name)
    return names


# =============================================================================
# Sections
# =============================================================================
def slack_rows(report, level):
    """Worst slack and TNS by mode and corner. TNS is read where sign-off gives it,
    and is otherwise 0 only because every slack of that mode and corner is met."""
    rows = []
    derived = False
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for side in ("setup", "hold"):
                wns = report.figure("slack", f"{side}_slack_{mode}_{corner}_ns")
                tns_name = f"{side}_tns_{mode}_{corner}_ns"
                if report.has_figure("slack", tns_name):
                    tns = ps(report.figure("slack", tns_name))
                else:
                    for name in (f"{side}/{mode}/{corner}", f"output_{side}/{mode}/{corner}"):
                        if leading(report.item("slack", name), "ns", f"slack {name}") < 0:
                            raise NoteError(f"slack {name} of {report.where()} is negative")
                    if wns < 0:
                        raise NoteError(f"{side} slack of {level} in {mode} at {corner} is negative")
                    tns = "0"
                    derived = True
                cells += [ps(wns), tns]
            rows.append(cells)
    return rows, derived


def clock_rows(report, clocks):
    """Arrival and port-register skew by corner, and the skew limit of each clock."""
    rows = []
    limits = {}
    for corner in CORNERS:
        cells = [corner]
        for clock in clocks:
            arrival = report.figure("clocks", f"clock_arrival_{clock}_func_{corner}_ns")
            name = f"port_skew/func/{corner}/{clock}"
            text = report.item("clocks", name)
            match = re.match(rf"^({NUMBER}) ns \(at most ({NUMBER})\).*; (\d+) of (\d+) port registers over$", text)
            if not match:
                raise NoteError(f"cannot read {name} of {report.where()} from '{text[:80]}'")
            skew = number(match.group(1), name)
            limit = number(match.group(2), f"{name} limit")
            limits[clock] = max(limits.get(clock, limit), limit)
            cells += [f"{arrival * 1000:.1f}", f"{skew * 1000:.1f}"]
        rows.append(cells)
    return rows, limits


def ir_drop(report, rail):
    text = report.item("ir", f"drop/{rail}")
    match = re.match(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV", text)
    if not match:
        raise NoteError(f"cannot read drop/{rail} of {report.where()} from '{text[:80]}'")
    return (number(match.group(1), f"IR drop of {rail}"), number(match.group(2), f"IR limit of {rail}"),
            number(match.group(3), f"IR drop of {rail} in mV"))


def clock_text(report):
    """The core clock of the run, from its period: 900 MHz or 1.0 GHz"""
    period = number(report.data.get("figures", {}).get("period_ns"), f"period_ns of {report.where()}")
    if period <= 0:
        raise NoteError(f"period_ns of {report.where()} is {period}")
    megahertz = 1000.0 / period
    if megahertz >= 995.0:
        return f"{megahertz / 1000.0:.1f} GHz ({period * 1000.0:.0f} ps)"
    return f"{megahertz:.0f} MHz ({period * 1000.0:.0f} ps)"


def build(arguments):
    level = arguments.level
    grade = arguments.grade
    report = Report(arguments.report, arguments.config or level + grade)
    tile = None
    if level == "vdiv_top":
        tile_path = arguments.tile_report or os.path.join(os.path.dirname(os.path.dirname(arguments.report)),
                                                          "vdiv_tile" + grade, "report.json")
        tile = Report(tile_path, "vdiv_tile" + grade)

    # Reports of the project's own checks, all read before anything is written
    slvt, slvt_limit = slvt_share(arguments.checks)
    flat = {corner: flat_timing(arguments.checks, corner) for corner in ("SS", "FF")}
    sites = slice_sites(arguments.checks) if level == "vdiv_tile" else None
    ir_rails = ir_split(arguments.checks)[1] if level == "vdiv_top" else None

    # The check reports must be of the layout that was signed off.
    for name, layout in ((level, report), ("vdiv_tile", tile)):
        if layout is not None and slvt[name]["cells"] != layout.figure("placement", "placed_cells"):
            raise NoteError(f"slvt_share counts {slvt[name]['cells']} cells in {name} and sign-off placed "
                            f"{int(layout.figure('placement', 'placed_cells'))}, so the check reports are "
                            f"not of this layout")
    for corner, result in flat.items():
        if result["unannotated"] != result["dangling"] or result["partial"]:
            raise NoteError(f"flat timing at {corner} leaves loaded nets without parasitics")

    out = [".. " + "=" * 77,
           f"   {os.path.basename(arguments.out)} : closing figures of {level}",
           "   " + "=" * 77,
           "",
           f".. Generated by scripts/closing_note.py from sign-off run {arguments.run}, commit",
           f"   {arguments.commit}. Regenerate it rather than edit it.",
           "",
           "=" * 78, f"{level + grade} closing note", "=" * 78, ""]

    # -------------------------------------------------------------------------
    # Design and run
    # -------------------------------------------------------------------------
    engines = int(report.figure("bench", "bench_engines_per_tile"))
    passed = [name for name, check in report.checks.items() if check.get("status") == "pass"]
    out += paragraph(DESIGN[level].format(engines=engines, clock=clock_text(report)) +
                     f" The figures come from the whole sign-off run ``{arguments.run}`` of commit "
                     f"``{arguments.commit}``, which ended in SIGNOFF PASS with {len(passed)} checks "
                     f"passed, and from the project's own checks on that layout.")

    # -------------------------------------------------------------------------
    # Timing
    # -------------------------------------------------------------------------
    out += section("1 Timing")
    rows, derived = slack_rows(report, level)
    tns_text = (" Sign-off gives no TNS, so it is derived, as 0 where every slack of the mode and "
                "corner is met." if derived else "")
    out += paragraph(f"The worst slack of each mode and corner is listed below (ps).{tns_text}")
    out += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"], rows) + [""]

    clocks = ["clk", "ring_clk"] if level == "vdiv_top" else ["clk"]
    columns = ["Corner"]
    for clock in clocks:
        columns += [f"{clock} arrival", f"{clock} port skew"]
    rows, limits = clock_rows(report, clocks)
    out += paragraph(f"The insertion delay (mean arrival at the port registers) and the port-register skew "
                     f"in func mode are listed below (ps). The skew is limited to "
                     f"{join(f'{limits[clock] * 1000:.1f} ps for {code(clock)}' for clock in clocks)}, and "
                     f"over all registers it is {ps(report.figure('clocks', 'clock_skew_ns'), False)} ps.")
    out += table(columns, rows) + [""]

    setup_flat, hold_flat = flat["SS"], flat["FF"]
    if level == "vdiv_top":
        heading = "Sign-off, tile Liberty"
        text = "The sign-off slack, with the tiles timed by their Liberty views,"
    else:
        heading = "Sign-off, tile"
        text = "The tile's sign-off slack"
    out += paragraph(f"{text} is set below against flat timing of the whole unit (ps), which covers func "
                     f"mode, setup at SS and hold at FF only.")
    rows = [["Setup, SS", ps(report.figure("slack", "setup_slack_func_SS_ns")),
             f"{setup_flat['wns_ps']:+.1f}", f"{setup_flat['tns_ps']:.1f}"],
            ["Hold, FF", ps(report.figure("slack", "hold_slack_func_FF_ns")),
             f"{hold_flat['wns_ps']:+.1f}", f"{hold_flat['tns_ps']:.1f}"]]
    out += table(["Check", heading, "Flat WNS", "Flat TNS"], rows) + [""]

    # -------------------------------------------------------------------------
    # Size, power and layout
    # -------------------------------------------------------------------------
    out += section("2 Size, power and layout")
    rows = []
    for key in (["vdiv_top", "whole"] if level == "vdiv_top" else ["vdiv_tile"]):
        entry = slvt[key]
        label = "whole unit" if key == "whole" else key.replace("vdiv_", "")
        rows.append([f"Cells, {label}", f"{count(entry['cells'])} ({count(entry['LVT'])} LVT, "
                                        f"{count(entry['RVT'])} RVT, {count(entry['SLVT'])} SLVT)"])
        rows.append([f"SLVT share, {label}", f"{entry['share']:.2f}% of at most {slvt_limit:g}%"])
    rows += [["Cell area", f"{area(report.figure('placement', 'cell_area_um2'))} um2"],
             ["Core area", f"{area(report.figure('placement', 'core_area_um2'))} um2"],
             ["Die area", f"{area(report.figure('placement', 'die_area_um2'))} um2"],
             ["Utilization", f"{report.figure('placement', 'utilisation_pct'):.2f}%"]]
    if level == "vdiv_top":
        rows.insert(-2, ["Macro area", f"{area(report.figure('placement', 'macro_area_um2'))} um2"])
        rows.append(["Workload power, unit", f"{report.figure('power', 'power_mw'):.2f} mW"])
        rows.append(["Tiles and SRAMs in it", f"{report.figure('power', 'macro_power_mw'):.2f} mW"])
    else:
        rows.append(["Workload power", f"{report.figure('power', 'power_mw'):.2f} mW"])
    for rail in [item["name"][len("drop/"):] for item in report.items("ir", "drop/")]:
        drop, limit, millivolts = ir_drop(report, rail)
        value = f"{drop:.3f}% ({millivolts:.2f} mV) of {limit:g}%"
        if level == "vdiv_top":
            if rail not in ir_rails:
                raise NoteError(f"the ir_split report gives no sum for {rail}")
            total, total_limit = ir_rails[rail]
            if abs(total - ir_drop(tile, rail)[0] - drop) > 0.002:
                raise NoteError(f"the ir_split sum of {rail} is not that of the two sign-off reports")
            value += f", with the tile {total:.3f}% of {total_limit:g}%"
        rows.append([f"IR drop, {rail}", value])

    windows = [re.match(r"^the deck ran on (\d+) of the die's (\d+) windows", text)
               for text in report.check("drc").get("notes") or []]
    windows = [match for match in windows if match]
    if not windows:
        raise NoteError(f"the drc check of {report.where()} gives no note of the windows it ran on")
    violations = int(report.figure("drc", "drc_violations"))
    drc_passed, drc_items = report.passed_count("drc")
    lvs_passed, lvs_items = report.passed_count("lvs")
    rows.append(["DRC", f"{drc_passed} of {drc_items} items passed, {violations} violations in "
                        f"{windows[0][1]} of {windows[0][2]} windows"])
    rows.append(["LVS", f"{lvs_passed} of {lvs_items} items passed"])
    if level == "vdiv_tile":
        rows.append(["Bit-slice register sites", f"{count(sites['found'])} of {count(sites['sites'])} found, "
                                                 f"{sites['beyond']} beyond {sites['limit']:g} um"])
        rows.append(["Largest distance from site", f"{sites['largest']:.3f} um"])
    out += paragraph("The cells by threshold voltage (fill, tap and decap cells aside), the areas, the "
                     "power over the testbench's int64 workload, the static IR drop and the layout checks "
                     "are listed below.")
    out += table(["Figure", "Value"], rows) + [""]

    # -------------------------------------------------------------------------
    # Gaps and estimates
    # -------------------------------------------------------------------------
    out += section("3 Gaps and estimates")
    idle = not_applicable(report)
    sentences = plain_notes(report)
    if "antenna" in idle:
        sentences.insert(0, f"Antennas are not checked, because "
                            f"{report.checks['antenna']['notes'][0].replace('the kit', 'ASAP7')}.")
    out += paragraph(f"The sign-off checks {join(code(name) for name in idle)} had nothing to judge. The "
                     f"notes of the others give the gaps and estimates below.")
    for sentence in sentences:
        lines = wrap(sentence, 76)
        out += ["* " + lines[0]] + ["  " + line for line in lines[1:]]
    out += [""]
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--grade", default="", choices=("", "_1ghz"),
                        help="suffix of the speed grade's sign-off configurations")
    parser.add_argument("--config", default="",
                        help="name of the sign-off configuration, when it is not the level's with the grade's suffix")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile-report")
    parser.add_argument("--checks", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not arguments.run.strip() or not arguments.commit.strip():
        fail("--run and --commit must name the sign-off run and its commit")
    if not re.match(r"^[0-9a-f]{7,40}$", arguments.commit):
        fail(f"--commit {arguments.commit} is not a commit hash")

    try:
        text = build(arguments)
    except NoteError as error:
        fail(error)

    # The note replaces the old one only once every figure was found.
    temporary = arguments.out + ".new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.out)
    print(f"{SCRIPT}: wrote {arguments.out}, {text.count(chr(10))} lines")


if __name__ == "__main__":
    main()
