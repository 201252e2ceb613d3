#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = ".. figures: begin"
END = ".. figures: end"

# Interfaces, in the order of the tables
INTERFACES = [
    (r"probe(\d)_", "probe {0}"),
    (r"readout_", "readout"),
    (r"apb_", "APB"),
    (r"(clk_src|pclk)$", "clocks"),
    (r"(rst_n|presetn)$", "resets"),
    (r"cross_trigger_", "cross-trigger"),
    (r"(scan_|test_mode)", "test"),
]
SIDES = ("west", "north", "east", "south")
VIEWS = [
    (r"\.gds$", "layout, partitions, SRAMs and cells merged"),
    (r"\.lef$", "abstract"),
    (r"^tolosar_trf_\w+\.lib$", "timing view of the block"),
    (r"^trf_port_\w+\.lib$", "timing view of the partition, for the top's netlist"),
    (r"^tolosar_trf\.v$", "netlist of the top"),
    (r"^trf_port\.v$", "netlist of the partition"),
    (r"^tolosar_trf_\w+\.spef$", "parasitics of the top"),
    (r"^trf_port_\w+\.spef$", "parasitics of each partition"),
    (r"\.sdc$", "constraints"),
]


class FiguresError(Exception):
    pass


def um(value):
    return f"{value:.2f}"


# LAYOUT

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = [int(value) / scale for value in corners]
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        special = "+ SPECIAL" in entry
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            origin = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not origin:
                continue
            x, y = (int(value) for value in origin.groups()[:2])
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.append((layer, (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
        pins[name] = {"net": net, "special": special, "shapes": shapes}
    blockages = collections.defaultdict(set)
    if "\nBLOCKAGES " in text:
        section = text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")]
        pattern = r"- (LAYER \S+|PLACEMENT)[^(]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for kind, *box in re.findall(pattern, section):
            rect = tuple(int(value) / scale for value in box)
            blockages[rect].add("cells" if kind == "PLACEMENT" else kind.split()[1])
    return die, pins, blockages


def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def interface_of(name):
    for pattern, label in INTERFACES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other"


def interface_rank(label):
    for rank, (_, pattern) in enumerate(INTERFACES):
        if re.fullmatch(re.escape(pattern).replace(re.escape("{0}"), r"\d+"), label):
            return rank
    return len(INTERFACES)


def compress(names):
    buses = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    words = []
    for base, bits in sorted(buses.items()):
        if not bits:
            words.append(f"``{base}``")
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            words.append(f"``{base}[{max(bits)}:{min(bits)}]``")
        else:
            words.append(f"``{base}`` ({len(bits)} bits)")
    return ", ".join(words)


def pin_rows(die, pins):
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["special"] or not pin["shapes"]:
            continue
        shape = pin["shapes"][0]
        side = side_of(shape, die)
        along = (shape[2] + shape[4]) / 2 if side in ("west", "east") else (shape[1] + shape[3]) / 2
        size = f"{um(shape[3] - shape[1])} x {um(shape[4] - shape[2])}"
        groups[side, shape[0], interface_of(name)].append((name, along, size))

    def order(item):
        side, layer, interface = item[0]
        return SIDES.index(side), layer, interface_rank(interface), interface

    rows = []
    for (side, layer, interface), members in sorted(groups.items(), key=order):
        span = [along for _, along, _ in members]
        axis = "y" if side in ("west", "east") else "x"
        sizes = ", ".join(sorted({size for _, _, size in members}))
        rows.append([side, layer, interface, str(len(members)), f"{axis} {um(min(span))} to {um(max(span))}", sizes,
                     compress(name for name, _, _ in members)])
    return rows


def strap_rows(pins, settings):
    rows = []
    for name, pin in sorted(pins.items()):
        if not pin["special"]:
            continue
        shapes = [shape for shape in pin["shapes"] if shape[0] == "TopMetal1"]
        columns = sorted({(round(shape[1], 3), round(shape[3], 3)) for shape in shapes})
        if not columns:
            continue
        widths = collections.Counter(round(x1 - x0, 3) for x0, x1 in columns)
        centres = [(x0 + x1) / 2 for x0, x1 in columns]
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0]
        phases = collections.Counter(round(centre % pitch, 3) for centre in centres)
        phase = phases.most_common(1)[0][0]
        off_grid = [centre for centre in centres if abs(round(centre % pitch, 3) - phase) > 0.005]
        rows.append({"net": name, "width": widths.most_common(1)[0][0], "pitch": pitch, "phase": phase,
                     "count": len(centres) - len(off_grid), "off_grid": off_grid,
                     "low": min(shape[2] for shape in shapes), "high": max(shape[4] for shape in shapes)})
    if not rows:
        raise FiguresError("the layout has no supply straps on TopMetal1")
    for row in rows:
        width, pitch = settings["top_strap_width"], settings["top_strap_pitch"]
        if abs(row["width"] - width) > 0.005 or abs(row["pitch"] - pitch) > 0.005:
            raise FiguresError(f"{row['net']} straps are {row['width']} um wide at {row['pitch']} um, the outline sets "
                               f"{width} at {pitch}")
    if not any(abs(row["phase"] - settings["top_strap_phase"] % settings["top_strap_pitch"]) < 0.005 for row in rows):
        raise FiguresError(f"no strap net has the outline's phase of {settings['top_strap_phase']} um")
    return rows


# SETTINGS AND REPORTS

def outline_settings():
    """The outline's settings, as the partition's floorplan reads them."""
    script = ("source flow/trf_port.cfg.tcl\n"
              "foreach name {top_strap_width top_strap_pitch top_strap_phase keepout_margin keepout_band "
              "partition_blockage keepout_layers} { puts \"$name\t[set $name]\" }\n"
              "puts \"band_origin\t[dict get $band_origin $keepout_band]\"\n")
    result = subprocess.run(["tclsh"], input=script, cwd=REPO, capture_output=True, text=True, check=False)
    if result.returncode:
        raise FiguresError(f"the outline's settings could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        words = value.split()
        settings[name] = float(value) if len(words) == 1 and re.fullmatch(r"-?[0-9.]+", value) else words
    return settings


def insertion_rows(checks_path, layout_path):
    if os.path.getmtime(checks_path) < os.path.getmtime(layout_path):
        raise FiguresError(f"{checks_path} is older than {layout_path}: run the project's checks on this layout")
    with open(checks_path) as handle:
        checks = {row["check"]: row for row in json.load(handle)}
    rows = []
    for clock in ("clk_src", "clk_div2", "clk_div4"):
        figures = []
        for corner in ("slow", "fast"):
            row = checks.get(f"insertion_{clock}_{corner}")
            if row is None:
                raise FiguresError(f"{checks_path} has no insertion_{clock}_{corner}")
            figures.append(row["figure"])
        rows.append([f"``{clock}``", *figures, checks[f"insertion_{clock}_slow"]["limit"]])
    return rows


def read_manifest(handoff, layout):
    """The commit that the hand-off was built at, and its views with their sizes and hashes."""
    path = os.path.join(handoff, "manifest.txt")
    if not os.path.exists(path):
        raise FiguresError(f"{path} is missing: run make handoff")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("commit "):
        raise FiguresError(f"{path} does not begin with the commit")
    built = lines[0].split(None, 1)[1].replace("-dirty", " with uncommitted changes")
    hashes = dict(reversed(line.split(None, 1)) for line in lines[1:] if line.strip())
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in [value for name, value in hashes.items() if "/" in name]:
        raise FiguresError(f"the hand-off in {handoff} was not built from {layout}: run make handoff")
    rows = []
    for name, value in hashes.items():
        if "/" in name:
            continue
        kind = next((label for pattern, label in VIEWS if re.search(pattern, name)), "other")
        size = os.path.getsize(os.path.join(handoff, name)) / 1e6
        rows.append([f"``{name}``", kind, f"{size:.1f}", value[:12]])
    return built, rows


# TEXT

def list_table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines.extend(f"{indent}     - {cell}" for cell in row[1:])
    return lines


def figures(args):
    die, pins, blockages = read_def(args.def_file)
    settings = outline_settings()
    straps = strap_rows(pins, settings)
    built, views = read_manifest(args.handoff, args.def_file)
    lines = [BEGIN, "", "Figures of the current layout", "-----------------------------", "",
             f"These figures come from the layouts and hand-off of commit {built}. ``make handoff-figures`` prints",
             "them, and they are printed again after every layout run.", "",
             f"The outline is {um(die[2] - die[0])} x {um(die[3] - die[1])} um, and every coordinate below counts from "
             "its south-west corner.", "", "Pins", "~~~~", ""]
    lines += list_table(["side", "layer", "interface", "pins", "span (um)", "shape (um)", "ports"], pin_rows(die, pins))

    lines += ["", "Supply straps", "~~~~~~~~~~~~~", ""]
    rows = []
    for strap in straps:
        extra = "; also at x " + ", ".join(um(x) for x in strap["off_grid"]) if strap["off_grid"] else ""
        rows.append([f"``{strap['net']}``", "TopMetal1", um(strap["width"]), um(strap["pitch"]),
                     f"x {um(strap['phase'])} + n x {um(strap['pitch'])}{extra}", str(strap["count"]),
                     f"y {um(strap['low'])} to {um(strap['high'])}"])
    lines += list_table(["net", "layer", "width (um)", "pitch (um)", "centres (um)", "straps", "extent (um)"], rows)

    lines += ["", "Keep-out", "~~~~~~~~", ""]
    if not blockages:
        raise FiguresError(f"{args.def_file} has no blockage for the keep-out")
    rows = []
    for rect, layers in sorted(blockages.items()):
        metals = [layer for layer in layers if layer != "cells"]
        rows.append([f"{um(rect[0])}, {um(rect[1])}", f"{um(rect[2])}, {um(rect[3])}",
                     f"{um(rect[2] - rect[0])} x {um(rect[3] - rect[1])}",
                     ("cells, " if "cells" in layers else "") + ", ".join(sorted(metals, key=layer_order))])
    lines += list_table(["south-west (um)", "north-east (um)", "size (um)", "blocked"], rows)
    origin = [float(value) for value in settings["band_origin"]]
    inner = [float(value) for value in settings["partition_blockage"]]
    lines += ["", f"The keep-out lies in ``{settings['keepout_band'][0]}``, which blocks cells and "
              f"{', '.join(settings['keepout_layers'])} from {um(origin[0] + inner[0])}, {um(origin[1] + inner[1])} "
              f"to {um(origin[0] + inner[2])}, {um(origin[1] + inner[3])} um, {um(settings['keepout_margin'])} um "
              "round it. The other partitions carry the same blockage at the same place in their bands."]

    lines += ["", "Clock insertion", "~~~~~~~~~~~~~~~", "",
              "From the ``clk_src`` pin to the latest register, as the project's checks measure it on this layout.", ""]
    lines += list_table(["clock", "slow", "fast", "limit"], insertion_rows(args.checks, args.def_file))

    lines += ["", "Views", "~~~~~", ""]
    lines += list_table(["file", "view", "MB", "sha256"], views)
    lines += ["", END]
    return "\n".join(lines) + "\n"


def layer_order(name):
    known = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return known.index(name) if name in known else len(known)


def main():
    parser = argparse.ArgumentParser(description="Prints the integration notes' figures from the layout.")
    parser.add_argument("--def", dest="def_file", default="build/tolosar_trf/final.def")
    parser.add_argument("--checks", default="build/checks/checks.json")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--update", metavar="RST", help="replace the figures between the markers in this file")
    args = parser.parse_args()
    try:
        text = figures(args)
    except (FiguresError, OSError, ValueError) as error:
        print(f"HANDOFF FIGURES ERROR: {error}")
        return 1
    if not args.update:
        sys.stdout.write(text)
        return 0
    with open(args.update) as handle:
        document = handle.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        print(f"HANDOFF FIGURES ERROR: {args.update} needs one '{BEGIN}' and one '{END}' line")
        return 1
    head, rest = document.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(args.update, "w") as handle:
        handle.write(head + text.rstrip("\n") + tail)
    print(f"{args.update}: figures updated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
