#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

KINDS = {"set_false_path": "false path", "set_multicycle_path": "multicycle", "set_max_delay": "max delay",
         "set_min_delay": "min delay", "set_clock_groups": "clock groups"}
BARRED = {"set_false_path", "set_multicycle_path", "set_clock_groups"}
UNDOING = {"reset_path", "unset_path_exceptions"}

STARTS = ("-from", "-rise_from", "-fall_from")
ENDS = ("-to", "-rise_to", "-fall_to")
THROUGHS = ("-through", "-rise_through", "-fall_through")
PATH_OPTIONS = set(STARTS + ENDS + THROUGHS + ("-comment",))
PATH_FLAGS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path"}
GROUP_OPTIONS = {"-name", "-group", "-comment"}
GROUP_FLAGS = {"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"}
FLAG_NAMES = {"-setup": "setup", "-hold": "hold", "-rise": "rise", "-fall": "fall", "-start": "start", "-end": "end",
              "-ignore_clock_latency": "no clock latency", "-reset_path": "reset path", "-asynchronous": "asynchronous",
              "-logically_exclusive": "logically exclusive", "-physically_exclusive": "physically exclusive",
              "-allow_paths": "paths allowed"}
OBJECTS = {"get_ports": "ports", "get_clocks": "clocks", "get_pins": "pins", "get_cells": "cells", "get_nets": "nets"}
EVERY = {"all_clocks": "clocks", "all_inputs": "ports", "all_outputs": "ports"}
UNLISTED = {"-filter", "-of_objects", "-regexp"}

RULE = (
    "A clock counts as itself. A port counts as the clocks of its own input or output delays, or as the clock "
    "whose source it is. A port with neither (such as rst_n or presetn) launches from no clock, so an exception "
    "from it is not among clocks, whatever registers it reaches. A register pin or cell counts as the clocks at "
    "its clock pin, and any other pin or net counts as every clock of the mode, as does a side that the exception "
    "leaves open. Two clocks are related when related_clocks in the sign-off configuration groups them or one is "
    "generated from the other, and a related clock is related to itself. A false path, multicycle path or clock "
    "group fails when a clock of its start side and a clock of its end side are related.")


class Unreadable(Exception):
    pass


# TCL WORDS

def split_words(text, commands=True):
    """Splits a Tcl command (or, with commands=False, a Tcl list) into (style, text) words."""
    words = []
    at = 0
    while True:
        while at < len(text) and text[at] in " \t\n":
            at += 1
        if at >= len(text):
            return words
        if text[at] == "{":
            depth = 1
            start = at = at + 1
            while at < len(text) and depth:
                if text[at] == "\\":
                    at += 1
                elif text[at] in "{}":
                    depth += 1 if text[at] == "{" else -1
                at += 1
            if depth:
                raise Unreadable(f"unbalanced braces in: {text}")
            words.append(("braced", text[start:at - 1]))
        elif text[at] == '"':
            start = at = at + 1
            while at < len(text) and text[at] != '"':
                at += 2 if text[at] == "\\" else 1
            if at >= len(text):
                raise Unreadable(f"unclosed quote in: {text}")
            words.append(("quoted", text[start:at]))
            at += 1
        else:
            start = at
            depth = 0
            while at < len(text) and (depth or text[at] not in " \t\n"):
                if text[at] == "\\":
                    at += 1
                elif commands and text[at] == "[":
                    depth += 1
                elif commands and text[at] == "]":
                    depth -= 1
                at += 1
            if depth:
                raise Unreadable(f"unbalanced brackets in: {text}")
            word = text[start:at]
            words.append(("bare", word if commands else re.sub(r"\\(.)", r"\1", word)))


def parse_exception(command, words, where):
    """Sorts an exception's words into flags, options, groups and its value."""
    options = GROUP_OPTIONS if command == "set_clock_groups" else PATH_OPTIONS
    flags = GROUP_FLAGS if command == "set_clock_groups" else PATH_FLAGS
    found = {"flags": set(), "options": {}, "groups": [], "value": None, "comment": "", "positional": []}
    at = 0
    while at < len(words):
        style, text = words[at]
        if style == "bare" and re.fullmatch(r"-[a-z_]+", text):
            if text in flags:
                found["flags"].add(text)
            elif text in options:
                if at + 1 >= len(words):
                    raise Unreadable(f"{where}: {text} has no value")
                at += 1
                if text == "-group":
                    found["groups"].append(words[at])
                elif text == "-comment":
                    found["comment"] = words[at][1]
                elif text != "-name":
                    found["options"].setdefault(text, []).append(words[at])
            else:
                raise Unreadable(f"{where}: {command} {text} is not understood")
        else:
            found["positional"].append(words[at])
        at += 1

    # Both edges or both checks are the same as neither
    for pair in ({"-setup", "-hold"}, {"-rise", "-fall"}):
        if pair <= found["flags"]:
            found["flags"] -= pair

    wanted = 1 if command in ("set_multicycle_path", "set_max_delay", "set_min_delay") else 0
    if len(found["positional"]) != wanted:
        raise Unreadable(f"{where}: {command} takes {wanted} value, found {len(found['positional'])}")
    if wanted:
        found["value"] = found["positional"][0][1]
    return found


# AS READ

def read_objects(field, where):
    objects = []
    for _, item in split_words(field, commands=False):
        kind, _, name = item.partition(":")
        if kind not in OBJECTS.values() or not name:
            raise Unreadable(f"{where}: {item!r} is no design object")
        objects.append((kind, name))
    return objects


def read_row(command, fields, where):
    exception = parse_exception(command, [("bare", field) for field in fields], where)
    if exception["value"] is not None:
        try:
            exception["value"] = float(exception["value"])
        except ValueError:
            raise Unreadable(f"{where}: value {exception['value']!r}") from None
    exception["command"] = command
    exception["objects"] = {option: [item for word in words for item in read_objects(word[1], where)]
                            for option, words in exception["options"].items()}
    exception["groups"] = [read_objects(word[1], where) for word in exception["groups"]]
    return exception


def read_delay(fields, where):
    """The clock and ports of a set_input_delay or set_output_delay line."""
    clock = None
    if "-clock" in fields:
        at = fields.index("-clock")
        if at + 1 >= len(fields):
            raise Unreadable(f"{where}: -clock has no value")
        clock = [name for kind, name in read_objects(fields[at + 1], where) if kind == "clocks"]
    return clock or [], read_objects(fields[-1], where)


def read_facts(path):
    """Reads the lines of one corner's facts that bear on exceptions."""
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    facts = {"calls": [], "rows": [], "clocks": {}, "masters": {}, "sources": {}, "sinks": {},
             "inputs": {}, "outputs": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise Unreadable(f"{where}: text after the end")
        if not re.fullmatch(r"[a-z][a-z_-]*", kind):
            raise Unreadable(f"{where}: unparsed line: {line[:120]}")
        if kind == "end":
            ended = True
        elif kind == "call":
            if len(fields) != 5:
                raise Unreadable(f"{where}: a call line has {len(fields)} fields, not 5")
            facts["calls"].append({"command": fields[1], "site": fields[2], "comment": fields[3],
                                   "remark": fields[4]})
        elif kind == "clock":
            if len(fields) < 5:
                raise Unreadable(f"{where}: a clock line has {len(fields)} fields")
            try:
                facts["clocks"][fields[1]] = float(fields[2])
            except ValueError:
                raise Unreadable(f"{where}: clock period {fields[2]!r}") from None
            if fields[3]:
                facts["masters"][fields[1]] = fields[3]
            for source in fields[4:]:
                facts["sources"].setdefault(source, set()).add(fields[1])
        elif kind == "sink":
            if len(fields) != 4:
                raise Unreadable(f"{where}: a sink line has {len(fields)} fields, not 4")
            facts["sinks"].setdefault(fields[2].rpartition("/")[0], set()).add(fields[1])
        elif kind == "sdc" and len(fields) < 2:
            raise Unreadable(f"{where}: an sdc line without a command")
        elif kind == "sdc" and fields[1] in KINDS:
            row = read_row(fields[1], fields[2:], where)
            row["line"] = " ".join(fields[1:])
            facts["rows"].append(row)
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clocks, ports = read_delay(fields[2:], where)
            direction = "inputs" if fields[1] == "set_input_delay" else "outputs"
            for _, name in ports:
                facts[direction].setdefault(name, set()).update(clocks)
    if not ended:
        raise Unreadable(f"{path} ends early, without 'end'")
    return facts


def read_covers(path):
    covers = {}
    if not os.path.isfile(path):
        return covers
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "covers":
            if len(fields) != 4 or not fields[3].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed covers line: {line[:120]}")
            covers[fields[2]] = int(fields[3])
    if lines[-1:] != ["end"]:
        raise Unreadable(f"{path} ends early, without 'end'")
    return covers


# CONSTRAINTS AS WRITTEN

def sdc_text(root, path, digest, notes):
    """The SDC file as sign-off read it: the working copy, or the commit whose copy has the digest."""
    full = os.path.join(root, path)
    if os.path.isfile(full):
        with open(full, "rb") as handle:
            data = handle.read()
        if hashlib.sha256(data).hexdigest() == digest:
            return data.decode()
    log = subprocess.run(["git", "-C", root, "log", "--format=%H", "--", path], capture_output=True, text=True)
    for commit in log.stdout.split():
        shown = subprocess.run(["git", "-C", root, "show", f"{commit}:./{path}"], capture_output=True)
        if shown.returncode == 0 and hashlib.sha256(shown.stdout).hexdigest() == digest:
            notes.append(f"{path} has changed since sign-off read it; its lines and comments are taken from "
                         f"commit {commit[:10]}")
            return shown.stdout.decode()
    raise Unreadable(f"no copy of {path} in the working tree or its history matches the one sign-off read")


def written(lines, number, command, where):
    """The command that starts at a line, and the comments that give its reason."""
    if not 1 <= number <= len(lines):
        raise Unreadable(f"{where}: the file has no line {number}")
    text = ""
    last = number - 1
    while lines[last].rstrip().endswith("\\") and last + 1 < len(lines):
        text += lines[last].rstrip()[:-1] + " "
        last += 1
    text += lines[last]
    text, _, trailing = text.partition(";#")
    words = split_words(text)
    if not words or words[0][1] != command:
        raise Unreadable(f"{where}: the line holds no {command}: {lines[number - 1].strip()[:100]}")

    # Comment block above the group of commands the line belongs to
    above = number - 2
    while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("#"):
        above -= 1
    block = []
    while above >= 0 and lines[above].lstrip().startswith("#"):
        block.insert(0, lines[above].lstrip().lstrip("#").strip())
        above -= 1
    block = [line for line in block if line and line != line.upper()]
    reason = " ".join(block + [trailing.strip()] if trailing.strip() else block)
    return words[1:], reason


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                         for char in pattern.replace("\\", ""))
    return re.fullmatch(expression, name) is not None


def patterns(word):
    """The (kind, pattern) pairs a written argument can stand for. Anything not spelled out stands for all."""
    style, text = word
    if style == "bare" and text.startswith("[") and text.endswith("]"):
        inner = split_words(text[1:-1])
        name = inner[0][1] if inner else ""
        if name == "list":
            return [pair for argument in inner[1:] for pair in patterns(argument)]
        if name in EVERY:
            return [(EVERY[name], "*")]
        if name not in OBJECTS:
            return [("any", "*")]
        kind = OBJECTS[name]
        found = []
        for argument_style, argument in inner[1:]:
            if argument_style == "bare" and argument in UNLISTED:
                return [(kind, "*")]
            if argument_style == "bare" and argument.startswith("-"):
                continue
            found += [(kind, pattern) for pattern in literal(argument_style, argument)]
        return found or [(kind, "*")]
    return [("any", pattern) for pattern in literal(style, text)]


def literal(style, text):
    if style == "braced":
        return text.split()
    if "$" in text or "[" in text:
        return ["*"]
    return text.split()


def matches(pairs, item):
    kind, name = item
    return any((pair_kind in ("any", kind)) and glob_match(pattern, name) for pair_kind, pattern in pairs)


def number(word):
    try:
        return float(word[1])
    except ValueError:
        return None


# MATCHING

def read_written(command, words, where):
    exception = parse_exception(command, words, where)
    exception["value"] = number(exception["positional"][0]) if exception["positional"] else None
    exception["patterns"] = {option: [pair for word in written_words for pair in patterns(word)]
                             for option, written_words in exception["options"].items()}
    exception["group_patterns"] = [patterns(word) for word in exception["groups"]]
    return exception


def accounts_for(source, row):
    """Whether a written exception can be one of those that the timer merged into a line as read."""
    # The timer may spell out the default of -start or -end
    if source["flags"] - {"-start", "-end"} != row["flags"] - {"-start", "-end"}:
        return False
    if set(source["patterns"]) != set(row["objects"]):
        return False
    if source["value"] is not None and abs(source["value"] - row["value"]) > 1e-5:
        return False
    if row["command"] == "set_clock_groups":
        if len(source["group_patterns"]) != len(row["groups"]):
            return False
        return all(any(matches(pairs, item) for item in group)
                   for pairs, group in zip(source["group_patterns"], row["groups"]))
    return all(any(matches(source["patterns"][option], item) for item in items)
               for option, items in row["objects"].items())


# CLASSES

class Clocks:
    def __init__(self, groups):
        self.parent = {}
        for names in groups:
            for name in names:
                self.join(name, names[0])

    def find(self, name):
        while self.parent[name] != name:
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent.setdefault(first, first)
        self.parent.setdefault(second, second)
        self.parent[self.find(first)] = self.find(second)

    def related(self, first, second):
        return first in self.parent and second in self.parent and self.find(first) == self.find(second)

    def groups(self, present):
        """The related groups, with the clocks of one mode."""
        found = {}
        for name in self.parent:
            found.setdefault(self.find(name), []).append(name)
        return [sorted(name for name in names if name in present) for names in found.values()
                if len(names) > 1 and any(name in present for name in names)]


def side(objects, open_side, facts, direction):
    """The clocks one side of an exception counts as."""
    if open_side:
        return set(facts["clocks"]), True
    clocks = set()
    every = False
    for kind, name in objects:
        if kind == "clocks":
            clocks.add(name)
        elif kind == "ports":
            clocks |= facts[direction].get(name, set())
            if direction == "inputs":
                clocks |= facts["sources"].get(name, set())
        elif kind == "pins" and name in facts["sources"]:
            clocks |= facts["sources"][name]
        elif kind == "pins" and name.rpartition("/")[0] in facts["sinks"]:
            clocks |= facts["sinks"][name.rpartition("/")[0]]
        elif kind == "cells" and name in facts["sinks"]:
            clocks |= facts["sinks"][name]
        else:
            clocks |= set(facts["clocks"])
            every = True
    return clocks, every


def classify(exception, facts, related):
    """Returns the class text and whether the exception lies among related clocks."""
    if exception["command"] == "set_clock_groups":
        groups = [{name for kind, name in group if kind == "clocks"} for group in exception["groups"]]
        if len(groups) == 1:
            groups.append(set(facts["clocks"]) - groups[0])
        pairs = {tuple(sorted((first, second))) for at, group in enumerate(groups) for other in groups[at + 1:]
                 for first in group for second in other}
        among = sorted(pair for pair in pairs if related.related(*pair))
        if among:
            return "related: " + ", ".join(f"{first} and {second}" for first, second in among), True
        return "unrelated groups", False

    objects = exception["objects"]
    starts = [item for option in STARTS for item in objects.get(option, [])]
    ends = [item for option in ENDS for item in objects.get(option, [])]
    start_clocks, start_every = side(starts, not any(option in objects for option in STARTS), facts, "inputs")
    end_clocks, end_every = side(ends, not any(option in objects for option in ENDS), facts, "outputs")
    if not start_clocks:
        return "unclocked start: " + ", ".join(name for _, name in starts), False
    if not end_clocks:
        return "unclocked end: " + ", ".join(name for _, name in ends), False
    among = sorted({(first, second) for first in start_clocks for second in end_clocks
                    if related.related(first, second)})
    if among:
        return "related: " + ", ".join(f"{first} to {second}" for first, second in among), True
    start_text = "any clock" if start_every else ", ".join(sorted(start_clocks))
    end_text = "any clock" if end_every else ", ".join(sorted(end_clocks))
    return f"unrelated: {start_text} to {end_text}", False


# LEVELS

def read_config(root, path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        included = os.path.join(root, name)
        if not os.path.isfile(included):
            raise Unreadable(f"{path} includes {name}, which is missing")
        with open(included, "rb") as handle:
            for key, value in tomllib.load(handle).items():
                config.setdefault(key, value)
    if not config.get("mode"):
        raise Unreadable(f"{path} has no [[mode]]")
    return config


def crossing_reason(config, mode, exception):
    """The reason of a [[crossing]] whose 'from' names the exception's start."""
    starts = [item for option in STARTS for item in exception["objects"].get(option, [])]
    reasons = []
    for crossing in config.get("crossing", []):
        if "modes" in crossing and mode not in crossing["modes"]:
            continue
        for kind, name in starts:
            base = name.rpartition("/")[0] if kind == "pins" else name
            if kind != "clocks" and any(glob_match(pattern, base) or base.startswith(pattern + "$")
                                        for pattern in crossing.get("from", [])):
                scheme = crossing.get("scheme", "other")
                reasons.append(f"Crossing ({scheme}): {crossing.get('reason', '').rstrip('.')}.")
                break
    return reasons


def read_mode(root, folder, mode, inputs, notes):
    corners = sorted(glob.glob(os.path.join(folder, "timing", mode, "*", "")))
    if not corners:
        raise Unreadable(f"no corner folder under {os.path.join(folder, 'timing', mode)}")
    facts = None
    covers = {}
    for corner in corners:
        found = read_facts(os.path.join(corner, "sta.tsv"))
        covers.update(read_covers(os.path.join(corner, "audit.tsv")))
        for call in found["calls"]:
            if call["command"] in UNDOING:
                raise Unreadable(f"{corner}: {call['command']} at {call['site']} undoes exceptions, which is not "
                                 "followed here")
        shown = ([(call["command"], call["site"]) for call in found["calls"] if call["command"] in KINDS],
                 sorted(row["line"] for row in found["rows"]))
        if facts is not None and shown != facts["shown"]:
            raise Unreadable(f"{corner} read other exceptions than {corners[0]}")
        if facts is None:
            facts = found
            facts["shown"] = shown
            facts["corners"] = [os.path.basename(os.path.dirname(corner))]
        else:
            facts["corners"].append(os.path.basename(os.path.dirname(corner)))

    texts = {}
    entries = []
    problems = []
    for call in facts["calls"]:
        if call["command"] not in KINDS:
            continue
        sites = call["site"].split("|")
        found = [(site, key) for site in sites for key in inputs
                 if site.rpartition(":")[0] == key or site.rpartition(":")[0].endswith("/" + key)]
        if not found:
            raise Unreadable(f"{call['command']} at {call['site']} is in no SDC file that sign-off recorded")
        site, key = found[0]
        if not site.rpartition(":")[2].isdigit():
            raise Unreadable(f"{call['command']} at {call['site']}: no line number")
        line = int(site.rpartition(":")[2])
        if key not in texts:
            texts[key] = sdc_text(root, key, inputs[key], notes).splitlines()
        words, reason = written(texts[key], line, call["command"], f"{key}:{line}")
        source = read_written(call["command"], words, f"{key}:{line}")
        entries.append({"command": call["command"], "site": f"{key}:{line}", "source": source,
                        "reason": call["comment"] or source["comment"] or reason, "remark": call["remark"],
                        "covers": covers.get(call["site"])})

    # Each line as read must come from a written line, and each written line must reach the timer
    for row in facts["rows"]:
        candidates = [entry for entry in entries if entry["command"] == row["command"]
                      and accounts_for(entry["source"], row)]
        if not candidates:
            raise Unreadable(f"as read, '{row['line']}' comes from no written exception")
        for option, items in row["objects"].items():
            for item in items:
                if not any(matches(entry["source"]["patterns"][option], item) for entry in candidates):
                    raise Unreadable(f"as read, '{row['line']}' holds {item[0]}:{item[1]}, which no written "
                                     "exception accounts for")
        for entry in candidates:
            entry.setdefault("rows", []).append(row)
    for entry in entries:
        if not entry.get("rows"):
            raise Unreadable(f"{entry['site']}: the timer holds no exception from this line (overridden, or its "
                             "objects matched nothing)")
        if entry["remark"]:
            problems.append(f"{entry['site']}: an argument of {entry['command']} matched no object")

    return facts, entries, problems


def resolve(entry):
    """The objects as read that the written line stands for."""
    source = entry["source"]
    exception = {"command": entry["command"], "flags": source["flags"], "objects": {}, "groups": [],
                 "value": entry["rows"][0]["value"]}
    for row in entry["rows"]:
        for option, items in row["objects"].items():
            kept = exception["objects"].setdefault(option, [])
            kept += [item for item in items if matches(source["patterns"][option], item) and item not in kept]
        exception["groups"] += row["groups"]
    return exception


def describe(items, open_side=False):
    if not items:
        return "any" if open_side else "none"
    names = {"clocks": "clock", "ports": "port", "pins": "pin", "cells": "cell", "nets": "net"}
    kinds = sorted({kind for kind, _ in items})
    return "; ".join(f"{names[kind]} " + ", ".join(name for item_kind, name in items if item_kind == kind)
                     for kind in kinds)


def table_row(entry, exception, text, reasons):
    objects = exception["objects"]
    value = exception["value"]
    if value is not None:
        value = f"{value:g}" if entry["command"] == "set_multicycle_path" else f"{value:g} ns"
    flags = ", ".join(FLAG_NAMES[flag] for flag in sorted(exception["flags"]))
    return {"kind": KINDS[entry["command"]] + (f" ({flags})" if flags else ""),
            "from": describe([item for option in STARTS for item in objects.get(option, [])], True),
            "to": describe([item for option in ENDS for item in objects.get(option, [])], True),
            "through": describe([item for option in THROUGHS for item in objects.get(option, [])]),
            "groups": " | ".join(describe(group) for group in exception["groups"]),
            "value": value or "n/a", "class": text, "site": entry["site"], "reasons": reasons,
            "covers": "-" if entry["covers"] is None else str(entry["covers"])}


def judge_level(root, signoff, config_path, results):
    config = read_config(root, config_path)
    level = config.get("name", os.path.basename(config_path)[:-len(".toml")])
    folder = os.path.join(signoff, level)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"no sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("exceptions")
    if check is None:
        raise Unreadable(f"{report_path} has no exceptions check")
    inputs = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".sdc")}
    if not inputs:
        raise Unreadable(f"{report_path} records no SDC file")

    notes = []
    modes = []
    clock_sets = []
    for mode in config["mode"]:
        facts, entries, problems = read_mode(root, folder, mode["name"], inputs, notes)
        modes.append((mode["name"], facts, entries, problems))
        clock_sets.append(facts["masters"])

    # Generated clocks belong to their master in every mode
    related = Clocks(config.get("related_clocks", []))
    for masters in clock_sets:
        for clock, master in masters.items():
            related.join(clock, master)
    if not config.get("related_clocks"):
        notes.append(f"{os.path.relpath(config_path, root)} names no related_clocks, so only generated clocks "
                     "are related to their masters")

    for name, facts, entries, problems in modes:
        rows = []
        for entry in entries:
            exception = resolve(entry)
            text, among = classify(exception, facts, related)
            if among and entry["command"] in BARRED:
                problems.append(f"{entry['site']}: {KINDS[entry['command']]} among related clocks ({text})")
            # Three words at least, as sign-off counts a reason
            reasons = ([entry["reason"]] if len(entry["reason"].split()) >= 3 else [])
            reasons += crossing_reason(config, name, exception)
            if not reasons:
                problems.append(f"{entry['site']}: {KINDS[entry['command']]} has no written reason")
            rows.append(table_row(entry, exception, text, reasons))
        others = sum(1 for call in facts["calls"] if call["command"] not in set(KINDS) | {"create_clock"})
        groups = related.groups(facts["clocks"])
        results.append({"level": level, "mode": name, "corners": facts["corners"], "rows": rows,
                        "problems": problems, "related": groups, "others": others})
    results[-1]["notes"] = notes
    results[-1]["signoff"] = (check.get("status"), check.get("figures", {}).get("exceptions", {}).get("value"))


# OUTPUT

def text_table(result):
    lines = [f"{result['level']}, mode {result['mode']} (corners {', '.join(result['corners'])})",
             "  related clocks: " + ("; ".join(" ".join(group) for group in result["related"]) or "none")]
    heads = ("line", "kind", "from", "to", "through", "value", "class", "endpoints")
    rows = [(row["site"], row["kind"], row["groups"] if row["kind"].startswith("clock groups") else row["from"],
             row["to"], row["through"], row["value"], row["class"], row["covers"]) for row in result["rows"]]
    if rows:
        widths = [max(len(str(row[at])) for row in rows + [heads]) for at in range(len(heads))]
        lines.append("  " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
        for row, entry in zip(rows, result["rows"]):
            lines.append("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            for reason in entry["reasons"] or ["NONE"]:
                lines.append(f"      reason: {reason}")
    else:
        lines.append("  no path exception")
    if result["others"]:
        lines.append(f"  {result['others']} other constraints of the report (case analysis and the like) are not "
                     "path exceptions and are not listed")
    return "\n".join(lines)


def rst_table(result):
    def cell(text, first=False):
        return ("   * - " if first else "     - ") + text

    lines = [f".. list-table:: {result['level']}, mode ``{result['mode']}``", "   :header-rows: 1", ""]
    lines += [cell("Line", True)] + [cell(head) for head in ("Kind", "From", "To", "Value", "Class", "Reason")]
    for row in result["rows"]:
        start = row["groups"] if row["kind"].startswith("clock groups") else row["from"]
        through = f" through {row['through']}" if row["through"] != "none" else ""
        lines += [cell(f"``{row['site']}``", True), cell(row["kind"]), cell(start + through), cell(row["to"]),
                  cell(row["value"]), cell(row["class"]), cell(" ".join(row["reasons"]) or "**none**")]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Lists the timing exceptions that sign-off read and judges them.")
    parser.add_argument("signoff", help="sign-off output folder with one folder for each level (build/signoff)")
    parser.add_argument("--root", default=REPO, help="project root with signoff/*.toml and the constraints")
    parser.add_argument("--level", action="append", help="level name, as signoff/NAME.toml; default all")
    parser.add_argument("--rst", action="store_true", help="print the tables as RST list-tables")
    args = parser.parse_args()

    configs = sorted(path for path in glob.glob(os.path.join(args.root, "signoff", "*.toml"))
                     if not path.endswith((".limits.toml", ".frozen.toml")))
    if args.level:
        configs = [os.path.join(args.root, "signoff", f"{level}.toml") for level in args.level]
    if not configs:
        print(f"FAIL: no sign-off configuration under {os.path.join(args.root, 'signoff')}")
        return 1

    results = []
    errors = []
    for path in configs:
        try:
            judge_level(args.root, args.signoff, path, results)
        except (Unreadable, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            errors.append(f"{os.path.basename(path)}: {error}")

    print(("Rule. " if args.rst else "Rule: ") + RULE)
    print()
    notes = []
    for result in results:
        print(rst_table(result) if args.rst else text_table(result))
        print()
        notes += result.get("notes", [])
        if "signoff" in result:
            status, count = result["signoff"]
            notes.append(f"sign-off's own exceptions check of {result['level']}: {status}, {count} exceptions "
                         "with case analysis counted")
    for note in notes:
        print(f"- {note}" if args.rst else f"note: {note}")
    if notes:
        print()

    problems = errors + [problem for result in results for problem in result["problems"]]
    for problem in problems:
        print(f"{'ERROR' if problem in errors else 'FAIL'}: {problem}")
    count = sum(len(result["rows"]) for result in results)
    if problems:
        plural = "" if len(problems) == 1 else "s"
        print(f"exceptions: FAIL, {len(problems)} problem{plural} ({count} exceptions listed in {len(results)} modes)")
        return 1
    print(f"exceptions: PASS, {count} exceptions in {len(results)} modes, none among related clocks and each "
          "with a written reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
