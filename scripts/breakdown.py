#!/usr/bin/env python3
# =============================================================================
# breakdown.py : workload power, cells and area by group
# =============================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import LayoutError, lef_sizes, open_text, read_def, unescape  # noqa: E402

SCRIPT = "breakdown"
POWER_TOLERANCE_PCT = 0.5
AREA_TOLERANCE_UM2  = 0.01

PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER   = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER     = re.compile(r"^(BUF|INV)")
KIT_CELL   = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
SYNTH_NAME = re.compile(r"^_\d+_$")
VOLTAGES   = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Names the router gives the cells it adds, in the order they are tried
ADDED_NAMES = [
    (re.compile(r"^(clkbuf|clkload)_"), "clock-tree buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^hold\d+$"), "hold delay cells"),
    (re.compile(r"^rebuffer\d+$"), "repair buffers, rebuffer"),
    (re.compile(r"^load_slew\d+$"), "repair buffers, load_slew"),
    (re.compile(r"^max_length\d+$"), "repair buffers, max_length"),
    (re.compile(r"^split\d+$"), "repair buffers, split"),
    (re.compile(r"^wire\d+$"), "repair buffers, wire"),
    (re.compile(r"^remap\d+$"), "rebuilt logic, remap"),
]

CLASSES = ["clock-tree buffers", "clock gates", "other cells on clock nets", "registers",
           "synthesized logic, unchanged", "synthesized logic, voltage swapped", "synthesized logic, resized",
           "rebuilt logic, remap", "port buffers", "repair buffers, rebuffer", "repair buffers, load_slew",
           "repair buffers, max_length", "repair buffers, split", "repair buffers, wire", "hold delay cells",
           "scan_en buffer tree", "added tie cells"]
CLOCK_CLASSES = CLASSES[:3]
GROUPS        = [("Clock network", CLOCK_CLASSES), ("Registers", ["registers"]),
                 ("Combinational logic", [c for c in CLASSES if c not in CLOCK_CLASSES and c != "registers"])]
ASIDE         = ("macro", "tap, fill and decap")


class Error(Exception):
    pass


def mw(watts):
    return watts * 1000.0


def signed(value, places=3):
    """Signed figure without a negative zero"""
    return f"{round(value, places) + 0.0:+.{places}f}"


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Error(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# =============================================================================
# Readers
# =============================================================================
def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Error(f"cannot read {path}: {error}")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "placed_cells", "synth_cells", "cell_area_um2", "utilisation_pct"):
        if key not in report.get("figures", {}):
            raise Error(f"{path} gives no figure {key}")
    try:
        report["power_notes"] = report["checks"]["power"]["notes"]
    except KeyError:
        raise Error(f"{path} has no notes of its power check")
    return report


def read_instances(path):
    instances = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Error(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Error(f"{path}:{number}: cannot read '{line.strip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Error(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                raise Error(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    return instances


def read_activity(path):
    """Pin activities up to the loop that applies them"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Error(f"{path}:{number}: cannot read '{line.strip()}'")
        else:
            raise Error(f"{path} ends before the loop that applies the activities")
    return activity


def read_synth(path):
    """Instances of a flat netlist, name to master"""
    cells = {}
    pattern = re.compile(r"^  ([A-Za-z]\w*) (\\\S+ |[A-Za-z_][\w$]*) *\($")
    with open_text(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                cells[match.group(2).strip().lstrip("\\")] = match.group(1)
    return cells


def read_nets(path):
    """Connections and use of every net in the NETS section"""
    nets = []
    inside = False
    net = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                return nets
            if text.startswith("- "):
                net = {"name": unescape(text.split()[1]), "use": "SIGNAL", "pins": [], "open": True}
                nets.append(net)
                text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
            if net is None:
                raise Error(f"{path}:{number}: net statement without a name")
            if net["open"] and text.startswith("("):
                head = text.split("+", 1)[0].split(";", 1)[0]
                for group in re.findall(r"\(([^()]*)\)", head):
                    fields = group.split()
                    if len(fields) != 2:
                        raise Error(f"{path}:{number}: cannot read connection '({group})'")
                    net["pins"].append((unescape(fields[0]), fields[1]))
                if "+" in text or ";" in text:
                    net["open"] = False
            elif text.startswith("+") or text.startswith("NEW") or text.startswith(";"):
                net["open"] = False
            elif text:
                raise Error(f"{path}:{number}: cannot read '{text[:60]}'")
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                net["use"] = match.group(1)
    raise Error(f"{path} has no complete NETS section")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) < 2:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif fields[0] == "END" and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and fields[1] == macro:
                    macro = None
    return outputs


# =============================================================================
# One level
# =============================================================================
class Level:
    def __init__(self, grade, run, signoff, layout, kit, limits, tile):
        self.grade, self.run, self.signoff, self.layout = grade, run, signoff, layout
        self.name = os.path.basename(os.path.normpath(layout))
        self.report = read_report(os.path.join(signoff, "report.json"))
        self.figures = self.report["figures"]
        self.synth_path = os.path.join(layout, "synth", self.name + ".v")
        self.def_path = os.path.join(layout, "final", self.name + ".def")
        self.check_inputs()

        self.instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        self.synth = read_synth(self.synth_path)
        try:
            layout_data = read_def(self.def_path, ("COMPONENTS", "PINS"))
        except LayoutError as error:
            raise Error(str(error))
        self.components = {unescape(name): entry["master"] for name, entry in layout_data.components.items()}
        self.ports = {name: entry["direction"] for name, entry in layout_data.pins.items()}
        self.nets = read_nets(self.def_path)
        self.sizes, self.outputs = kit

        self.macros = self.macro_figures(limits, tile)
        self.check_instances()
        self.connect()
        self.classify()

    def where(self):
        return f"{self.name} ({self.grade}, sign-off run {self.run})"

    # -------------------------------------------------------------------------
    # Inputs
    # -------------------------------------------------------------------------
    def check_inputs(self):
        """The layout's DEF and netlist must be those that the run signed off."""
        inputs = self.report.get("inputs", {})
        for path, tail in ((self.def_path, f"/{self.name}/final/{self.name}.def"),
                           (self.synth_path, f"/{self.name}/synth/{self.name}.v")):
            keys = [key for key in inputs if key.endswith(tail)]
            if len(keys) != 1:
                raise Error(f"{self.signoff}/report.json lists no single input ending in {tail}")
            if sha256(path) != inputs[keys[0]]:
                raise Error(f"{path} is not the {keys[0]} that sign-off run {self.run} read")

    def macro_figures(self, limits, tile):
        """Power that sign-off adds for each macro master, in mW"""
        macros = {}
        notes = " ".join(self.report["power_notes"])
        masters = {entry[0] for entry in self.instances.values() if not KIT_CELL.match(entry[0])}
        for master in sorted(masters):
            if master in limits:
                if f"power of {master} is only what Liberty and power.macro_mw state" not in notes:
                    raise Error(f"the power notes of {self.where()} do not say how {master} is counted")
                macros[master] = ("sram", limits[master])
                continue
            match = re.search(rf"each {master} counts with the ([\d.]+) mW of its own run", notes)
            if not match:
                raise Error(f"the power notes of {self.where()} do not say how {master} is counted")
            if tile is None or tile.name != master:
                raise Error(f"{self.where()} holds {master}: give that level of the same grade first")
            figure = tile.figures["power_mw"]
            printed = match.group(1)
            decimals = len(printed.partition(".")[2])
            if abs(float(printed) - figure) > 0.5 * 10 ** -decimals + 1e-9:
                raise Error(f"{self.where()} counts {master} at {match.group(1)} mW, and {tile.where()} "
                            f"gives {figure:.3f} mW")
            keys = [key for key in self.report.get("inputs", {}) if key.endswith(f"/{tile.report['name']}/report.json")]
            if keys and sha256(os.path.join(tile.signoff, "report.json")) != self.report["inputs"][keys[0]]:
                raise Error(f"{tile.signoff}/report.json is not the tile report that {self.where()} read")
            macros[master] = ("tile", figure)
        return macros

    def check_instances(self):
        power_names = set(self.instances)
        layout_names = set(self.components)
        if power_names != layout_names:
            missing = sorted(layout_names - power_names)
            extra = sorted(power_names - layout_names)
            raise Error(f"{self.signoff}/power/instances.tsv lists {len(power_names)} instances and "
                        f"{self.def_path} holds {len(layout_names)}: {len(missing)} without power "
                        f"{missing[:1]}, {len(extra)} not in the layout {extra[:1]}")
        for name, master in self.components.items():
            if self.instances[name][0] != master:
                raise Error(f"{name} is a {master} in the layout and a {self.instances[name][0]} in the power table")
            if master in self.macros:
                if self.macros[master][0] == "tile" and self.instances[name][4] != 0.0:
                    raise Error(f"{name} has power of its own in the power table, so it would count twice")
                continue
            if master not in self.sizes:
                raise Error(f"{name} is a {master}, which no LEF given defines")
            if not PHYSICAL.match(master) and self.instances[name][3] <= 0.0:
                raise Error(f"{name} ({master}) has no leakage, so its Liberty was not read in the power run")
        kit_cells = sum(1 for master in self.synth.values() if KIT_CELL.match(master))
        if kit_cells != self.figures["synth_cells"]:
            raise Error(f"{self.synth_path} holds {kit_cells} kit cells and sign-off counts "
                        f"{int(self.figures['synth_cells'])}")
        if "clk" not in self.activity:
            raise Error(f"{self.signoff}/activity/activity.tcl gives no activity for clk")

    # -------------------------------------------------------------------------
    # Connectivity
    # -------------------------------------------------------------------------
    def connect(self):
        """Loads of every cell's outputs, and the cells on clock nets"""
        self.loads = collections.defaultdict(list)
        self.on_clock = set()
        self.port_loads = {}
        for net in self.nets:
            drivers = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        drivers.append(("PIN", pin))
                    continue
                if inst not in self.components:
                    raise Error(f"{self.def_path}: net {net['name']} reaches {inst}, which is not a component")
                if pin in self.outputs.get(self.components[inst], ()):
                    drivers.append((inst, pin))
            loads = [(inst, pin) for inst, pin in net["pins"] if (inst, pin) not in drivers]
            for inst, pin in drivers:
                if inst == "PIN":
                    self.port_loads[pin] = loads
                else:
                    self.loads[inst].extend(loads)
            if net["use"] == "CLOCK":
                self.on_clock.update(inst for inst, _ in net["pins"] if inst != "PIN")

    def buffer_tree(self, port):
        """Buffers and inverters that a port drives, through buffers and inverters"""
        if port not in self.port_loads:
            raise Error(f"{self.def_path} has no input port {port}")
        tree = set()
        pending = [inst for inst, _ in self.port_loads[port]]
        while pending:
            inst = pending.pop()
            if inst == "PIN" or inst in tree or not BUFFER.match(self.components[inst]):
                continue
            tree.add(inst)
            pending.extend(load for load, _ in self.loads[inst])
        return tree

    # -------------------------------------------------------------------------
    # Classes
    # -------------------------------------------------------------------------
    def classify(self):
        self.scan_tree = self.buffer_tree("scan_en")
        self.cells = {}
        for name, master in self.components.items():
            if PHYSICAL.match(master):
                cell_class = "tap, fill and decap"
            elif master in self.macros:
                cell_class = "macro"
            else:
                cell_class = self.cell_class(name, master)
            self.cells[name] = cell_class

    def cell_class(self, name, master):
        added = next((label for pattern, label in ADDED_NAMES if pattern.match(name)), None)
        if added == "clock-tree buffers":
            return added
        if CLOCK_GATE.match(master):
            return "clock gates"
        if REGISTER.match(master):
            return "registers"
        if name in self.on_clock:
            return "other cells on clock nets"
        if name in self.scan_tree:
            return "scan_en buffer tree"
        if name in self.synth:
            before = self.synth[name]
            if before == master:
                return "synthesized logic, unchanged"
            if KIT_CELL.match(before).group(1) == KIT_CELL.match(master).group(1):
                return "synthesized logic, voltage swapped"
            return "synthesized logic, resized"
        if added:
            return added
        if master.startswith("TIE"):
            return "added tie cells"
        raise Error(f"{self.def_path}: {name} ({master}) is neither in the synthesized netlist nor named as "
                    f"the router names the cells it adds")

    def area(self, name):
        width, height, _ = self.sizes[self.components[name]]
        return width * height

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------
    @staticmethod
    def named_unit(name):
        if "." in name:
            return name.split(".")[0]
        return re.match(r"[a-z]+", name).group(0) + "_* stage"

    def units(self):
        """Synthesized cells without a hierarchical name count with the unit
        that most of their loads belong to, seen through cells that layout added."""
        served = {}
        for start in self.cells:
            if start in served or not self.needs_unit(start):
                continue
            stack = [start]
            visiting = set()
            while stack:
                cell = stack[-1]
                visiting.add(cell)
                pending = [load for load, _ in self.loads[cell]
                           if load != "PIN" and self.needs_unit(load) and load not in served and load not in visiting]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                votes = collections.Counter()
                for load, _ in self.loads[cell]:
                    if load == "PIN":
                        votes["output ports"] += 1
                    elif self.needs_unit(load):
                        votes[served.get(load, "")] += 1
                    else:
                        votes[self.named_unit(load)] += 1
                del votes[""]
                served[cell] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "without loads"
        return served

    def needs_unit(self, name):
        return name not in self.synth or SYNTH_NAME.match(name) is not None

    def unit_of(self, name, served):
        if self.cells[name] == "tap, fill and decap":
            return None
        if name not in self.synth:
            return "added by layout, " + self.cells[name]
        if SYNTH_NAME.match(name):
            return served[name]
        return self.named_unit(name)


# =============================================================================
# Tables
# =============================================================================
def rst_table(header, rows, left=1):
    """Simple table, with the first columns of text to the left and figures to the right"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def power_columns(level, names, extra_mw=0.0):
    parts = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index in range(4):
            parts[index] += level.instances[name][1 + index]
    return [mw(value) for value in parts[:3]] + [mw(parts[3]) + extra_mw]


def class_members(level):
    by_class = collections.defaultdict(list)
    for name, cell_class in level.cells.items():
        by_class[cell_class].append(name)
    return by_class


def group_power(level):
    """Rows of power by group and the group total in mW"""
    by_class = class_members(level)
    total = level.figures["power_mw"]
    rows = []
    grand = 0.0

    def add(label, names, extra_mw=0.0, count=None):
        internal, switching, leakage, power = power_columns(level, names, extra_mw)
        rows.append([label, f"{len(names) if count is None else count:,}", f"{internal:.3f}", f"{switching:.3f}",
                     f"{leakage:.4f}", f"{power:.3f}", f"{100.0 * power / total:.1f}"])
        return power

    for title, members in GROUPS:
        names = [name for member in members for name in by_class[member]]
        grand += add(title, names)
        if len(members) > 1:
            for member in members:
                if by_class[member]:
                    add(f"{title}, {member}", by_class[member])

    for master, (kind, figure) in sorted(level.macros.items()):
        names = [name for name in by_class["macro"] if level.components[name] == master]
        if kind == "sram":
            grand += add(f"SRAM macros {master}, Liberty", names)
            grand += add(f"SRAM macros {master}, {figure:g} mW each assumed", [], figure * len(names), len(names))
        else:
            grand += add(f"Tile macros {master}, {figure:.3f} mW each", names, figure * len(names))
    rows.append(["Total of the groups", "", "", "", "", f"{grand:.3f}", ""])
    rows.append([f"Sign-off power_mw, run {level.run}", "", "", "",
                 f"{level.figures['leakage_power_mw']:.4f}", f"{total:.3f}", "100.0"])
    difference = 100.0 * (grand - total) / total
    rows.append(["Difference", "", "", "", "", signed(grand - total, 4), signed(difference)])
    return rows, grand, difference


def group_figures(level):
    """Cells, leakage and total power in mW of each group, with the macros
    of each kind as a group of their own"""
    by_class = class_members(level)
    figures = {}
    for title, members in GROUPS:
        names = [name for member in members for name in by_class[member]]
        _, _, leakage, power = power_columns(level, names)
        figures[title] = (len(names), leakage, power)
    for kind, title in (("sram", "SRAM macros"), ("tile", "Tile macros")):
        names = [name for name in by_class["macro"] if level.macros[level.components[name]][0] == kind]
        if names:
            added = sum(level.macros[level.components[name]][1] for name in names)
            _, _, leakage, power = power_columns(level, names, added)
            figures[title] = (len(names), leakage, power)
    return figures


def class_figures(level):
    """Cells, area, power in mW and SLVT cells of each class"""
    figures = {cell_class: [0, 0.0, 0.0, 0] for cell_class in CLASSES + list(ASIDE)}
    for name, cell_class in level.cells.items():
        entry = figures[cell_class]
        entry[0] += 1
        if cell_class in ASIDE:
            continue
        entry[1] += level.area(name)
        entry[2] += mw(level.instances[name][4])
        if level.components[name].endswith("_SL"):
            entry[3] += 1
    return figures


def check_totals(level):
    """The groups must give sign-off's power, and the classes its placed cells and area."""
    figures = level.figures
    _, grand, difference = group_power(level)
    if abs(difference) > POWER_TOLERANCE_PCT:
        raise Error(f"{level.where()}: the groups add up to {grand:.3f} mW and sign-off gives "
                    f"{figures['power_mw']:.3f} mW, {difference:+.2f}%, beyond {POWER_TOLERANCE_PCT}%")
    classes = class_figures(level)
    placed = sum(classes[c][0] for c in CLASSES)
    area = sum(classes[c][1] for c in CLASSES)
    if placed != figures["placed_cells"]:
        raise Error(f"{level.where()}: the classes hold {placed} cells and sign-off placed "
                    f"{int(figures['placed_cells'])}")
    if abs(area - figures["cell_area_um2"]) > AREA_TOLERANCE_UM2:
        raise Error(f"{level.where()}: the classes cover {area:.3f} um2 and sign-off gives "
                    f"{figures['cell_area_um2']:.3f} um2 of cells")


def class_rows(level):
    figures = class_figures(level)
    placed = sum(figures[c][0] for c in CLASSES)
    area = sum(figures[c][1] for c in CLASSES)
    rows = [[c, f"{count:,}", f"{cells_area:.2f}", f"{100.0 * cells_area / area:.1f}", f"{power:.3f}", f"{slvt:,}"]
            for c, (count, cells_area, power, slvt) in ((c, figures[c]) for c in CLASSES) if count]
    rows.append(["Placed cells", f"{placed:,}", f"{area:.2f}", "100.0", f"{sum(figures[c][2] for c in CLASSES):.3f}",
                 f"{sum(figures[c][3] for c in CLASSES):,}"])
    rows.append([f"Sign-off placed_cells and cell_area_um2", f"{int(level.figures['placed_cells']):,}",
                 f"{level.figures['cell_area_um2']:.2f}", "", "", ""])
    rows.append(["Tap, fill and decap (aside)", f"{figures['tap, fill and decap'][0]:,}", "", "", "", ""])
    return rows, placed, area


def synthesis_figures(level):
    """How many synthesized cells layout kept and removed, and what it added"""
    kit = {name for name, master in level.synth.items() if KIT_CELL.match(master)}
    kept = sum(1 for name, cell_class in level.cells.items() if name in kit and cell_class != "tap, fill and decap")
    added = sum(1 for name, cell_class in level.cells.items() if name not in level.synth and cell_class not in ASIDE)
    swapped = sum(1 for name, master in level.components.items()
                  if name in kit and master.endswith("_SL") and not level.synth[name].endswith("_SL"))
    slvt = sum(1 for name, master in level.components.items()
               if master.endswith("_SL") and level.cells[name] not in ASIDE)
    return {"synthesized": int(level.figures["synth_cells"]), "kept": kept, "removed": len(kit) - kept,
            "added": added, "slvt": slvt, "swapped": swapped}


def synthesis_rows(level, placed):
    figures = synthesis_figures(level)
    return [["Synthesized cells (sign-off synth_cells)", f"{figures['synthesized']:,}"],
            ["Synthesized cells kept in the layout", f"{figures['kept']:,}"],
            ["Synthesized cells removed by layout", f"{figures['removed']:,}"],
            ["Cells added by layout", f"{figures['added']:,}"],
            ["Cells added after synthesis (placed less synthesized)", f"{placed - figures['synthesized']:+,}"],
            ["SLVT cells", f"{figures['slvt']:,}"],
            ["SLVT cells swapped from another voltage", f"{figures['swapped']:,}"]]


def voltage_figures(level):
    """Cells, leakage and total power in mW of each threshold voltage"""
    figures = {voltage: [0, 0.0, 0.0] for voltage in VOLTAGES.values()}
    for name, master in level.components.items():
        if level.cells[name] in ASIDE:
            continue
        entry = figures[VOLTAGES[KIT_CELL.match(master).group(2)]]
        entry[0] += 1
        entry[1] += mw(level.instances[name][3])
        entry[2] += mw(level.instances[name][4])
    return figures


def voltage_rows(level):
    figures = voltage_figures(level)
    cells = sum(entry[0] for entry in figures.values())
    return [[voltage, f"{count:,}", f"{100.0 * count / cells:.2f}", f"{leakage:.4f}", f"{total:.3f}"]
            for voltage, (count, leakage, total) in figures.items()]


def unit_rows(level):
    served = level.units()
    cells = collections.Counter()
    areas = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    power = collections.defaultdict(float)
    for name, cell_class in level.cells.items():
        unit = level.unit_of(name, served)
        if unit is None:
            continue
        cells[unit] += 1
        leakage[unit] += mw(level.instances[name][3])
        power[unit] += mw(level.instances[name][4])
        if cell_class == "macro":
            _, figure = level.macros[level.components[name]]
            power[unit] += figure
        else:
            areas[unit] += level.area(name)
    total = sum(power.values())
    order = sorted(cells, key=lambda unit: (unit.startswith("added by layout"), -power[unit], unit))
    return [[unit, f"{cells[unit]:,}", f"{areas[unit]:.2f}", f"{leakage[unit]:.4f}", f"{power[unit]:.3f}",
             f"{100.0 * power[unit] / total:.1f}"] for unit in order]


def idle_register_rows(level, clock_density, clock_share, change_limit, count):
    """Register groups clocked on most cycles whose output rarely changes"""
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    busy = [0, 0.0]
    gated = [0, 0.0]
    for name, cell_class in level.cells.items():
        if cell_class != "registers":
            continue
        for pin in ("CLK", "QN"):
            if f"{name}.{pin}" not in level.activity:
                raise Error(f"{level.signoff}/activity/activity.tcl gives no activity for {name}.{pin}")
        share = level.activity[f"{name}.CLK"][0] / clock_density
        changes = level.activity[f"{name}.QN"][0] / (clock_density / 2.0)
        power = mw(level.instances[name][4])
        if share < clock_share:
            gated[0] += 1
            gated[1] += power
        elif changes >= change_limit:
            busy[0] += 1
            busy[1] += power
        else:
            entry = groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])]
            entry[0] += 1
            entry[1] += share
            entry[2] += changes
            entry[3] += power
    order = sorted(groups, key=lambda group: -groups[group][3])
    rows = [[group, f"{registers:,}", f"{share / registers:.3f}", f"{changes / registers:.4f}", f"{power:.3f}"]
            for group, (registers, share, changes, power) in ((g, groups[g]) for g in order[:count])]
    rest = order[count:]
    if rest:
        rows.append([f"{len(rest)} other groups", f"{sum(groups[g][0] for g in rest):,}", "", "",
                     f"{sum(groups[g][3] for g in rest):.3f}"])
    rows.append(["All registers so clocked", f"{sum(entry[0] for entry in groups.values()):,}", "", "",
                 f"{sum(entry[3] for entry in groups.values()):.3f}"])
    rows.append(["Registers so clocked whose output changes more", f"{busy[0]:,}", "", "", f"{busy[1]:.3f}"])
    rows.append(["Registers clocked on fewer cycles", f"{gated[0]:,}", "", "", f"{gated[1]:.3f}"])
    return rows


# =============================================================================
# Record
# =============================================================================
def subtitle(text, rule="~"):
    return [text, rule * len(text), ""]


def level_section(level, number):
    figures = level.figures
    clock_density = level.activity["clk"][0]
    lines = subtitle(f"{number}. {level.name}, {level.grade}", "-")
    lines += [f"Sign-off run {level.run}, read from ``{level.signoff}``. Layout ``{level.layout}``, whose final "
              f"DEF and synthesized netlist are those that the run read, with cells at "
              f"{figures['utilisation_pct']:.2f}% utilization. The workload runs clk at "
              f"{clock_density / 2e6:.1f} MHz, and the power is that of sign-off's own power run of it at TT.", ""]

    # Power by group
    check_totals(level)
    rows, _, _ = group_power(level)
    lines += subtitle(f"{number}.1 Power by group")
    lines += ["The workload power splits into these groups (mW).", ""]
    lines += [rst_table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows), ""]
    split = {row[0]: float(row[5]) for row in rows}
    lines += [f"Sign-off's own split gives {figures['clock_power_mw']:.3f} mW clock "
              f"({signed(split['Clock network'] - figures['clock_power_mw'])} mW against the clock network above), "
              f"{figures['sequential_power_mw']:.3f} mW sequential "
              f"({signed(split['Registers'] - figures['sequential_power_mw'])} mW against the registers), "
              f"{figures['combinational_power_mw']:.3f} mW combinational "
              f"({signed(split['Combinational logic'] - figures['combinational_power_mw'])} mW) and "
              f"{figures['macro_power_mw']:.3f} mW of macros.", ""]

    # Power by unit
    lines += subtitle(f"{number}.2 Power by unit")
    lines += ["Each cell counts with the first level of its instance name. Synthesized cells without a "
              "hierarchical name count with the unit that most of their loads belong to, seen through the "
              "buffers of layout. Cells that layout added count apart by class, and macros at the power that "
              "sign-off gives them (mW).", ""]
    lines += [rst_table(["Unit", "Cells", "Area um2", "Leakage", "Total", "%"], unit_rows(level)), ""]

    # Cells and area by class
    rows, placed, _ = class_rows(level)
    lines += subtitle(f"{number}.3 Cells and area by class")
    lines += ["The placed cells fall into these classes, counted as sign-off counts placed cells, without "
              "tap, fill and decap cells and macros (power in mW).", ""]
    lines += [rst_table(["Class", "Cells", "Area um2", "Area %", "Power", "SLVT"], rows), ""]
    names = collections.Counter(re.sub(r"\d+$", "", name) for name in level.scan_tree)
    lines += [f"The scan_en buffer tree holds the buffers and inverters that the port scan_en reaches through "
              f"buffers and inverters. By name they are "
              f"{', '.join(f'{count:,} {prefix}*' for prefix, count in names.most_common())}.", ""]
    lines += ["Synthesis and layout account for the cells as follows.", ""]
    lines += [rst_table(["Figure", "Cells"], synthesis_rows(level, placed)), ""]

    # Threshold voltages
    lines += subtitle(f"{number}.4 Threshold voltages")
    lines += ["The placed cells split by threshold voltage as follows, with their leakage and total power at "
              "TT (mW).", ""]
    lines += [rst_table(["Voltage", "Cells", "%", "Leakage", "Total"], voltage_rows(level)), ""]

    # Registers that hold
    share, limit = 0.9, 0.05
    lines += subtitle(f"{number}.5 Registers clocked on most cycles")
    lines += [f"These register groups take clk on at least {share:.0%} of the workload's cycles and change "
              f"their output less than once in {1 / limit:.0f} cycles. The clock share and changes are "
              f"means over each group, and the power is the registers' own (mW).", ""]
    lines += [rst_table(["Register group", "Registers", "Clock share", "Changes a cycle", "Power"],
                        idle_register_rows(level, clock_density, share, limit, 15)), ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("GRADE", "RUN", "SIGNOFF_DIR", "LAYOUT_DIR"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--command", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        try:
            with open(arguments.limits, "rb") as stream:
                limits = tomllib.load(stream)["power"]["macro_mw"]
        except (OSError, ValueError, KeyError) as error:
            raise Error(f"cannot read power.macro_mw from {arguments.limits}: {error}")
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Error(f"cannot read {path}")
        kit = (lef_sizes(arguments.lef), lef_outputs(arguments.lef))

        lines = []
        tiles = {}
        runs = []
        for number, (grade, run, signoff, layout) in enumerate(arguments.level, 1):
            level = Level(grade, run, signoff, layout, kit, limits, tiles.get(grade))
            tiles[grade] = level
            lines += level_section(level, number)
            print(f"{level.where()}: {level.figures['power_mw']:.3f} mW and "
                  f"{int(level.figures['placed_cells'])} placed cells accounted for")
            if f"{run} ({grade})" not in runs:
                runs.append(f"{run} ({grade})")
    except (Error, LayoutError) as error:
        print(f"{SCRIPT}: {error}")
        print("FAIL")
        sys.exit(1)

    name = os.path.basename(arguments.out)
    head = [".. " + "=" * 77, f"   {name} : {arguments.title}", "   " + "=" * 77, "",
            "=" * len(arguments.title), arguments.title, "=" * len(arguments.title), "",
            f"This record is generated by ``scripts/breakdown.py`` through make, from the sign-off "
            f"run{'s' if len(runs) > 1 else ''} {' and '.join(runs)}"
            f"{f' of commit {arguments.commit}' if arguments.commit else ''}"
            f"{', by this command:' if arguments.command else '.'}"]
    if arguments.command:
        head += ["", ".. code-block:: text", "", "   " + arguments.command]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(head + [""] + lines).rstrip() + "\n")
    print(f"wrote {arguments.out}")
    print("PASS")


if __name__ == "__main__":
    main()
