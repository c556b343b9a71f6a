# =============================================================================
# picture.py : floorplan picture of a level from its DEF
# =============================================================================
# Run as klayout -zz -r flow/common/picture.py with -rd def_file=, lefs=
# (the kit's LEFs and those of the level's macros), out= and size= (pixels
# on the long side).
import re
from collections import deque

import pya

# =============================================================================
# Units
# =============================================================================
# Rules are tried in order on the instance name. The third field, where
# given, is the unit that the register lends to the logic ahead of it, so the
# slice columns stand out of an engine whose logic keeps the engine's colour.
# The slice registers are those of slice_columns in the tile's settings.
SLICE_REGISTERS = r"(dividend_q|divisor_q|pr_sum_q|pr_carry_q|quot_q|quot_m_q)"

RULES = {
    "vdiv_tile": [
        (r"^u_eng\[(\d+)\]\.u_engine\." + SLICE_REGISTERS + r"\[\d+\]\$_[A-Z0-9]+_[A-Z0-9]+_$",
         "bit-slice columns", "engine {0}"),
        (r"^u_eng\[(\d+)\]\.", "engine {0}", None),
        (r"^(input|abs|norm)_|^u_(input|abs|norm)_gate\.", "normalization and input", None),
        (r"^result_|^u_result_gate\.", "result and denormalization", None),
    ],
    "vdiv_top": [
        (r"^u_operand\[\d+\]\.u_slice\.(pin_word|u_pin_gate\.)|^u_operand_queue\.pin_"
         r"|^u_result\[\d+\]\.u_slice\.(res_data|u_output_gate\.)|^u_result_queue\.res_",
         "pin registers", None),
        (r"^u_operand(_queue|\[\d+\])\.", "operand queues", None),
        (r"^u_result(_queue|\[\d+\])\.", "result queues", None),
        (r"^u_dispatch\.", "dispatch", None),
        (r"^u_feed\[\d+\]\.", "feeders", None),
        (r"^u_ring_(node|crossing)\.", "ring node", None),
    ],
}

COLOURS = {
    "engine 0":                   0x4e79a7,
    "engine 1":                   0x59a14f,
    "engine 2":                   0xf28e2b,
    "engine 3":                   0xb07aa1,
    "bit-slice columns":          0x202020,
    "normalization and input":    0x76b7b2,
    "result and denormalization": 0xe15759,
    "pin registers":              0xe15759,
    "operand queues":             0x4e79a7,
    "result queues":              0x59a14f,
    "dispatch":                   0xf28e2b,
    "feeders":                    0xb07aa1,
    "ring node":                  0x9c755f,
    "other":                      0xbab0ac,
}
MACRO_COLOURS = [0xf5e6c4, 0xd8e6f0, 0xe4e4e4]
MACRO_FRAME   = 0x404040
PIN_COLOURS   = {"INPUT": 0x1f3a93, "OUTPUT": 0xa01010, "INOUT": 0x000000}

# Sizes in pixels
TEXT   = 14
ROW    = 20
MARGIN = 12
MARK   = 8

# =============================================================================
# LEF
# =============================================================================
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            site = None
            pin = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro["name"]:
                        macro = None
                    elif words[1] == site:
                        site = None
                elif key == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is None:
                    continue
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
    return macros, sites

# =============================================================================
# DEF
# =============================================================================
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT      = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
USE        = re.compile(r"\+\s*USE\s+(\w+)")
LOCATION   = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def unescape(name):
    return name.replace("\\", "")


def word_after(words, key, default):
    return words[words.index(key) + 1] if key in words[:-1] else default


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [],
              "components": [], "pins": [], "nets": []}
    section = None
    statement = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            # Header
            if section is None:
                key = words[0]
                if key == "DESIGN":
                    design["name"] = words[1]
                elif key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    design["die"] = (min(x for x, y in points), min(y for x, y in points),
                                     max(x for x, y in points), max(y for x, y in points))
                elif key == "ROW":
                    design["rows"].append(words)
                elif key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Components and pins
            if section in ("COMPONENTS", "PINS"):
                if words[0] == "-":
                    statement = []
                if statement is None:
                    continue
                statement.append(line)
                if words[-1] == ";":
                    text = " ".join(statement)
                    fields = text.split()
                    location = LOCATION.search(text)
                    item = {"name": unescape(fields[1]), "location": None}
                    if location:
                        item["location"] = (int(location.group(2)), int(location.group(3)), location.group(4))
                    if section == "COMPONENTS":
                        item["master"] = fields[2]
                        design["components"].append(item)
                    else:
                        item["direction"] = word_after(fields, "DIRECTION", "INPUT")
                        item["use"] = word_after(fields, "USE", "SIGNAL")
                        design["pins"].append(item)
                    statement = None
                continue

            # Nets, connections and use only
            if words[0] == "-":
                statement = {"name": unescape(words[1]), "connections": [], "use": "SIGNAL", "open": True}
                design["nets"].append(statement)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if statement is None:
                continue
            if statement["open"]:
                head = line.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    statement["connections"].append((unescape(instance), pin))
                statement["open"] = "+" not in line
            use = USE.search(line)
            if use:
                statement["use"] = use.group(1)
            if words[-1] == ";":
                statement = None
    return design

# =============================================================================
# Inputs
# =============================================================================
macros, sites = read_lefs(lefs.split())
design = read_def(def_file)
if design["die"] is None or design["units"] is None or not design["rows"]:
    raise RuntimeError("picture: %s has no die area, units or rows" % def_file)
if design["name"] not in RULES:
    raise RuntimeError("picture: no units are defined for %s" % design["name"])
if not design["components"] or not design["nets"] or not design["pins"]:
    raise RuntimeError("picture: %s has no components, nets or pins" % def_file)
missing = sorted({component["master"] for component in design["components"]} - set(macros))
if missing:
    raise RuntimeError("picture: no LEF macro for %s" % ", ".join(missing[:5]))

units_per_micron = design["units"]
die_lx, die_ly, die_ux, die_uy = design["die"]


def to_database(microns):
    return int(round(microns * units_per_micron))


def box_of(component):
    x, y, orient = component["location"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + to_database(width), y + to_database(height))

# Core as the rows' extent
core = pya.Box()
for words in design["rows"]:
    if words[2] not in sites:
        raise RuntimeError("picture: no LEF site %s" % words[2])
    x, y = int(words[3]), int(words[4])
    count, step = int(words[7]), int(words[11])
    core += pya.Box(x, y, x + count * step, y + to_database(sites[words[2]][1]))

# Logic cells and macros by LEF class, without fillers, decaps and taps
cells = {}
blocks = []
for component in design["components"]:
    kind = macros[component["master"]]["class"]
    if kind.startswith("BLOCK"):
        blocks.append(component)
    elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells[component["name"]] = component

# =============================================================================
# Units by name
# =============================================================================
drawn = {}
lent = {}
order = {}
rules = [(re.compile(pattern), unit, lend) for pattern, unit, lend in RULES[design["name"]]]
matched = [0] * len(rules)
for name in cells:
    for index, (pattern, unit, lend) in enumerate(rules):
        found = pattern.search(name)
        if found:
            drawn[name] = unit.format(*found.groups())
            lent[name] = (lend or unit).format(*found.groups())
            order.setdefault(drawn[name], index)
            matched[index] += cells[name]["location"] is not None
            break
for index, count in enumerate(matched):
    if count == 0:
        pattern, unit, lend = rules[index]
        raise RuntimeError("picture: no placed cell of %s matches %s" % (unit, pattern.pattern))

# =============================================================================
# Units by connection
# =============================================================================
# An unnamed cell takes the unit of the nearest named cell that it feeds, or
# failing that of the nearest that feeds it. Clock pins and nets are not
# followed, so the clock tree stays with the other cells.
fanin = {}
fanout = {}
for net in design["nets"]:
    if net["use"] in ("CLOCK", "POWER", "GROUND"):
        continue
    drivers = []
    sinks = []
    for instance, pin in net["connections"]:
        if instance not in cells:
            continue
        port = macros[cells[instance]["master"]]["pins"].get(pin)
        if port is None or port["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        if port["direction"] == "OUTPUT":
            drivers.append(instance)
        elif port["direction"] == "INPUT":
            sinks.append(instance)
    for sink in sinks:
        fanin.setdefault(sink, []).extend(drivers)
    for driver in drivers:
        fanout.setdefault(driver, []).extend(sinks)

for graph in (fanin, fanout):
    queue = deque(name for name in cells if name in lent)
    while queue:
        name = queue.popleft()
        for neighbour in graph.get(name, ()):
            if neighbour not in lent:
                lent[neighbour] = lent[name]
                drawn[neighbour] = lent[name]
                queue.append(neighbour)

counts = {}
for name in cells:
    unit = drawn.setdefault(name, "other")
    counts[unit] = counts.get(unit, 0) + 1
units = sorted(unit for unit in counts if unit != "other")
units.sort(key=lambda unit: order.get(unit, len(rules)))
units += ["other"] if "other" in counts else []
for unit in units:
    print("picture: %-28s %7d cells" % (unit, counts[unit]))

# =============================================================================
# Scale and frame
# =============================================================================
# The legend stands beside a tall die and under a wide one.
masters = sorted({block["master"] for block in blocks})
pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["location"]]
directions = sorted({pin["direction"] for pin in pins})
macro_colours = {master: MACRO_COLOURS[index % len(MACRO_COLOURS)] for index, master in enumerate(masters)}

legend = [(COLOURS.get(unit, COLOURS["other"]), "%s (%d)" % (unit, counts[unit])) for unit in units]
legend += [(macro_colours[master], "%s (%d)" % (master, sum(block["master"] == master for block in blocks)))
           for master in masters]
for direction in directions:
    count = sum(pin["direction"] == direction for pin in pins)
    legend.append((PIN_COLOURS.get(direction, 0), "%s pins (%d)" % (direction.lower(), count)))
entry_width = max(len(string) for colour, string in legend) * 0.8 * TEXT + 2 * TEXT + MARGIN

long_side = int(size)
die_width = die_ux - die_lx
die_height = die_uy - die_ly
frame = MARGIN + MARK
title = ROW + MARGIN
if die_height >= die_width:
    scale = (long_side - 2 * frame - title) / die_height
    columns = 1
    image_width = int(die_width * scale + 2 * frame + entry_width)
    image_height = long_side
else:
    scale = (long_side - 2 * frame) / die_width
    columns = max(1, int((long_side - 2 * MARGIN) // entry_width))
    image_width = long_side
    rows = (len(legend) + columns - 1) // columns
    image_height = int(die_height * scale + 2 * frame + title + rows * ROW + MARGIN)


def pixels(count):
    return int(round(count / scale))

view_lx = die_lx - pixels(frame)
view_uy = die_uy + pixels(frame + title)
view_box = pya.Box(view_lx, view_uy - pixels(image_height), view_lx + pixels(image_width), view_uy)

# =============================================================================
# Layout
# =============================================================================
# Layers are drawn in the order made, so labels and the legend come last.
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell(design["name"])
styles = []
generator = pya.TextGenerator.default_generator()


def layer(fill, frame_colour=None, hollow=False, width=1):
    number = len(styles) + 1
    styles.append((number, fill, fill if frame_colour is None else frame_colour, hollow, width))
    return top.shapes(layout.layer(number, 0))


def label(shapes, string, x, y, height, fit=None, centred=False):
    magnification = pixels(height) * layout.dbu / generator.dheight()
    region = generator.text(string, layout.dbu, magnification)
    if fit and region.bbox().width() > fit:
        region = generator.text(string, layout.dbu, magnification * fit / region.bbox().width())
    if centred:
        x -= region.bbox().center().x
        y -= region.bbox().center().y
    shapes.insert(region.moved(x, y))

unit_shapes = {unit: layer(COLOURS.get(unit, COLOURS["other"])) for unit in units}
macro_shapes = {master: layer(macro_colours[master], MACRO_FRAME, False, 2) for master in masters}
core_shapes = layer(0x909090, None, True, 1)
die_shapes = layer(0x000000, None, True, 2)
pin_shapes = {direction: layer(PIN_COLOURS.get(direction, 0)) for direction in directions}
text_shapes = layer(0x000000)

# Cells
for name, component in cells.items():
    if component["location"] is not None:
        unit_shapes[drawn[name]].insert(box_of(component))

# Macros, labelled by the first level of the instance name
for block in blocks:
    if block["location"] is None:
        raise RuntimeError("picture: macro %s is not placed" % block["name"])
    box = box_of(block)
    macro_shapes[block["master"]].insert(box)
    first = re.match(r"u_(\w+?)\[(\d+)\]", block["name"])
    string = "%s %s" % first.groups() if first else block["name"]
    label(text_shapes, string, box.center().x, box.center().y, TEXT, fit=0.85 * box.width(), centred=True)

# Outlines
die_shapes.insert(pya.Box(die_lx, die_ly, die_ux, die_uy))
core_shapes.insert(core)

# Pins as marks outside the nearest die edge. Output marks are half as long
# and drawn over the input marks, so both show where the pins are denser
# than the pixels.
thickness = max(pixels(1), 1)
for pin in pins:
    x, y = pin["location"][:2]
    mark = pixels(MARK if pin["direction"] == "INPUT" else MARK // 2)
    edge = min((x - die_lx, "west"), (die_ux - x, "east"), (y - die_ly, "south"), (die_uy - y, "north"))[1]
    if edge == "south":
        box = pya.Box(x - thickness // 2, die_ly - mark, x + thickness - thickness // 2, die_ly)
    elif edge == "north":
        box = pya.Box(x - thickness // 2, die_uy, x + thickness - thickness // 2, die_uy + mark)
    elif edge == "west":
        box = pya.Box(die_lx - mark, y - thickness // 2, die_lx, y + thickness - thickness // 2)
    else:
        box = pya.Box(die_ux, y - thickness // 2, die_ux + mark, y + thickness - thickness // 2)
    pin_shapes[pin["direction"]].insert(box)

# Title
label(text_shapes, "%s   die %.3f x %.3f um   core %.3f x %.3f um"
      % (design["name"], die_width / units_per_micron, die_height / units_per_micron,
         core.width() / units_per_micron, core.height() / units_per_micron),
      view_lx + pixels(MARGIN), view_uy - pixels(MARGIN + TEXT), TEXT, fit=pixels(image_width - 2 * MARGIN))

# Legend
if columns == 1:
    legend_lx = die_ux + pixels(frame)
    legend_uy = die_uy
else:
    legend_lx = view_lx + pixels(MARGIN)
    legend_uy = die_ly - pixels(frame)
swatch_shapes = {}
for index, (colour, string) in enumerate(legend):
    x = legend_lx + pixels((index % columns) * entry_width)
    y = legend_uy - pixels((index // columns + 1) * ROW)
    if colour not in swatch_shapes:
        swatch_shapes[colour] = layer(colour, 0x404040)
    swatch_shapes[colour].insert(pya.Box(x, y, x + pixels(TEXT), y + pixels(TEXT)))
    label(text_shapes, string, x + pixels(TEXT + TEXT // 2), y, TEXT)

# =============================================================================
# Image
# =============================================================================
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame_colour, hollow, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, view_box.to_dtype(layout.dbu), False)
print("picture: %s, %d x %d" % (out, image_width, image_height))
