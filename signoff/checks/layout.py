import math
import re

TOLERANCE = 0.001  # um


# LEF

class Library:
    def __init__(self):
        self.masters = {}   # name -> (width, height, class)
        self.sites = {}     # name -> (width, height)
        self.widths = {}    # routing layer -> default width


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", handle.read(),
                          flags=re.M | re.S)
        blocks = re.findall(r"^\s*(MACRO|SITE|LAYER)\s+(\S+)(?=\s)(.*?)^\s*END\s+\2(?=\s)", text, re.M | re.S)
        for kind, name, body in blocks:
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if kind == "MACRO":
                kind_of = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+(?!;)[A-Z]+)?)", body, re.M)
                library.masters[name] = (float(size.group(1)) if size else 0.0, float(size.group(2)) if size else 0.0,
                                         " ".join(kind_of.group(1).split()) if kind_of else "")
            elif kind == "SITE" and size:
                library.sites[name] = (float(size.group(1)), float(size.group(2)))
            elif kind == "LAYER" and re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                library.widths[name] = float(width.group(1)) if width else 0.0
    return library


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []          # boxes
        self.components = {}    # name -> (master, box or None, orientation)
        self.blockages = []     # placement boxes
        self.cell_area = 0.0    # standard cells, fill left out
        self.near = None        # nearest object to the keep-out: (distance, name)
        self.inside = []        # objects in the keep-out


TURNED = ("W", "E", "FW", "FE")


def placed_box(library, master, x, y, orient):
    width, height = library.masters[master][:2]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return (a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and
            a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE)


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_def(path, library, keepout=None, skip_masters=()):
    """Reads a placed and routed DEF. keepout(die) gives the box to hold every object clear of, or None."""
    layout = Layout(path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    box = None
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2:
            section = None
            words = words[2:]
            statement = statement.split(None, 2)[2] if words else ""
            if not words:
                continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 2:
            section = head
            continue
        if head == "DIEAREA":
            values = [float(v) / scale for v in re.findall(r"-?\d+", statement)]
            layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            box = keepout(layout.die) if keepout else None
        elif head == "ROW":
            read_row(layout, library, words, scale)
        elif head != "-":
            continue
        elif section == "COMPONENTS":
            read_component(layout, library, statement, words, scale, box, skip_masters)
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                values = [float(v) / scale for v in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
                layout.blockages.append(tuple(values))
        elif box is None:
            continue
        elif section == "PINS":
            read_pin(layout, statement, words, scale, box)
        elif section in ("NETS", "SPECIALNETS"):
            for shape in wiring(statement, scale, library, section == "SPECIALNETS"):
                note(layout, box, shape, f"wire of {words[1]}")
    if layout.die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return layout


def read_row(layout, library, words, scale):
    site = words[2]
    if site not in library.sites:
        raise ValueError(f"{layout.path}: row site {site} is in no LEF")
    x, y = float(words[3]) / scale, float(words[4]) / scale
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = (float(words[11]) / scale, float(words[12]) / scale) if len(words) > 12 else (0.0, 0.0)
    width, height = library.sites[site]
    layout.rows.append((x, y, x + max(count_x * step_x, width), y + max(count_y * step_y, height)))


def read_component(layout, library, statement, words, scale, box, skip_masters):
    name, master = words[1], words[2]
    if master not in library.masters:
        raise ValueError(f"{layout.path}: master {master} of {name} is in no LEF")
    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not place:
        layout.components[name] = (master, None, None)
        return
    placed = placed_box(library, master, float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3))
    layout.components[name] = (master, placed, place.group(3))
    kind = library.masters[master][2]
    if kind.startswith("CORE") and kind != "CORE SPACER":
        layout.cell_area += area(placed)
    if box is not None and master not in skip_masters:
        note(layout, box, placed, name)


def read_pin(layout, statement, words, scale, box):
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            continue
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
                "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}[place.group(3)]
        boxes = re.findall(r"\+\s*LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           port)
        for values in boxes:
            x0, y0, x1, y1 = (float(v) / scale for v in values)
            points = [(x + turn[0] * px + turn[1] * py, y + turn[2] * px + turn[3] * py) for px, py in ((x0, y0), (x1, y1))]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            shape = (min(xs), min(ys), max(xs), max(ys))
            note(layout, box, shape, f"pin {words[1]}")


def note(layout, box, shape, name):
    if overlap(shape, box):
        layout.inside.append(name)
        layout.near = (0.0, name)
        return
    gap = distance(shape, box)
    if layout.near is None or gap < layout.near[0]:
        layout.near = (gap, name)


def wiring(statement, scale, library, special):
    """Boxes of a net's routed metal and vias, each wire widened by half its width."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        half = library.widths.get(layer, 0.0) / 2
        index = 1
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            half = float(tokens[index]) / scale / 2
            index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                if last is not None:
                    yield (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (float(v) / scale for v in tokens[index + 2:end])
                yield (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (last[0] if values[0] == "*" else float(values[0]) / scale,
                        last[1] if values[1] == "*" else float(values[1]) / scale)
                index = end + 1
            elif token in ("MASK", "STYLE", "SHAPE"):
                index += 2
            elif token == "+":
                index += 1
            elif token == "DO":
                index += 7
            elif last is not None:
                # A via at the last point
                yield (last[0] - half, last[1] - half, last[0] + half, last[1] + half)
                index += 1
            else:
                index += 1


# FIGURES

def utilization(layout):
    """Standard-cell area over the rows. The rows stop at macros, their halos and the keep-out."""
    rows = sum(area(row) for row in layout.rows)
    if rows <= 0:
        raise ValueError(f"{layout.path}: the layout has no rows")
    return layout.cell_area / rows


def hard_boxes(layout, library):
    boxes = [(name, placed) for name, (master, placed, _) in layout.components.items()
             if placed is not None and library.masters[master][2].startswith("BLOCK")]
    boxes += [(f"blockage {index}", box) for index, box in enumerate(layout.blockages)]
    return boxes


def channels(layout, library):
    """Gaps between facing macros, partitions or blockages that hold no row, so only wires pass them."""
    boxes = hard_boxes(layout, library)
    found = []
    for index, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[index + 1:]:
            for axis in (0, 1):
                across = 1 - axis
                if min(a[across + 2], b[across + 2]) - max(a[across], b[across]) <= TOLERANCE:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap <= TOLERANCE:
                    continue
                span = (max(a[across], b[across]), min(a[across + 2], b[across + 2]))
                if axis == 0:
                    space = (low[2], span[0], high[0], span[1])
                else:
                    space = (span[0], low[3], span[1], high[1])
                if any(overlap(space, other) for _, other in boxes if other is not a and other is not b):
                    continue
                if any(overlap(space, row) for row in layout.rows):
                    continue
                found.append((gap, name_a, name_b))
    return sorted(found, reverse=True)


def keepout_box(die, size, offset):
    x = (die[0] + die[2]) / 2 + offset[0]
    y = (die[1] + die[3]) / 2 + offset[1]
    return (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
