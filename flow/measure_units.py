#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_cells import assign_units, unit_of  # noqa: E402

UNITS = [
    ("word queue", "u_trace_buffer.u_word_queue.*"),
    ("trace-buffer SRAMs", "u_trace_buffer.u_buffer_*"),
    ("drain", "u_trace_buffer.*"),
    ("channel-table SRAMs", "u_compressor.u_table_*"),
    ("compressor", "u_compressor.*"),
    ("ingress", "u_ingress.*"),
    ("comparators", "u_comparators.*"),
    ("configuration", "u_config.*"),
    ("ranker", "u_ranker.*"),
    ("packer", "u_packer.*"),
]
OWN = "partition's own"
WEST = "west pins"
EAST = "east pins"
ROWS = ["ingress", "comparators", "configuration", "ranker", "compressor", "channel-table SRAMs", "packer",
        "word queue", "trace-buffer SRAMs", "drain", OWN]
PAIRS = [(WEST, "ingress"), ("configuration", "comparators"), ("comparators", "ranker"),
         ("compressor", "channel-table SRAMs"), ("packer", "word queue"), ("word queue", "trace-buffer SRAMs"),
         ("trace-buffer SRAMs", "drain"), ("drain", EAST)]
SEVERAL = "several"
CLOCK_PORTS = ("clk_src", "clk_div2")
CLASSES = ["clock tree", "register clock pins", "other internal", "net switching", "SRAMs", "leakage"]
PAIR_FLOOR_UM = 1000.0
MATCH_DRIVER = "u_comparators."
FREEZE_PORT = "freeze"
FREEZE_IN = "freeze_in$"
FREEZE_CONTROL = "u_trace_buffer.freeze_control$"
TOLERANCE = 0.001


class MeasureError(Exception):
    pass


# TABLES

def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def flag(text):
    if text not in ("0", "1"):
        raise ValueError(text)
    return text == "1"


def read_table(path, columns):
    """Return the rows of a TSV that ends with '# END <rows>', converted by the column types."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    names = [name for name, kind in columns]
    if not lines or lines[0].split("\t") != names:
        raise MeasureError(f"{path}: the header is not {' '.join(names)}")
    end = re.fullmatch(r"# END (\d+)", lines[-1]) if len(lines) > 1 else None
    if not end:
        raise MeasureError(f"{path} has no END line, so it was cut short")
    rows = []
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(columns):
                raise ValueError(line)
            rows.append(tuple(kind(field) for field, (name, kind) in zip(fields, columns)))
        except ValueError:
            raise MeasureError(f"{path}:{line_number}: cannot parse {line!r}") from None
    if len(rows) != int(end.group(1)):
        raise MeasureError(f"{path} holds {len(rows)} rows but its END line says {end.group(1)}")
    return rows


def signoff_power(path):
    """Return sign-off's internal, switching, leakage and total power of every instance in W."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    names = ["internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or not set(names) <= set(header):
            raise MeasureError(f"{path}: the header lacks instance or {' '.join(names)}")
        columns = [header.index(name) for name in names]
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(line)
                power[fields[0]] = tuple(number(fields[column]) for column in columns)
            except ValueError:
                raise MeasureError(f"{path}:{line_number}: cannot parse {line.rstrip()!r}") from None
    if not power:
        raise MeasureError(f"{path} holds no instances")
    return power


def signoff_figures(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    try:
        with open(path) as report:
            return json.load(report).get("figures", {})
    except (ValueError, AttributeError) as error:
        raise MeasureError(f"{path}: cannot parse ({error})") from None


# MEASUREMENT

def measure(signoff, folder):
    cells = read_table(os.path.join(folder, "cells.tsv"),
                       [("instance", str), ("master", str), ("liberty", flag), ("register", flag), ("macro", flag),
                        ("function", str), ("internal_w", number), ("switching_w", number),
                        ("leakage_w", number)])
    pins = read_table(os.path.join(folder, "pins.tsv"),
                      [("instance", str), ("pin", str), ("direction", str), ("clock", flag), ("net", str)])
    clocked = read_table(os.path.join(folder, "registers.tsv"),
                         [("instance", str), ("clock_pin", str), ("clock_internal_w", number)])
    ports = read_table(os.path.join(folder, "ports.tsv"), [("port", str), ("direction", str), ("net", str)])
    nets = read_table(os.path.join(folder, "nets.tsv"), [("net", str), ("length_um", number), ("type", str)])
    reference = signoff_power(os.path.join(signoff, "power", "instances.tsv"))
    figures = signoff_figures(os.path.join(signoff, "report.json"))

    # NAMES
    index_of = {}
    for index, row in enumerate(cells):
        if row[0] in index_of:
            raise MeasureError(f"cells.tsv names {row[0]} twice")
        index_of[row[0]] = index
    length = {}
    kind = {}
    for name, net_length, net_type in nets:
        if name in length:
            raise MeasureError(f"nets.tsv names {name} twice")
        length[name] = net_length
        kind[name] = net_type
    clock_internal = {}
    for name, clock_pin, internal in clocked:
        if name not in index_of or not cells[index_of[name]][3]:
            raise MeasureError(f"registers.tsv names {name}, which is not a register in cells.tsv")
        clock_internal[name] = internal
    missing = [row[0] for row in cells if row[3] and row[0] not in clock_internal]
    if missing:
        raise MeasureError(f"registers.tsv lacks {len(missing)} registers, {missing[0]} first")

    # CONNECTIVITY
    connections = defaultdict(list)
    outputs = defaultdict(set)
    for instance, pin, direction, clock, net in pins:
        if instance not in index_of:
            raise MeasureError(f"pins.tsv names {instance}, which is not in cells.tsv")
        if net != "-" and net not in length:
            raise MeasureError(f"pins.tsv connects {instance}/{pin} to {net}, which is not in nets.tsv")
        master = cells[index_of[instance]][1]
        if direction in ("output", "tristate"):
            outputs[master].add(pin)
        if net != "-":
            connections[index_of[instance]].append((pin, net, clock))
    for port, direction, net in ports:
        if net != "-" and net not in length:
            raise MeasureError(f"ports.tsv connects {port} to {net}, which is not in nets.tsv")

    # UNITS
    # Cells without signal pins (fillers, taps) are left out. A cell is named when synthesis kept a
    # name with a dot in it or the cell is a register or an SRAM. The others are the layout tool's.
    kept = [index for index in range(len(cells)) if connections[index]]
    for index in kept:
        if not cells[index][2]:
            raise MeasureError(f"{cells[index][0]} has master {cells[index][1]}, which no Liberty file holds")
    instances = [(cells[index][1], cells[index][0], [(pin, net) for pin, net, clock in connections[index]])
                 for index in kept]
    named = [not name.startswith("_") and ("." in name or cells[index][3] or cells[index][4])
             for (master, name, pin_list), index in zip(instances, kept)]
    labels = [label for label, pattern in UNITS]
    first = []
    lumped = Counter()
    for (master, name, pin_list), is_named in zip(instances, named):
        unit = unit_of(name, UNITS, OWN)
        if unit not in labels:
            if is_named:
                lumped[re.split(r"[.\[$]", name)[0]] += 1
            unit = OWN
        first.append(unit)
    known = {master for master, name, pin_list in instances}
    assigned, shared = assign_units(instances, outputs, known, named, first, OWN)
    unit_by_index = dict(zip(kept, assigned))

    # CLOCK TREE
    # Traced from the clock ports through buffers, inverters and the clock input of clock gates.
    driver = defaultdict(list)
    loads = defaultdict(list)
    for index in kept:
        master = cells[index][1]
        for pin, net, clock in connections[index]:
            if pin in outputs[master]:
                driver[net].append(("cell", index))
            else:
                loads[net].append(("cell", index, pin, clock))
    for port, direction, net in ports:
        if net == "-" or kind.get(net) in ("POWER", "GROUND"):
            continue
        side = WEST if port.startswith("probe") else EAST
        if direction == "input":
            driver[net].append(("port", side))
        else:
            loads[net].append(("port", side, port, False))
    port_net = {port: net for port, direction, net in ports}
    clock_nets = set()
    tree = set()
    ends = Counter()
    pending = []
    for port in CLOCK_PORTS:
        if port_net.get(port, "-") == "-":
            raise MeasureError(f"the clock port {port} is missing or unconnected")
        pending.append(port_net[port])
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for load in loads[net]:
            if load[0] == "port":
                ends["ports"] += 1
                continue
            origin, index, pin, clock = load
            function = cells[index][5]
            if function in ("buffer", "inverter") or (function == "clock_gate" and clock):
                tree.add(index)
                pending.extend(net_out for pin_out, net_out, clock_out in connections[index]
                               if pin_out in outputs[cells[index][1]])
            elif cells[index][3] and clock:
                ends["register clock pins"] += 1
            elif cells[index][4] and clock:
                ends["SRAM clock pins"] += 1
            else:
                ends["other pins"] += 1

    # POWER
    power = {unit: Counter() for unit in ROWS}
    counts = {unit: Counter() for unit in ROWS}
    for index in kept:
        name, master, liberty, register, macro, function, internal, switching, leakage = cells[index]
        unit = unit_by_index[index]
        row = power[unit]
        counts[unit]["cells"] += 1
        if macro:
            row["SRAMs"] += internal + switching + leakage
            counts[unit]["SRAMs"] += 1
            continue
        row["leakage"] += leakage
        if index in tree:
            row["clock tree"] += internal + switching
            counts[unit]["clock tree cells"] += 1
            continue
        if register:
            row["register clock pins"] += clock_internal[name]
            internal -= clock_internal[name]
            counts[unit]["registers"] += 1
        row["other internal"] += internal
        row["net switching"] += switching

    left_out = len(cells) - len(kept)
    left_power = sum(sum(cells[index][6:9]) for index in range(len(cells)) if not connections[index])
    total = sum(sum(row.values()) for row in power.values())
    expected = sum(values[3] for values in reference.values())
    if abs(total - expected) > TOLERANCE * abs(expected):
        raise MeasureError(f"the classes add up to {total * 1e3:.4f} mW but sign-off's instances.tsv to "
                           f"{expected * 1e3:.4f} mW")
    differing = sum(1 for row in cells
                    if any(abs(mine - theirs) > 1e-9 * abs(theirs) + 1e-18
                           for mine, theirs in zip(row[6:9], reference.get(row[0], (math.inf,) * 3))))
    differing += len(set(reference) - set(index_of))

    # WIRE
    inside = Counter()
    inside_nets = Counter()
    pairs = Counter()
    pair_nets = Counter()
    clock_length = 0.0
    unclassified = Counter()
    for net, net_length in length.items():
        if kind[net] in ("POWER", "GROUND"):
            continue
        if net in clock_nets:
            clock_length += net_length
            continue
        sources = driver[net]
        if len(sources) != 1:
            unclassified["undriven" if not sources else "several drivers"] += net_length
            unclassified["nets"] += 1
            continue
        origin, where = sources[0]
        source = where if origin == "port" else unit_by_index[where]
        # Antenna diodes are left out of the loads. They carry no signal on, and the vote puts them in the
        # unit of the registers upstream, which can differ from the unit of the cell that drives the net.
        targets = {load[1] if load[0] == "port" else unit_by_index[load[1]] for load in loads[net]
                   if load[0] == "port" or outputs[cells[load[1]][1]]}
        targets.discard(source)
        if not targets:
            inside[source] += net_length
            inside_nets[source] += 1
        else:
            target = targets.pop() if len(targets) == 1 else SEVERAL
            pairs[source, target] += net_length
            pair_nets[source, target] += 1

    freeze = freeze_path(folder, cells, index_of, ports, length)

    return {
        "power": power, "counts": counts, "inside": inside, "inside_nets": inside_nets, "pairs": pairs,
        "pair_nets": pair_nets, "clock_length": clock_length, "clock_nets": len(clock_nets),
        "signoff_clock_nets": sum(1 for net_type in kind.values() if net_type == "CLOCK"),
        "tree": len(tree), "ends": ends, "unclassified": unclassified, "total": total, "expected": expected,
        "differing": differing, "left_out": left_out, "left_power": left_power, "shared": shared,
        "lumped": lumped, "figures": figures, "freeze": freeze,
        "wire_total": sum(net_length for net, net_length in length.items() if kind[net] not in ("POWER", "GROUND")),
    }


# FREEZE PATH

def freeze_path(folder, cells, index_of, ports, length):
    paths = read_table(os.path.join(folder, "freeze_paths.tsv"),
                       [("path", str), ("launch", str), ("end", str), ("corner", str), ("launch_ns", number),
                        ("arrival_ns", number), ("nets", str), ("cells", str)])
    corners = {row[3] for row in paths}
    if len(corners) != 1:
        raise MeasureError(f"freeze_paths.tsv holds {len(corners)} corners instead of one")

    def register(pin):
        name = pin.rpartition("/")[0]
        if name not in index_of or not cells[index_of[name]][3]:
            raise MeasureError(f"freeze_paths.tsv names {pin}, which is not a pin of a register in cells.tsv")
        return name

    def measured(row):
        label, launch, end, corner, launch_ns, arrival_ns, net_list, cell_list = row
        nets = [] if net_list == "-" else net_list.split(" ")
        between = [] if cell_list == "-" else cell_list.split(" ")
        for net in nets:
            if net not in length:
                raise MeasureError(f"the path from {launch} to {end} runs through {net}, which is not in nets.tsv")
        for name in between:
            if name not in index_of:
                raise MeasureError(f"the path from {launch} to {end} runs through {name}, which is not in cells.tsv")
        if not nets:
            raise MeasureError(f"the path from {launch} to {end} has no nets")
        buffers = sum(1 for name in between if cells[index_of[name]][5] == "buffer")
        return {"launch": launch, "end": end, "wire": sum(length[net] for net in nets), "nets": set(nets),
                "buffers": buffers, "others": len(between) - buffers, "delay": arrival_ns - launch_ns}

    by_label = defaultdict(list)
    for row in paths:
        if row[0] not in ("match", "port", "reader"):
            raise MeasureError(f"freeze_paths.tsv has a path of kind {row[0]}")
        by_label[row[0]].append(row)

    # MATCH OUTPUTS
    match_ports = sorted((port for port, direction, net in ports
                          if direction == "output" and re.fullmatch(r"match\[\d+\]", port)),
                         key=lambda port: int(port[6:-1]))
    if not match_ports:
        raise MeasureError("ports.tsv has no match outputs")
    traced = defaultdict(list)
    for row in by_label["match"]:
        traced[row[2]].append(row)
    matches = []
    for port in match_ports:
        if len(traced[port]) != 1:
            raise MeasureError(f"freeze_paths.tsv traces {port} {len(traced[port])} times instead of once")
        path = measured(traced[port][0])
        path["register"] = register(path["launch"])
        if not path["register"].startswith(MATCH_DRIVER):
            raise MeasureError(f"{port} is driven by {path['register']}, which is not a comparator register")
        matches.append(path)
    unknown = set(traced) - set(match_ports)
    if unknown:
        raise MeasureError(f"freeze_paths.tsv traces {sorted(unknown)[0]}, which is not a match output")

    # FREEZE INPUT
    if len(by_label["port"]) != 1:
        raise MeasureError(f"freeze_paths.tsv traces the freeze port {len(by_label['port'])} times instead of once")
    entry = measured(by_label["port"][0])
    if entry["launch"] != FREEZE_PORT or not register(entry["end"]).startswith(FREEZE_IN):
        raise MeasureError(f"the freeze port path runs from {entry['launch']} to {entry['end']}")
    readers = []
    for row in by_label["reader"]:
        path = measured(row)
        if not register(path["launch"]).startswith(FREEZE_IN):
            raise MeasureError(f"a reader's path starts at {path['launch']}, not at the freeze_in register")
        path["register"] = register(path["end"])
        readers.append(path)
    controls = [path for path in readers if path["register"].startswith(FREEZE_CONTROL)]
    if len(controls) != 1:
        raise MeasureError(f"freeze_paths.tsv has {len(controls)} paths from freeze_in to freeze_control "
                           "instead of one")
    readers.sort(key=lambda path: (-path["delay"], path["end"]))
    return {"corner": corners.pop(), "matches": matches, "entry": entry, "readers": readers, "control": controls[0],
            "reader_wire": sum(length[net] for net in set().union(*(path["nets"] for path in readers)))}


# REPORT

def layout(header, rows, widths):
    lines = []
    for row in [header] + rows:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{value:>{width}}" for value, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    return lines


def report(result, signoff):
    lines = [f"Sign-off folder {signoff}", ""]

    # POWER BY UNIT
    power = result["power"]
    counts = result["counts"]
    rows = []
    for unit in ROWS:
        row = power[unit]
        rows.append([unit, counts[unit]["cells"], counts[unit]["registers"]]
                    + [f"{row[name] * 1e3:.3f}" for name in CLASSES] + [f"{sum(row.values()) * 1e3:.3f}"])
    totals = Counter()
    for row in power.values():
        totals.update(row)
    rows.append(["total", sum(counts[unit]["cells"] for unit in ROWS), sum(counts[unit]["registers"] for unit in ROWS)]
                + [f"{totals[name] * 1e3:.3f}" for name in CLASSES] + [f"{result['total'] * 1e3:.3f}"])
    lines.append("Power by unit and class (mW)")
    lines += layout(["unit", "cells", "registers", "clock tree", "clock pins", "internal", "switching", "SRAMs",
                     "leakage", "total"], rows, [20, 6, 9, 10, 10, 9, 9, 7, 8, 8])
    lines += ["Clock pins are the registers' clock pins, internal is the rest of the standard cells' internal power",
              "and switching is that of the nets outside the clock tree. Leakage is that of the standard cells."]
    figures = result["figures"]

    def figure(key):
        value = figures.get(key)
        return f"{value:.3f}" if isinstance(value, (int, float)) else "not given"

    lines += ["", f"Sum of sign-off's instances.tsv: {result['expected'] * 1e3:.3f} mW",
              f"Sign-off's report.json as read: power {figure('power_mw')} mW, clock {figure('clock_power_mw')} mW, "
              f"sequential {figure('sequential_power_mw')} mW, combinational {figure('combinational_power_mw')} mW, "
              f"macro {figure('macro_power_mw')} mW",
              f"Cells whose power differs from instances.tsv: {result['differing']}",
              f"Clock tree: {result['tree']} cells, {result['clock_nets']} nets (sign-off types "
              f"{result['signoff_clock_nets']} as CLOCK), ending at "
              + ", ".join(f"{name} {count}" for name, count in sorted(result["ends"].items())),
              f"Cells without signal pins, left out: {result['left_out']}, with {result['left_power'] * 1e3:.6f} mW",
              f"Cells that feed several units: {result['shared']}"]
    if result["lumped"]:
        lines.append("Named cells counted as the partition's own: "
                     + ", ".join(f"{name} ({count})" for name, count in sorted(result["lumped"].items())))

    # WIRE BY UNIT
    rows = [[unit, result["inside_nets"][unit], f"{result['inside'][unit] / 1e3:.3f}"] for unit in ROWS]
    rows.append(["total", sum(result["inside_nets"].values()), f"{sum(result['inside'].values()) / 1e3:.3f}"])
    lines += ["", "Routed wire within each unit (mm)"] + layout(["unit", "nets", "length"], rows, [20, 7, 9])

    # WIRE BETWEEN UNITS
    pairs = result["pairs"]
    listed = list(PAIRS)
    others = sorted((pair for pair in pairs if pair not in listed and pairs[pair] > PAIR_FLOOR_UM),
                    key=lambda pair: -pairs[pair])
    listed += others
    rest = [pair for pair in pairs if pair not in listed]
    rows = [[f"{source} -> {target}", result["pair_nets"][source, target], f"{pairs[source, target] / 1e3:.3f}"]
            for source, target in listed]
    rows.append([f"other pairs ({len(rest)})", sum(result["pair_nets"][pair] for pair in rest),
                 f"{sum(pairs[pair] for pair in rest) / 1e3:.3f}"])
    rows.append(["total between units", sum(result["pair_nets"].values()), f"{sum(pairs.values()) / 1e3:.3f}"])
    lines += ["", "Routed wire between units (mm)"] + layout(["driver -> load", "nets", "length"], rows, [44, 7, 9])

    unclassified = result["unclassified"]
    wire_figure = figures.get("wire_length_um")
    lines += ["", f"Clock wire: {result['clock_nets']} nets, {result['clock_length'] / 1e3:.3f} mm",
              f"Nets without one driver: {unclassified['nets']}, "
              f"{(unclassified['undriven'] + unclassified['several drivers']) / 1e3:.3f} mm",
              f"All routed wire: {result['wire_total'] / 1e3:.3f} mm, sign-off's report.json as read: "
              + (f"{wire_figure / 1e3:.3f} mm" if isinstance(wire_figure, (int, float)) else "not given")]

    # FREEZE PATH
    freeze = result["freeze"]
    lines += ["", f"Freeze path at {freeze['corner']} (OpenSTA with sign-off's Liberty, SPEF and constraints of that "
              "corner, late derate included)",
              "The delay runs from the launching register's clock pin, or from the input port, to the end."]
    rows = [[f"{path['register']} -> {path['end']}", f"{path['wire']:.1f}", path["buffers"], path["others"],
             f"{path['delay']:.3f}"] for path in freeze["matches"]]
    lines += ["", "Match outputs"] + layout(["register -> port", "wire um", "buffers", "other", "delay ns"], rows,
                                            [64, 9, 8, 6, 9])
    entry = freeze["entry"]
    rows = [[f"{entry['launch']} -> {entry['end']}", f"{entry['wire']:.1f}", entry["buffers"], entry["others"],
             f"{entry['delay']:.3f}"]]
    rows += [[f"freeze_in -> {path['end']}", f"{path['wire']:.1f}", path["buffers"], path["others"],
              f"{path['delay']:.3f}"] for path in freeze["readers"]]
    readers = freeze["readers"]
    rows.append([f"worst of {len(readers)} readers", f"{max(path['wire'] for path in readers):.1f}", "", "",
                 f"{max(path['delay'] for path in readers):.3f}"])
    rows.append([f"sum of {len(readers)} readers, each net once", f"{freeze['reader_wire']:.1f}", "", "", ""])
    lines += ["", "Freeze input"] + layout(["from -> to", "wire um", "buffers", "other", "delay ns"], rows,
                                           [64, 9, 8, 6, 9])

    longest = max(freeze["matches"], key=lambda path: path["wire"])
    slowest = max(freeze["matches"], key=lambda path: path["delay"])
    control = freeze["control"]
    rows = [[f"longest match wire ({longest['end']})", f"{longest['wire']:.1f}", f"{longest['delay']:.3f}"],
            [f"slowest match ({slowest['end']})", f"{slowest['wire']:.1f}", f"{slowest['delay']:.3f}"],
            ["freeze port -> freeze_in", f"{entry['wire']:.1f}", f"{entry['delay']:.3f}"],
            ["freeze_in -> freeze_control", f"{control['wire']:.1f}", f"{control['delay']:.3f}"]]
    lines += ["", "Freeze path summary"] + layout(["path", "wire um", "delay ns"], rows, [40, 9, 9])
    return lines


def write_tables(result, folder):
    with open(os.path.join(folder, "units.tsv"), "w") as table:
        table.write("\t".join(["unit", "cells", "registers", "clock_tree_cells", "srams"]
                              + [name.replace(" ", "_") + "_mw" for name in CLASSES]
                              + ["total_mw", "wire_nets", "wire_um"]) + "\n")
        for unit in ROWS:
            row = result["power"][unit]
            count = result["counts"][unit]
            table.write("\t".join([unit] + [str(count[name]) for name in ("cells", "registers", "clock tree cells",
                                                                          "SRAMs")]
                                  + [f"{row[name] * 1e3:.6f}" for name in CLASSES]
                                  + [f"{sum(row.values()) * 1e3:.6f}", str(result["inside_nets"][unit]),
                                     f"{result['inside'][unit]:.2f}"]) + "\n")
        table.write(f"# END {len(ROWS)}\n")
    pairs = result["pairs"]
    listed = PAIRS + sorted((pair for pair in pairs if pair not in PAIRS), key=lambda pair: -pairs[pair])
    with open(os.path.join(folder, "pairs.tsv"), "w") as table:
        table.write("driver\tload\tnets\twire_um\n")
        for source, target in listed:
            table.write(f"{source}\t{target}\t{result['pair_nets'][source, target]}\t{pairs[source, target]:.2f}\n")
        table.write(f"# END {len(listed)}\n")
    freeze = result["freeze"]
    paths = [("match", path) for path in freeze["matches"]] + [("port", freeze["entry"])]
    paths += [("reader", path) for path in freeze["readers"]]
    with open(os.path.join(folder, "freeze.tsv"), "w") as table:
        table.write("path\tlaunch\tend\tcorner\twire_um\tbuffers\tother_cells\tdelay_ns\n")
        for label, path in paths:
            table.write(f"{label}\t{path['launch']}\t{path['end']}\t{freeze['corner']}\t{path['wire']:.2f}\t"
                        f"{path['buffers']}\t{path['others']}\t{path['delay']:.4f}\n")
        table.write(f"# END {len(paths)}\n")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and class, routed wire by unit and the freeze path of a partition.")
    parser.add_argument("signoff", help="sign-off output folder of the partition")
    parser.add_argument("folder", help="folder with the tables of flow/measure_units.tcl, and for the results")
    args = parser.parse_args()
    for name in ("units.txt", "units.tsv", "pairs.tsv", "freeze.tsv"):
        if os.path.exists(os.path.join(args.folder, name)):
            os.remove(os.path.join(args.folder, name))
    try:
        result = measure(args.signoff, args.folder)
    except MeasureError as error:
        print(f"measure_units: {error}", file=sys.stderr)
        return 1
    lines = report(result, args.signoff)
    with open(os.path.join(args.folder, "units.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    write_tables(result, args.folder)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
