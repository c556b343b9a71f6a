# =============================================================================
# layout_text.py : DEF and LEF readers for the layout checks
# =============================================================================

import gzip
import re
import sys


class LayoutError(Exception):
    pass


def fail(script, message):
    print(f"{script}: {message}")
    print("FAIL")
    sys.exit(1)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}

    def um(self, value):
        return value / self.units

    def core(self, row_height):
        """Bounding box of the rows, in database units."""
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        return (min(row["x0"] for row in self.rows), min(row["y0"] for row in self.rows),
                max(row["x1"] for row in self.rows), max(row["y0"] for row in self.rows) + row_height)


def _statements(stream, path, first_line):
    """Statements of one section, each as its list of tokens, up to END."""
    tokens = []
    number = first_line
    for line in stream:
        number += 1
        text = line.strip()
        if text.startswith("END "):
            if tokens:
                raise LayoutError(f"{path}:{number}: statement not closed before {text}")
            return number
        if not text:
            continue
        # Single-line statement
        if not tokens and text.endswith(" ;") and text.count(";") == 1:
            yield text[:-2].split(), number
            continue
        for token in text.split():
            if token == ";":
                yield tokens, number
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens, number
                tokens = []
            else:
                tokens.append(token)
    raise LayoutError(f"{path}: file ends inside a section")


def _point(tokens, at, path, number):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise LayoutError(f"{path}:{number}: expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2])


def _component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: cannot read component '{' '.join(tokens[:6])}'")
    entry = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    at = 3
    while at < len(tokens):
        if tokens[at] != "+":
            raise LayoutError(f"{path}:{number}: unexpected '{tokens[at]}' in component {tokens[1]}")
        keyword = tokens[at + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            entry["status"] = keyword
            entry["x"], entry["y"] = _point(tokens, at + 2, path, number)
            entry["orient"] = tokens[at + 6]
            at += 7
        elif keyword == "UNPLACED":
            entry["status"] = keyword
            at += 2
        else:
            at += 2
            while at < len(tokens) and tokens[at] != "+":
                at += 1
    return tokens[1], entry


def _pin(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: cannot read pin '{' '.join(tokens[:6])}'")
    entry = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise LayoutError(f"{path}:{number}: unexpected '{tokens[at]}' in pin {tokens[1]}")
        keyword = tokens[at + 1]
        if keyword == "NET":
            entry["net"] = tokens[at + 2]
            at += 3
        elif keyword == "DIRECTION":
            entry["direction"] = tokens[at + 2]
            at += 3
        elif keyword == "USE":
            entry["use"] = tokens[at + 2]
            at += 3
        elif keyword == "SPECIAL":
            entry["special"] = True
            at += 2
        elif keyword == "PORT":
            port = {"shapes": [], "status": None, "x": None, "y": None, "orient": None}
            entry["ports"].append(port)
            at += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "status": None, "x": None, "y": None, "orient": None}
                entry["ports"].append(port)
            layer = tokens[at + 2]
            at += 3
            if tokens[at] == "MASK" or tokens[at] == "SPACING" or tokens[at] == "DESIGNRULEWIDTH":
                at += 2
            low = _point(tokens, at, path, number)
            high = _point(tokens, at + 4, path, number)
            port["shapes"].append((layer, low[0], low[1], high[0], high[1]))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise LayoutError(f"{path}:{number}: pin {tokens[1]} placed before any shape")
            port["status"] = keyword
            port["x"], port["y"] = _point(tokens, at + 2, path, number)
            port["orient"] = tokens[at + 6]
            at += 7
        else:
            raise LayoutError(f"{path}:{number}: pin {tokens[1]} has '+ {keyword}', which is not read")
    return tokens[1], entry


def read_def(path, sections=("COMPONENTS", "PINS")):
    """Header, rows and the named sections; stops once those are read."""
    layout = Def(path)
    wanted = set(sections)
    with open_text(path) as stream:
        number = 0
        while wanted:
            line = stream.readline()
            if not line:
                break
            number += 1
            text = line.strip()
            if text.startswith("DESIGN "):
                layout.design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                fields = text.split()
                if len(fields) < 4 or not fields[3].isdigit():
                    raise LayoutError(f"{path}:{number}: cannot read units")
                layout.units = int(fields[3])
            elif text.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", text)
                if len(values) != 4:
                    raise LayoutError(f"{path}:{number}: DIEAREA is not a rectangle")
                layout.die = tuple(int(value) for value in values)
            elif text.startswith("ROW "):
                fields = text.split()
                try:
                    if fields[6] != "DO":
                        raise ValueError
                    x0, y0 = int(fields[3]), int(fields[4])
                    count_x, count_y = int(fields[7]), int(fields[9])
                    step_x = int(fields[11]) if len(fields) > 11 and fields[10] == "STEP" else 0
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}:{number}: cannot read row")
                layout.rows.append({"site": fields[2], "x0": x0, "y0": y0, "orient": fields[5],
                                    "sites": count_x * count_y, "step": step_x,
                                    "x1": x0 + count_x * step_x})
            else:
                match = re.match(r"^(COMPONENTS|PINS)\s+(\d+)\s*;", text)
                if not match or match.group(1) not in wanted:
                    continue
                section, declared = match.group(1), int(match.group(2))
                target = layout.components if section == "COMPONENTS" else layout.pins
                reader = _component if section == "COMPONENTS" else _pin
                statements = _statements(stream, path, number)
                while True:
                    try:
                        tokens, at = next(statements)
                    except StopIteration as end:
                        number = end.value
                        break
                    try:
                        name, entry = reader(tokens, path, at)
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{at}: cannot read '{' '.join(tokens[:8])}'")
                    if name in target:
                        raise LayoutError(f"{path}:{at}: {section} lists {name} twice")
                    target[name] = entry
                if len(target) != declared:
                    raise LayoutError(f"{path}: {section} declares {declared} and holds {len(target)}")
                wanted.discard(section)
    if wanted:
        raise LayoutError(f"{path} has no {' or '.join(sorted(wanted))} section")
    if layout.units is None or layout.die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    return layout


def pin_box(entry):
    """Bounding box of a placed pin's shapes, in database units."""
    boxes = []
    for port in entry["ports"]:
        if port["status"] is None:
            continue
        if port["orient"] not in ("N", "S", "FN", "FS"):
            raise LayoutError(f"pin orientation {port['orient']} is not read")
        for _, x0, y0, x1, y1 in port["shapes"]:
            if port["orient"] in ("S", "FS"):
                y0, y1 = -y1, -y0
            if port["orient"] in ("S", "FN"):
                x0, x1 = -x1, -x0
            boxes.append((port["x"] + x0, port["y"] + y0, port["x"] + x1, port["y"] + y1))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def lef_sizes(paths):
    """{macro or site: (width, height, class)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        macro_class = None
        with open_text(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    macro_class = None
                elif fields[0] == "SITE" and len(fields) == 2 and macro is None:
                    macro = fields[1]
                    macro_class = "SITE"
                elif macro and fields[0] == "CLASS" and len(fields) > 1 and macro_class != "SITE":
                    macro_class = " ".join(fields[1:]).rstrip(" ;")
                elif macro and fields[0] == "SIZE":
                    if len(fields) < 4 or fields[2] != "BY":
                        raise LayoutError(f"{path}:{number}: cannot read SIZE of {macro}")
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")), macro_class)
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes
