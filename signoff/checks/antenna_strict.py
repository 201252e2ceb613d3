#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
DECKS = os.path.join("$PDK_ROOT", "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
CELL_LEF = os.path.join("$FLOW_HOME", "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join("$PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")

# RULES
# The sign-off command's closing notes (ihp-sg13g2) let a metal ratio up to 220 stand against the
# kit's 200. Every other rule of the deck has no such allowance, so any item of those fails.
ALLOWED_RATIO = 220.0
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_RATIOS = ("m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
                "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio")
RATIO_OF = {**{f"Ant.b_{layer}": tag for layer, tag in METAL_RATIO.items()},
            **{f"Ant.e_{layer}": tag for layer, tag in METAL_RATIO.items()},
            **{f"Ant.d_{layer}": tag for layer, tag in VIA_RATIO.items()},
            **{f"Ant.f_{layer}": tag for layer, tag in VIA_RATIO.items()}}
CATEGORIES = ["Ant.a", "Ant.c", *RATIO_OF, "Ant.g", "Ant.h", "Ant.i"]
POWER_NETS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


# STRICT DECK
# Three edits of the kit's deck: no net counts as protected by its diode flag, and each layer's
# ratio counts unless a diode or driver is joined at that layer or below. The deck is written under
# build/ and reads its rule values from the kit's folder.

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise CannotRun(f"{kit_deck} holds '{old}' {text.count(old)} times, where the edit expects once")
        text = text.replace(old, new)
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{kit_deck} sets script_dir {count} times, where the edit expects once")
    return text


# KLAYOUT RUN

def run_klayout(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"klayout cannot start: {error}") from None
        try:
            code = process.wait(timeout=timeout)
        except BaseException:
            # KLayout runs in a session of its own, which an interrupt does not reach
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise
    elapsed = time.monotonic() - started
    with open(log) as handle:
        lines = handle.read().strip().splitlines()
    # KLayout ends with 0 even when it cannot write the report, so its log is read as well
    errors = [line for line in lines if line.startswith("ERROR")]
    if code != 0 or errors:
        tail = " | ".join(errors[:1] or lines[-3:])
        raise CannotRun(f"klayout exit {code} after {elapsed:.0f} s ({log}): {tail}")
    return elapsed


# REPORT

Item = collections.namedtuple("Item", "category cell shape center values")


def read_report(path, top):
    """Items of a lyrdb report. Every category of the deck must be there, or the run did not end."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"report unread: {error}") from None
    if root.tag != "report-database" or root.findtext("top-cell") != top:
        raise CannotRun(f"{path} is no report of the cell {top}")
    declared = {entry.findtext("name") for entry in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in declared]
    if missing:
        raise CannotRun(f"{path} has no category {', '.join(missing)}")
    items_node = root.find("items")
    if items_node is None:
        raise CannotRun(f"{path} has no item list")

    items = []
    for number, node in enumerate(items_node.findall("item"), 1):
        category = (node.findtext("category") or "").strip("'")
        cell = node.findtext("cell") or ""
        shape, values = None, {}
        try:
            for value in node.iter("value"):
                text = (value.text or "").strip()
                tagged = re.fullmatch(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
                if tagged:
                    values[tagged.group(1)] = float(tagged.group(2))
                elif shape is None and re.match(r"(polygon|box|edge-pair|edge|path|text):", text):
                    shape = text
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape or "")]
        except ValueError as error:
            raise CannotRun(f"{path} item {number} unparsed: {error}") from None
        if category not in CATEGORIES or not cell or len(numbers) < 2:
            raise CannotRun(f"{path} item {number} unparsed: category {category!r}, cell {cell!r}, shape {shape!r}")
        if category in RATIO_OF and RATIO_OF[category] not in values:
            raise CannotRun(f"{path} item {number} ({category}) carries no {RATIO_OF[category]}")
        xs, ys = numbers[0::2], numbers[1::2]
        center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        items.append(Item(category, cell, shape, center, values))
    counted = sum(1 for _ in root.iter("item"))
    if counted != len(items):
        raise CannotRun(f"{path} holds {counted} items, of which {len(items)} are in its item list")
    return items


def ratio(item):
    tag = RATIO_OF.get(item.category)
    return item.values[tag] if tag else None


def fails(item, allowed):
    if item.category.startswith("Ant.b_"):
        return ratio(item) > allowed
    return True


# NETS
# Every gate of one net carries the same ratios. Items are grouped by cell and ratios, and each
# group's gates name their cells' instances in the DEF, whose common input net is the net.

def group_nets(items):
    nets = collections.OrderedDict()
    for item in items:
        if item.values:
            key = (item.cell, tuple(round(item.values.get(tag, 0.0), 6) for tag in LAYER_RATIOS))
        else:
            key = (item.cell, item.category, item.shape)
        nets.setdefault(key, []).append(item)
    return list(nets.values())


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            inputs = {pin for pin, direction in
                      re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.M | re.S) if direction == "INPUT"}
            masters[name] = ((float(size.group(1)), float(size.group(2))) if size else None, inputs)
    return masters


def die_area(path):
    with open(path) as handle:
        head = ""
        for line in handle:
            head += line
            if line.lstrip().startswith(("DIEAREA", "COMPONENTS")):
                break
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    return tuple(float(value) / float(units.group(1)) for value in die.groups())


class Placement:
    """Cells, their boxes and the nets on their pins, from a DEF."""

    GRID = 20.0

    def __init__(self, path, masters):
        with open(path) as handle:
            text = handle.read()
        scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
        self.die = die_area(path)
        self.cells = {}                       # name -> (master, box, orientation)
        self.pins = collections.defaultdict(dict)   # instance -> pin -> net
        self.ports = {}                       # net -> port
        self.grid = collections.defaultdict(list)

        components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
        for statement in (components.group(0) if components else "").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              statement, re.S)
            if not found or found.group(2) not in masters or masters[found.group(2)][0] is None:
                continue
            name, master, orientation = found.group(1), found.group(2), found.group(5)
            width, height = masters[master][0]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = float(found.group(3)) / scale, float(found.group(4)) / scale
            box = (x, y, x + width, y + height)
            self.cells[name] = (master, box, orientation)
            for i in range(int(box[0] // self.GRID), int(box[2] // self.GRID) + 1):
                for j in range(int(box[1] // self.GRID), int(box[3] // self.GRID) + 1):
                    self.grid[(i, j)].append(name)

        nets = re.search(r"^NETS\b.*?^END NETS", text, re.M | re.S)
        for statement in (nets.group(0) if nets else "").split(";"):
            head = statement.split("+", 1)[0]
            found = re.match(r"\s*(?:NETS\s+\d+\s*)?-\s+(\S+)", head)
            if not found:
                continue
            net = found.group(1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    self.ports[net] = pin
                else:
                    self.pins[instance][pin] = net

    def cell_at(self, x, y):
        for name in self.grid.get((int(x // self.GRID), int(y // self.GRID)), []):
            box = self.cells[name][1]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
        return None


def local_point(x, y, box, orientation, origin):
    """A point of the parent's frame in the frame of a block placed at box with orientation."""
    dx, dy = x - box[0], y - box[1]
    width, height = box[2] - box[0], box[3] - box[1]
    lx, ly = {"N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy),
              "W": (dy, width - dx), "E": (height - dy, dx), "FW": (height - dy, width - dx),
              "FE": (dy, dx)}[orientation]
    return lx + origin[0], ly + origin[1]


class NetFinder:
    def __init__(self, placements, masters):
        self.placements = placements        # cell name -> Placement
        self.masters = masters

    def gate(self, cell, x, y, prefix=""):
        """The instance that holds a gate, and the nets on its inputs: (instance, {net: pin}, placement)."""
        placement = self.placements.get(cell)
        if placement is None:
            return None
        name = placement.cell_at(x, y)
        if name is None:
            return None
        master, box, orientation = placement.cells[name]
        if master in self.placements:
            origin = self.placements[master].die[:2]
            inner = self.gate(master, *local_point(x, y, box, orientation, origin), prefix=f"{prefix}{name}/")
            if inner is None:
                return None
            instance, nets, block = inner
            # A block's port net goes on as the parent's net on that pin
            outer = {}
            for net, pin in nets.items():
                port = block.ports.get(net)
                if port and port in placement.pins.get(name, {}):
                    outer[f"{placement.pins[name][port]} ({prefix}{name}/{port})"] = pin
                else:
                    outer[f"{prefix}{name}/{net}"] = pin
            return instance, outer, placement
        inputs = self.masters.get(master, (None, set()))[1]
        nets = {net: pin for pin, net in placement.pins.get(name, {}).items() if pin in inputs and net not in POWER_NETS}
        return f"{prefix}{name} ({master})", nets, placement

    def name(self, group):
        common = None
        instances = []
        for item in group:
            found = self.gate(item.cell, *item.center)
            if found is None:
                return None, instances
            instance, nets, _ = found
            instances.append(instance)
            common = set(nets) if common is None else common & set(nets)
        names = sorted(common or [])
        return (names[0] if len(names) == 1 else None), sorted(set(instances))


# PRINT

def summary(items, allowed, finder):
    lines = []
    by_rule = collections.Counter(item.category for item in items)
    failing = collections.Counter(item.category for item in items if fails(item, allowed))
    groups = group_nets(items)
    lines.append(f"{len(items)} items on {len(groups)} nets, {sum(failing.values())} items over what may stand")
    if not items:
        return lines
    lines.append("")
    lines.append(f"{'rule':<18} {'items':>6} {'failing':>8}")
    for rule in CATEGORIES:
        if by_rule[rule]:
            lines.append(f"{rule:<18} {by_rule[rule]:>6} {failing[rule]:>8}")

    lines.append("")
    for group in sorted(groups, key=lambda group: -max(ratio(item) or 0.0 for item in group)):
        worst = max(group, key=lambda item: ratio(item) or 0.0)
        verdict = "FAIL" if any(fails(item, allowed) for item in group) else "stands"
        rules = sorted({item.category for item in group}, key=CATEGORIES.index)
        net, instances = finder.name(group) if finder else (None, [])
        figure = f"ratio {ratio(worst):.1f}" if ratio(worst) is not None else "no ratio"
        lines.append(f"{verdict:<6} {figure} in {worst.cell}, net {net or 'not found'}, rules {' '.join(rules)}")
        places = sorted({(item.center[0], item.center[1]) for item in group})
        lines.append("       gates at " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:8])
                     + (f" and {len(places) - 8} more" if len(places) > 8 else ""))
        if instances:
            lines.append("       in " + ", ".join(instances[:6]) + (f" and {len(instances) - 6} more" if len(instances) > 6 else ""))
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Runs the stricter copy of the kit's antenna deck on a GDS, and fails on a metal ratio over "
                    "what may stand, on any other antenna item, or if the run or its report fails.")
    parser.add_argument("--gds", default="build/tolosar_trf/final.gds")
    parser.add_argument("--top", default="tolosar_trf")
    parser.add_argument("--out", default="build/checks/antenna")
    parser.add_argument("--kit-deck", default=os.path.join(DECKS, "antenna.drc"))
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="CELL=DEF, to name the nets of that cell's items")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's, the SRAMs' and the partition's")
    parser.add_argument("--allow", type=float, default=ALLOWED_RATIO, help="highest metal ratio that may stand")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds for the klayout run")
    parser.add_argument("--report", help="judge this lyrdb instead of running the deck")
    args = parser.parse_args()

    out = os.path.join(REPO, args.out)
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()
    try:
        if args.report:
            report = args.report
        else:
            gds = os.path.join(REPO, args.gds)
            if not os.path.isfile(gds):
                raise CannotRun(f"no GDS {args.gds}")
            deck = os.path.join(out, "antenna_strict.drc")
            with open(deck, "w") as handle:
                handle.write(strict_deck(os.path.expandvars(args.kit_deck)))
            report = os.path.join(out, "antenna_strict.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            log = os.path.join(out, "antenna_strict.log")
            print(f"antenna_strict: klayout on {args.gds} ({args.top}), {args.threads} threads, log {log}", flush=True)
            run_klayout(deck, gds, args.top, report, log, args.threads, args.timeout)
        items = read_report(report, args.top)
    except subprocess.TimeoutExpired:
        print(f"antenna_strict: ERROR: klayout timed out after {args.timeout} s")
        return 1
    except CannotRun as error:
        print(f"antenna_strict: ERROR: {error}")
        return 1

    finder = None
    if items and args.defs:
        try:
            lefs = args.lef or ([os.path.expandvars(CELL_LEF)] + sorted(glob.glob(os.path.expandvars(SRAM_LEF)))
                                + [os.path.join(REPO, "build", "trf_port", "trf_port.lef")])
            masters = read_lef([path for path in lefs if os.path.exists(path)])
            defs = dict(entry.partition("=")[::2] for entry in args.defs)
            # A block's outline is its own DEF's die, which its LEF need not match exactly
            for cell, path in defs.items():
                x0, y0, x1, y1 = die_area(os.path.join(REPO, path))
                masters[cell] = ((x1 - x0, y1 - y0), masters.get(cell, (None, set()))[1])
            placements = {cell: Placement(os.path.join(REPO, path), masters) for cell, path in defs.items()}
            finder = NetFinder(placements, masters)
        except (OSError, ValueError) as error:
            print(f"antenna_strict: nets not named, the DEF or LEF is unread: {error}")

    lines = summary(items, args.allow, finder)
    failed = any(fails(item, args.allow) for item in items)
    lines.append("")
    lines.append(f"antenna_strict: {'FAIL' if failed else 'PASS'}: {len(items)} items, metal ratios up to "
                 f"{args.allow:g} may stand, report {os.path.relpath(report, REPO)}, {time.monotonic() - started:.0f} s")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(out, "antenna_strict.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(143))
    sys.exit(main())
