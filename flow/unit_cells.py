#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
FLOP = re.compile(r"^sg13g2_s?df")


# LEF

def read_lef(paths):
    """Return the area, the output pins and the class of every macro in the LEF files."""
    area = {}
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and pin is None and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    area[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return area, outputs, blocks


# NETLIST

def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Return the master, name and pin connections of every instance in a flat netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance or instance.group(1) in ("module", "assign", "wire"):
            continue
        master, name, body = instance.groups()
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\}|[^()])*)\)", body):
            for token in TOKEN.findall(expression):
                if "'" not in token:
                    pins.append((pin, net_name(token)))
        instances.append((master, net_name(name), pins))
    return instances


# UNITS

def unit_of(name, patterns, own):
    for label, pattern in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return label
    if name.startswith("_") or "." not in name:
        return own
    return name.split(".")[0]


# ASSIGNMENT

def assign_units(instances, outputs, known, named, units, own):
    """Return the units with every unnamed cell given one, and the count of cells that feed several."""
    units = list(units)

    # CONNECTIVITY
    driver = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins:
            if pin in outputs.get(master, ()):
                driver[net] = index
            else:
                loads[net].append(index)

    # FAN-OUT
    # Logic is counted with the unit whose registers it feeds. Ports and blocks (the partitions) end a
    # cone without naming a unit.
    reached = {}
    for start in range(len(instances)):
        if named[start] or start in reached or instances[start][0] not in known:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reached and not expanded:
                continue
            successors = []
            for pin, net in instances[index][2]:
                if pin in outputs.get(instances[index][0], ()):
                    successors.extend(loads[net])
            if not expanded:
                reached[index] = None
                stack.append((index, True))
                stack.extend((load, False) for load in successors
                             if not named[load] and instances[load][0] in known and load not in reached)
                continue
            found = set()
            for load in successors:
                if instances[load][0] not in known:
                    continue
                if named[load]:
                    found.add(units[load])
                elif reached.get(load):
                    found |= reached[load]
            reached[index] = frozenset(found)

    # FAN-IN
    # Logic that feeds several units (resets, enables, buses), or only ports, goes with the unit whose
    # registers drive most of it.
    def drivers_of(start):
        votes = Counter()
        seen = {start}
        stack = [start]
        while stack:
            index = stack.pop()
            for pin, net in instances[index][2]:
                if pin in outputs.get(instances[index][0], ()):
                    continue
                source = driver.get(net)
                if source is None or source in seen or instances[source][0] not in known:
                    continue
                seen.add(source)
                if named[source]:
                    votes[units[source]] += 1
                else:
                    stack.append(source)
        return votes

    shared = 0
    for index, found in reached.items():
        if found and len(found) == 1:
            units[index] = next(iter(found))
            continue
        votes = drivers_of(index)
        if votes:
            units[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        else:
            units[index] = own
        if found:
            shared += 1
    return units, shared


def main():
    parser = argparse.ArgumentParser(description="Standard cells and their area per unit of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--unit", action="append", default=[], metavar="LABEL=GLOB",
                        help="count the instances that match GLOB as LABEL; the first match wins")
    parser.add_argument("--instances", metavar="FILE", help="also write each standard cell's unit, one per line")
    args = parser.parse_args()

    area, outputs, blocks = read_lef(args.lef)
    instances = read_netlist(args.netlist)
    patterns = [tuple(item.split("=", 1)) for item in args.unit]
    own = "(level's own)"

    named = [not name.startswith("_") and master in area for master, name, pins in instances]
    units = [unit_of(name, patterns, own) for master, name, pins in instances]
    units, shared = assign_units(instances, outputs, area, named, units, own)

    if args.instances:
        with open(args.instances, "w") as table:
            for (master, name, pins), unit in zip(instances, units):
                if master in area and master not in blocks:
                    table.write(f"{name}\t{unit}\n")

    # TABLE
    twin = {}
    for master in area:
        scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
        if FLOP.match(master) and scan_master != master and scan_master in area:
            twin[master] = scan_master
    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "scan": 0.0, "macros": 0, "macro_area": 0.0})
    for (master, name, pins), unit in zip(instances, units):
        if master not in area:
            continue
        row = rows[unit]
        if master in blocks:
            row["macros"] += 1
            row["macro_area"] += area[master]
            continue
        row["cells"] += 1
        row["area"] += area[master]
        if FLOP.match(master):
            row["flops"] += 1
        row["scan"] += area[twin.get(master, master)]

    print(f"{'unit':32} {'cells':>7} {'flops':>6} {'area':>11} {'with scan':>11} {'SRAMs':>5} {'SRAM area':>11}")
    total = Counter()
    for unit in sorted(rows, key=lambda label: -rows[label]["scan"]):
        row = rows[unit]
        total.update(row)
        print(f"{unit:32} {row['cells']:7d} {row['flops']:6d} {row['area']:11.1f} {row['scan']:11.1f} "
              f"{row['macros']:5d} {row['macro_area']:11.1f}")
    print(f"{'total':32} {total['cells']:7d} {total['flops']:6d} {total['area']:11.1f} {total['scan']:11.1f} "
          f"{total['macros']:5d} {total['macro_area']:11.1f}")
    unknown = sum(1 for master, name, pins in instances if master not in area)
    print(f"{shared} cells feed more than one unit, {unknown} instances without a LEF master left out",
          file=sys.stderr)


if __name__ == "__main__":
    main()
