#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SETTINGS = [
    "design", "macro_masters", "blocks", "tech_lef", "cell_lef", "sram_dir", "scan_twin", "scan_data_pin",
    "aspect_ratio", "channel_width", "band_height", "die_height", "die_width", "band_origin", "keepout",
    "keepout_band", "keepout_margin", "partition_blockage", "keepout_layers", "signal_layers",
    "utilization", "growth", "west_ports", "probe_ports", "trigger_ports", "host_ports", "clock_ports",
    "test_ports", "partition", "scan_groups", "scan_chain_in", "scan_chain_out", "sync_first_stage",
    "probe_strip_width", "probe_buffer", "antenna_cell", "pin_layer_hor", "tracks",
]

TOP_CHIP_LAYER = "TopMetal2"
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
TOLERANCE = 0.01  # um


# TCL LISTS

def tcl_list(text):
    """Split a Tcl list into its words; braces group, backslashes escape."""
    words, i = [], 0
    while i < len(text):
        while i < len(text) and text[i].isspace():
            i += 1
        if i >= len(text):
            break
        if text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            word = []
            while j < len(text) and not text[j].isspace():
                if text[j] == "\\" and j + 1 < len(text):
                    j += 1
                word.append(text[j])
                j += 1
            words.append("".join(word))
            i = j
    return words


def read_settings(folder, level):
    script = (
        f"cd {{{REPO}}}\n"
        f"source {{{os.path.join(folder, level + '.cfg.tcl')}}}\n"
        "foreach name {%s} {\n"
        "  if {[info exists $name]} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}\n"
        "}\n" % " ".join(SETTINGS)
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {level} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def numbers(settings, name):
    return [float(word) for word in tcl_list(settings[name])]


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = ""
        self.pins = {}        # name -> direction
        self.pin_boxes = {}   # name -> list of (layer, x0, y0, x1, y1)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or words[0] == "PROPERTYDEFINITIONS":
                    properties = properties or bool(words)
                    continue
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] in ("MACRO", "SITE") and macro is None:
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                    macro.pin_boxes[pin] = []
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro.pin_boxes[pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "OBS":
                    pin = None
    return macros


# DEF

class Design:
    def __init__(self):
        self.die = None
        self.rows = []            # (x0, y0, x1, y1)
        self.components = {}      # name -> (master, x, y, orient)
        self.pins = {}            # name -> dict(net, direction, use, layers, boxes)
        self.blockages = []       # (kind, layer, x0, y0, x1, y1)
        self.nets = {}            # name -> list of (instance or None, pin)
        self.special_shapes = []  # (layer, x0, y0, x1, y1)


def read_def(path, macros):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            words = words[2:]
            statement = statement.split(None, 2)[2] if len(words) else ""
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 2:
            section = words[0]
            continue
        if words[0] == "DIEAREA":
            values = [float(v) / scale for v in words if re.fullmatch(r"-?\d+", v)]
            design.die = (values[0], values[1], values[2], values[3])
        elif words[0] == "ROW":
            x, y, count = float(words[3]) / scale, float(words[4]) / scale, int(words[7])
            step = float(words[11]) / scale
            height = design_row_height(macros, words[2])
            design.rows.append((x, y, x + count * step, y + height))
        elif section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            location = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if location:
                design.components[words[1]] = (master, float(location.group(1)) / scale,
                                               float(location.group(2)) / scale, location.group(3))
            else:
                design.components[words[1]] = (master, None, None, None)
        elif section == "PINS" and words[0] == "-":
            read_def_pin(design, statement, words, scale)
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design.nets[words[1]] = [(None if inst == "PIN" else inst, pin) for inst, pin in connections]
        elif section == "SPECIALNETS" and words[0] == "-":
            read_special_wires(design, statement, scale)
        elif section == "BLOCKAGES" and words[0] == "-":
            box = [float(v) / scale for v in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
            if words[1] == "LAYER":
                design.blockages.append(("layer", words[2], *box))
            elif words[1] == "PLACEMENT":
                design.blockages.append(("placement", None, *box))
    return design


def design_row_height(macros, site):
    return macros[site].size[1]


def read_def_pin(design, statement, words, scale):
    pin = {"net": words[4], "direction": None, "use": "SIGNAL", "boxes": []}
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    pin["direction"] = direction.group(1) if direction else None
    pin["use"] = use.group(1) if use else "SIGNAL"
    for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
        location = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not location:
            continue
        x, y = float(location.group(1)) / scale, float(location.group(2)) / scale
        orient = location.group(3)
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            corners = [transform_point(float(px) / scale, float(py) / scale, orient)
                       for px, py in ((x0, y0), (x1, y1))]
            pin["boxes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                 x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    design.pins[words[1]] = pin


def read_special_wires(design, statement, scale):
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = part.split()
        if len(tokens) < 2:
            continue
        layer, width = tokens[0], float(tokens[1]) / scale
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", part):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
        if len(points) >= 2:
            (x0, y0), (x1, y1) = points[0], points[1]
            half = width / 2
            design.special_shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                          max(x0, x1) + half, max(y0, y1) + half))
        elif len(points) == 1:
            x, y = points[0]
            design.special_shapes.append((layer, x, y, x, y))


def transform_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def placed_box(macro, x, y, orient):
    width, height = macro.size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_shape(macro, box, x, y, orient):
    """A box of the master moved to its place: DEF locations are the lower left of the placed outline."""
    corners = [transform_point(px, py, orient) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    width, height = macro.size
    outline = [transform_point(px, py, orient) for px, py in ((0, 0), (width, height))]
    shift_x, shift_y = min(c[0] for c in outline), min(c[1] for c in outline)
    return (x + min(c[0] for c in corners) - shift_x, y + min(c[1] for c in corners) - shift_y,
            x + max(c[0] for c in corners) - shift_x, y + max(c[1] for c in corners) - shift_y)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def touches(shape, box):
    """A wire overlaps the box, or a via (a shape without area) lies inside it."""
    if shape[0] == shape[2] and shape[1] == shape[3]:
        return box[0] < shape[0] < box[2] and box[1] < shape[1] < box[3]
    return overlaps(shape, box)


def same_box(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def unescape(name):
    return name.replace("\\", "")


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check_utilization(report, settings, design, macros, stage):
    cell_area = 0.0
    for master, *_ in design.components.values():
        macro = macros.get(master)
        if macro and macro.kind == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += macro.size[0] * macro.size[1]
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in design.rows)
    if row_area == 0:
        report.check("utilization", False, "the design has no rows")
        return
    measured = cell_area / row_area
    target = number(settings, "utilization")
    if stage == "final":
        low, high = target - 0.03, target + 0.03
    else:
        low, high = target / number(settings, "growth") - 0.05, target
    report.check("utilization", low <= measured <= high,
                 f"{100 * measured:.1f} % of the rows (core less macros, halos and keep-out), "
                 f"allowed {100 * low:.1f} to {100 * high:.1f} % at the {stage} stage")


def check_partition_blockage(report, settings, design):
    blockage = numbers(settings, "partition_blockage")
    placement = [b[2:] for b in design.blockages if b[0] == "placement"]
    report.check("keep-out placement blockage", any(same_box(b, blockage) for b in placement),
                 "at " + " ".join(f"{v:.2f}" for v in blockage))
    missing = [layer for layer in tcl_list(settings["keepout_layers"])
               if not any(b[0] == "layer" and b[1] == layer and same_box(b[2:], blockage) for b in design.blockages)]
    report.check("keep-out routing blockage", not missing,
                 "on every layer of the partition" if not missing else "missing on " + " ".join(missing))
    report.check("keep-out free of rows", not any(overlaps(r, blockage) for r in design.rows),
                 f"{sum(overlaps(r, blockage) for r in design.rows)} rows reach into it")
    shapes = [shape for shape in design.special_shapes if touches(shape[1:], blockage)]
    report.check("keep-out free of metal", not shapes, f"{len(shapes)} supply shapes or vias in it")


def check_keepout_cells(report, design, macros, keepout, name):
    inside = []
    for component, (master, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if x is None or macro is None or macro.kind == "BLOCK":
            continue
        if overlaps(placed_box(macro, x, y, orient), keepout):
            inside.append(unescape(component))
    report.check(name, not inside, f"{len(inside)} cells in it" + (f", such as {inside[0]}" if inside else ""))


def pin_side(pin, die):
    sides = set()
    for _, x0, y0, x1, y1 in pin["boxes"]:
        if abs(x0 - die[0]) <= TOLERANCE:
            sides.add("west")
        if abs(x1 - die[2]) <= TOLERANCE:
            sides.add("east")
        if abs(y0 - die[1]) <= TOLERANCE:
            sides.add("south")
        if abs(y1 - die[3]) <= TOLERANCE:
            sides.add("north")
    return sides


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_partition_pins(report, settings, design):
    west = tcl_list(settings["west_ports"])
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        wanted = "west" if matches(name, west) else "east"
        if pin_side(pin, design.die) != {wanted}:
            wrong.append(f"{name} ({'/'.join(sorted(pin_side(pin, design.die))) or 'inside'})")
    report.check("pin sides", not wrong, "probe pins west, all others east" if not wrong
                 else f"{len(wrong)} pins elsewhere, such as {wrong[0]}")


def check_top_pins(report, settings, design, macros):
    strip_x0 = number(settings, "probe_strip_width") + band_width(settings, macros) + number(settings, "channel_width")
    rules = [
        ("trigger_ports", "north", lambda box: box[0] >= strip_x0 - TOLERANCE),
        ("host_ports", "east", lambda box: True),
        ("clock_ports", "east", lambda box: True),
        ("test_ports", "south", lambda box: box[0] >= strip_x0 - TOLERANCE),
    ]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if matches(name, tcl_list(settings["probe_ports"])):
            continue
        for group, side, inside in rules:
            if matches(name, tcl_list(settings[group])):
                if pin_side(pin, design.die) != {side} or not all(inside(b[1:]) for b in pin["boxes"]):
                    wrong.append(f"{name} (wanted {side})")
                break
        else:
            wrong.append(f"{name} (in no group)")
    report.check("pin sides", not wrong, "triggers north, host and clocks east, test south of the strip"
                 if not wrong else f"{len(wrong)} pins elsewhere, such as {wrong[0]}")


# PROBE STRIP

def signal_pins(macro):
    return {pin: direction for pin, direction in macro.pins.items() if direction in ("INPUT", "OUTPUT")}


def check_probe_pins(report, settings, design, macros):
    """Each probe pin on the west edge, level with the partition pin that it serves, through one buffer in the strip."""
    partition = macros[settings["partition"]]
    strip = number(settings, "probe_strip_width")
    layer_pitches = dict(zip(*[iter(tcl_list(settings["tracks"]))] * 2))
    pitch = float(tcl_list(layer_pitches[settings["pin_layer_hor"]])[3])
    drivers = connectivity(design, macros)
    loose, probes, reach = [], 0, 0.0
    for name, pin in design.pins.items():
        if not matches(name, tcl_list(settings["probe_ports"])):
            continue
        probes += 1
        cells = [(i, p) for i, p in design.nets.get(pin["net"], []) if i is not None]
        if len(cells) != 1 or design.components.get(cells[0][0], ("",))[0] != settings["probe_buffer"]:
            loose.append(f"{name} (no buffer of its own)")
            continue
        buffer, terminal = cells[0]
        master, x, y, orient = design.components[buffer]
        macro = macros[master]
        pins = signal_pins(macro)
        if pins.get(terminal) != pin["direction"] or len(pins) != 2:
            loose.append(f"{name} (buffer the wrong way round)")
            continue
        other = [p for p in pins if p != terminal][0]
        served = drivers["net_of"].get((buffer, other))
        targets, strays = [], []
        for instance, term in design.nets.get(served, []):
            component = design.components.get(instance, ("",))[0]
            if instance == buffer:
                continue
            if component == partition.name:
                _, px, py, porient = design.components[instance]
                targets += [placed_shape(partition, b[1:], px, py, porient) for b in partition.pin_boxes.get(term, [])]
            elif component != settings["antenna_cell"]:
                strays.append(instance or term)
        if len(targets) != 1 or strays:
            loose.append(f"{name} (buffer serves {len(targets)} partition pins and {len(strays)} others)")
            continue
        box = placed_box(macro, x, y, orient)
        target_y = (targets[0][1] + targets[0][3]) / 2
        level = all(abs((b[2] + b[4]) / 2 - target_y) <= pitch + TOLERANCE for b in pin["boxes"])
        if pin_side(pin, design.die) != {"west"} or not level:
            loose.append(f"{name} (not on the west edge level with its partition pin)")
        elif box[0] < design.die[0] - TOLERANCE or box[2] > strip + TOLERANCE:
            loose.append(f"{name} (buffer outside the probe strip)")
        reach = max(reach, abs((box[1] + box[3]) / 2 - target_y))
    report.check("probe pins", probes > 0 and not loose,
                 f"{probes} probe pins on the west edge, each through a buffer in the strip to the partition pin "
                 f"level with it, buffers within {reach:.2f} um of that level" if not loose
                 else f"{len(loose)} of {probes} wrong, such as {loose[0]}")


def check_probe_strip(report, settings, design, macros):
    strip = number(settings, "probe_strip_width")
    allowed = (settings["probe_buffer"], settings["antenna_cell"], "sg13g2_fill_")
    counts, others = defaultdict(int), []
    for name, (master, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if x is None or macro is None or placed_box(macro, x, y, orient)[0] >= strip - TOLERANCE:
            continue
        if master.startswith(allowed):
            counts[master] += 1
        else:
            others.append(unescape(name))
    report.check("probe strip", not others,
                 f"{strip:.2f} um wide, holding " + ", ".join(f"{n} {m}" for m, n in sorted(counts.items()))
                 + (f"; {len(others)} other cells, such as {others[0]}" if others else ""))


def pin_edge(macro):
    """The edge of the master that holds its signal pins, in the master's own frame."""
    counts = defaultdict(int)
    width, height = macro.size
    for pin, boxes in macro.pin_boxes.items():
        if macro.pins.get(pin) == "INOUT":
            continue
        for _, x0, y0, x1, y1 in boxes:
            distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


EDGE_POINT = {"south": (0.5, 0.0), "north": (0.5, 1.0), "west": (0.0, 0.5), "east": (1.0, 0.5)}


def check_macro_orientation(report, settings, design, macros):
    wrong, count = [], 0
    for name, (master, x, y, orient) in design.components.items():
        if master not in tcl_list(settings["macro_masters"]):
            continue
        count += 1
        macro = macros[master]
        fx, fy = EDGE_POINT[pin_edge(macro)]
        box = placed_shape(macro, (fx * macro.size[0], fy * macro.size[1]) * 2, x, y, orient)
        outline = placed_box(macro, x, y, orient)
        # The pins face the logic: the side of the outline that holds them is not the one nearest the die edge
        sides = {"west": outline[0] - design.die[0], "east": design.die[2] - outline[2],
                 "south": outline[1] - design.die[1], "north": design.die[3] - outline[3]}
        nearest = min(sides, key=sides.get)
        pin_side_now = min({"west": abs(box[0] - outline[0]), "east": abs(box[0] - outline[2]),
                            "south": abs(box[1] - outline[1]), "north": abs(box[1] - outline[3])}.items(),
                           key=lambda item: item[1])[0]
        if pin_side_now == nearest:
            wrong.append(f"{unescape(name)} ({orient}, pins {pin_side_now})")
    report.check("macro orientation", count > 0 and not wrong,
                 f"{count} SRAMs with pins away from the nearest die edge" if not wrong
                 else f"{len(wrong)} SRAMs face the edge, such as {wrong[0]}")


def check_layers(report, settings, design, level_is_partition):
    top_signal = tcl_list(settings["signal_layers"].replace("-", " "))[-1]
    wanted = "Metal5" if level_is_partition else "TopMetal1"
    report.check("signal layers", top_signal == wanted, f"signals route up to {top_signal}, wanted {wanted}")
    chip_metal = [s for s in design.special_shapes if s[0] == TOP_CHIP_LAYER]
    chip_pins = [n for n, p in design.pins.items() if any(b[0] == TOP_CHIP_LAYER for b in p["boxes"])]
    report.check("chip layer left free", not chip_metal and not chip_pins,
                 f"{len(chip_metal)} supply shapes and {len(chip_pins)} pins on {TOP_CHIP_LAYER}")
    if level_is_partition:
        supply = [p for p in design.pins.values() if p["use"] in ("POWER", "GROUND")]
        layers = {b[0] for p in supply for b in p["boxes"]}
        report.check("supply pins", bool(supply) and layers == {"TopMetal1"},
                     f"{len(supply)} supply pins on {' '.join(sorted(layers)) or 'no layer'}")
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
        high = [n for n, p in design.pins.items() if p["use"] == "SIGNAL" and any(b[0] not in order for b in p["boxes"])]
        report.check("signal pins", not high, f"{len(high)} signal pins above Metal5")


def band_width(settings, macros):
    return macros[settings["partition"]].size[0]


def check_outline(report, settings, design, macros, level_is_partition):
    die_w, die_h = design.die[2] - design.die[0], design.die[3] - design.die[1]
    band_h = number(settings, "band_height")
    if level_is_partition:
        report.check("band height", abs(die_h - band_h) <= TOLERANCE,
                     f"{die_h:.2f} um, the outline's band is {band_h:.2f} um")
        return
    ratio = die_w / die_h
    report.check("outline", abs(ratio - number(settings, "aspect_ratio")) < 1e-3
                 and abs(die_h - number(settings, "die_height")) <= TOLERANCE,
                 f"{die_w:.2f} x {die_h:.2f} um, {ratio:.4f} to 1")
    origins = dict(zip(*[iter(tcl_list(settings["band_origin"]))] * 2))
    bands = []
    for name, (master, x, y, orient) in design.components.items():
        if master == settings["partition"]:
            bands.append((y, unescape(name), x, orient))
    misplaced = [n for y, n, x, o in bands if n not in origins or o != "N" or
                 not same_box((x, y), [float(v) for v in tcl_list(origins[n])])]
    report.check("bands", len(bands) == len(origins) and not misplaced,
                 f"{len(bands)} partitions at the outline's places" if not misplaced
                 else f"misplaced: {' '.join(misplaced)}")
    bands.sort()
    height = macros[settings["partition"]].size[1]
    gaps = [bands[i + 1][0] - bands[i][0] - height for i in range(len(bands) - 1)]
    channel = number(settings, "channel_width")
    report.check("channels", bool(gaps) and all(abs(g - channel) <= TOLERANCE and g <= 40.0 for g in gaps),
                 "channels of " + " ".join(f"{g:.2f}" for g in gaps) + " um, at most 40 um")


def check_top_keepout(report, settings, design, macros):
    keepout = numbers(settings, "keepout")
    check_keepout_cells(report, design, macros, keepout, "keep-out free of cells")
    missing = [layer for layer in tcl_list(settings["keepout_layers"])
               if not any(b[0] == "layer" and b[1] == layer and same_box(b[2:], keepout) for b in design.blockages)]
    report.check("keep-out routing blockage", not missing,
                 "on every layer" if not missing else "missing on " + " ".join(missing))
    # The partition's blockage, moved by its band, covers the keep-out with its margin
    origin = [float(v) for v in tcl_list(dict(zip(*[iter(tcl_list(settings["band_origin"]))] * 2))[settings["keepout_band"]])]
    blockage = numbers(settings, "partition_blockage")
    margin = number(settings, "keepout_margin")
    moved = (blockage[0] + origin[0], blockage[1] + origin[1], blockage[2] + origin[0], blockage[3] + origin[1])
    grown = (keepout[0] - margin, keepout[1] - margin, keepout[2] + margin, keepout[3] + margin)
    report.check("partition blockage over the keep-out", same_box(moved, grown),
                 f"{settings['keepout_band']} blocks " + " ".join(f"{v:.2f}" for v in moved))


# SCAN CHAINS

def clock_root(design, macros, instance, pin, drivers, depth=0):
    """The port that clocks an instance pin, through buffers, inverters and clock gates."""
    net = drivers["net_of"].get((instance, pin))
    if net is None or depth > 64:
        return None
    driver = drivers["driver"].get(net)
    if driver is None:
        return None
    source, terminal = driver
    if source is None:
        return terminal
    master = macros[design.components[source][0]]
    for follow in ("CLK", "A"):
        if follow in master.pins:
            return clock_root(design, macros, source, follow, drivers, depth + 1)
    return None


def connectivity(design, macros):
    net_of, driver = {}, {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance is None:
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (None, pin)
            else:
                master = macros.get(design.components.get(instance, ("",))[0])
                if master and master.pins.get(pin) == "OUTPUT":
                    driver[net] = (instance, pin)
    return {"net_of": net_of, "driver": driver}


def scan_loads(design, macros, drivers, net, data_pin, port_out):
    """Scan data pins and the scan output behind a net, through the buffers and inverters of repair."""
    flops, ends, nets = [], False, [net]
    while nets:
        for instance, pin in design.nets.get(nets.pop(), []):
            if instance is None:
                ends = ends or pin == port_out
            elif pin == data_pin:
                flops.append(instance)
            elif pin == "A" and design.components[instance][0].startswith(BUFFERS):
                output = "Y" if design.components[instance][0].startswith("sg13g2_inv_") else "X"
                nets.append(drivers["net_of"].get((instance, output)))
    return flops, ends


def check_scan(report, settings, design, macros):
    drivers = connectivity(design, macros)
    data_pin = settings["scan_data_pin"]
    scan_masters = set(tcl_list(settings["scan_twin"])[1::2])
    scan_flops = {name for name, (master, *_) in design.components.items() if master in scan_masters}

    groups = tcl_list(settings["scan_groups"])
    seen = set()
    chains_found, problems = 0, []
    for group, clocks, chains in zip(groups[0::3], groups[1::3], groups[2::3]):
        for chain in tcl_list(chains):
            port_in = settings["scan_chain_in"].replace("%d", chain)
            port_out = settings["scan_chain_out"].replace("%d", chain)
            if port_in not in design.pins or port_out not in design.pins:
                problems.append(f"chain {chain} has no scan ports")
                continue
            net = design.pins[port_in]["net"]
            members = []
            complete = False
            while net is not None:
                following, ends = scan_loads(design, macros, drivers, net, data_pin, port_out)
                if ends and not following:
                    complete = True
                    break
                if len(following) != 1 or following[0] in members:
                    break
                members.append(following[0])
                net = drivers["net_of"].get((following[0], "Q"))
            if not complete or not members:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                continue
            chains_found += 1
            roots = {clock_root(design, macros, m, "CLK", drivers) for m in members}
            if not roots <= set(tcl_list(clocks)):
                problems.append(f"chain {chain} ({group}) holds flops on {' '.join(sorted(str(r) for r in roots))}")
            if fnmatch.fnmatchcase(unescape(members[-1]), settings["sync_first_stage"]):
                problems.append(f"chain {chain} ends on the synchronizer stage {unescape(members[-1])}")
            if seen & set(members):
                problems.append(f"chain {chain} shares flops with another chain")
            seen |= set(members)
            print(f"      chain {chain} ({group}): {len(members)} flops")
    expected = sum(len(tcl_list(c)) for c in groups[2::3])
    report.check("scan chains", expected > 0 and chains_found == expected and not problems,
                 f"{chains_found} of {expected} chains traced" + (f"; {problems[0]}" if problems else ""))
    left = scan_flops - seen
    report.check("scan coverage", not left, f"{len(seen)} of {len(scan_flops)} scan flops on a chain"
                 + (f", {unescape(sorted(left)[0])} on none" if left else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level to the floorplan and scan targets of its flow settings. "
                    "Exits 1 on a failed check and 2 where the check cannot run.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, args.level)
        lefs = [settings["tech_lef"], settings["cell_lef"]]
        lefs += [os.path.join(settings["sram_dir"], "lef", m + ".lef") for m in tcl_list(settings["macro_masters"])]
        lefs += [os.path.join(REPO, "build", b, b + ".lef") for b in tcl_list(settings.get("blocks", ""))]
        macros = read_lef(lefs)
        design = read_def(args.def_file, macros)
    except (OSError, RuntimeError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 2

    partition_level = not tcl_list(settings.get("blocks", ""))
    report = Report()
    check_outline(report, settings, design, macros, partition_level)
    if partition_level:
        check_utilization(report, settings, design, macros, args.stage)
        check_partition_blockage(report, settings, design)
        check_keepout_cells(report, design, macros, numbers(settings, "partition_blockage"), "keep-out free of cells")
        check_partition_pins(report, settings, design)
    else:
        check_top_keepout(report, settings, design, macros)
        check_top_pins(report, settings, design, macros)
        check_probe_pins(report, settings, design, macros)
        check_probe_strip(report, settings, design, macros)
    check_macro_orientation(report, settings, design, macros)
    check_scan(report, settings, design, macros)
    check_layers(report, settings, design, partition_level)
    print(f"{args.level}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
