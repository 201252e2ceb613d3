#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import fnmatch
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import layout  # noqa: E402

PARTITION = "trf_port"
TOP = "tolosar_trf"
INSTANCES = ["u_port0", "u_port1", "u_port2", "u_port3"]
RELATED = ["clk_src", "clk_div2", "clk_div4"]
PARTITION_CLOCKS = ["clk_src", "clk_div2"]
CORNERS = ["slow", "fast"]
SLEW_CORNERS = ["slow", "typical", "fast"]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
KIT_LEF = os.path.join("$FLOW_HOME", "platforms", "ihp-sg13g2", "lef")
SRAM_LEF = os.path.join("$PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LIMITS OF THE PLAN
INSERTION_NS = 5.1
INSERTION_TOP_NS = 2.0
INSERTION_PARTITION_NS = 2.8
SKEW_INSIDE_NS = 0.6
SKEW_ACROSS_NS = 0.8
UTILIZATION = 0.62
UTILIZATION_BAND = 0.03     # the flow's band at the final stage
CHANNEL_UM = 40.0
KEEPOUT_SIZE_UM = 200.0
KEEPOUT_OFFSET_UM = (500.0, 300.0)


class CannotRun(Exception):
    pass


# TABLE

class Table:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending
        self.notes = []

    def add(self, key, passed, figure, limit, detail=""):
        result = "PASS" if passed else "FAIL"
        if not passed and any(fnmatch.fnmatchcase(key, row) for row in self.pending):
            result = "PENDING"
        self.rows.append((key, figure, limit, result, detail))

    def error(self, key, reason):
        self.rows.append((key, "-", "-", "ERROR", reason))

    def info(self, key, figure, detail):
        self.rows.append((key, figure, "-", "info", detail))

    def at_most(self, key, value, limit, unit, detail=""):
        self.add(key, value <= limit, f"{value:.3f} {unit}", f"<= {limit:g} {unit}", detail)

    def at_least(self, key, value, limit, unit, detail=""):
        self.add(key, value >= limit, f"{value:.3f} {unit}", f">= {limit:g} {unit}", detail)

    def failed(self):
        return [row for row in self.rows if row[3] in ("FAIL", "ERROR")]

    def text(self):
        heads = ("check", "figure", "limit", "result", "detail")
        widths = [max(len(str(row[i])) for row in self.rows + [heads]) for i in range(4)]
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(heads, widths + [0])).rstrip()]
        lines.append("  ".join("-" * width for width in widths + [6]))
        for row in self.rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths + [0])).rstrip())
        lines += [f"note: {note}" for note in self.notes]
        for key in self.pending:
            matched = [row for row in self.rows if fnmatch.fnmatchcase(row[0], key)]
            if matched and not any(row[3] == "PENDING" for row in matched):
                lines.append(f"note: the pending row {key} covers nothing that misses and can go")
        results = [row[3] for row in self.rows]
        count = {result: results.count(result) for result in ("PASS", "info", "PENDING", "FAIL", "ERROR")}
        lines.append(f"{count['PASS']} met, {count['info']} for information, {count['PENDING']} pending, "
                     f"{count['FAIL']} missed, {count['ERROR']} could not run")
        return "\n".join(lines)


def read_pending(path):
    """Keys of the project's own rows: those without a colon."""
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.append(words[0])
    return keys


# TOOL RUNS

RUNNING = set()


def launch(command, timeout, env=None, capture=True, shell=False):
    """Runs a command in a session of its own, so that a time-out ends its tools too and not only
    its shell. Returns the exit code, or None after a time-out, and the output."""
    process = subprocess.Popen(command, cwd=REPO, env={**os.environ, **(env or {})}, shell=shell, text=True,
                               stdout=subprocess.PIPE if capture else None,
                               stderr=subprocess.STDOUT if capture else None, start_new_session=True)
    RUNNING.add(process)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(process)
        process.communicate()
        return None, ""
    finally:
        RUNNING.discard(process)
    return process.returncode, output or ""


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_job(command, env, log, timeout):
    """Runs one tool job. Returns None, or why it failed."""
    started = time.monotonic()
    try:
        code, output = launch(command, timeout, env)
    except OSError as error:
        return f"cannot start: {error}"
    if code is None:
        return f"timed out after {timeout} s ({log})"
    if code != 0:
        tail = output.strip().splitlines()[-3:]
        return f"exit {code} after {time.monotonic() - started:.0f} s ({log}): " + " | ".join(tail)
    return None


def extraction_jobs(args, views):
    lefs = [os.path.expandvars(os.path.join(SRAM_LEF, macro + ".lef")) for macro in MACROS]
    jobs = {}
    for level, extra in ((PARTITION, []), (TOP, [os.path.join(args.build, PARTITION, PARTITION + ".lef")])):
        given = args.partition_def if level == PARTITION else args.top_def
        def_file = given or os.path.join(args.build, level, "final.def")
        log = os.path.join(views, f"{level}.log")
        env = {"CHECK_LEVEL": level, "CHECK_OUT": views, "CHECK_DEF": def_file, "CHECK_LEFS": " ".join(lefs + extra)}
        missing = [path for path in [def_file] + extra if not os.path.exists(os.path.join(REPO, path))]
        jobs[level] = (env, log, missing)
    return jobs


def timing_sessions(modes, views, folder):
    """The main mode, the first, also reports the clock trees."""
    sessions = {}
    for mode, sdc in modes:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            sessions[name] = (mode, corner, {
                "CHECK_CORNER": corner, "CHECK_VIEWS": views, "CHECK_TOP": TOP, "CHECK_PARTITION": PARTITION,
                "CHECK_RELATED": " ".join(RELATED), "CHECK_MACROS": " ".join(MACROS), "CHECK_SDC": " ".join(sdc),
                "CHECK_CLOCKS": "1" if mode == modes[0][0] else "0",
                "CHECK_REPORT": os.path.join(folder, f"{name}.txt"), "CHECK_PATHS": os.path.join(folder, f"{name}.rpt")},
                os.path.join(folder, f"{name}.log"))
    return sessions


def read_modes(path):
    """The modes that sign-off times the top in, with their constraints."""
    with open(os.path.join(REPO, path), "rb") as handle:
        config = tomllib.load(handle)
    modes = [(entry["name"], entry["sdc"]) for entry in config.get("mode", [])]
    if not modes:
        raise CannotRun(f"{path} has no [[mode]]")
    return modes


# TIMING REPORTS

def read_report(path):
    """Parses a flat timing report. Every line must be known, and the report must end with 'end'."""
    if not os.path.exists(path):
        raise CannotRun(f"no report {path}")
    report = {"instances": None, "unannotated": None, "slack": {}, "slew": None, "domain": {}, "insertion": {},
              "boundary": {}, "crossing": {}}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if ended:
                raise ValueError("text after the end")
            if not words:
                raise ValueError("empty line")
            kind = words[0]
            if kind.startswith("#"):
                continue
            if kind == "instances":
                report["instances"] = words[1:]
            elif kind == "unannotated" and len(words) == 2:
                report["unannotated"] = int(words[1])
            elif kind == "slack" and len(words) == 5 and words[1] in ("setup", "hold"):
                report["slack"][words[1]] = (float(words[2]), float(words[3]), words[4])
            elif kind == "clock_slew" and len(words) == 3:
                report["slew"] = (float(words[1]), words[2])
            elif kind == "domain" and len(words) == 7:
                report["domain"][(words[1], words[2])] = (int(words[3]), float(words[4]), words[5], words[6])
            elif kind == "insertion" and len(words) == 6:
                report["insertion"][(words[1], words[2])] = (int(words[3]), float(words[4]), words[5])
            elif kind == "boundary" and len(words) == 4:
                report["boundary"][(words[1], words[2])] = float(words[3])
            elif kind == "crossing" and len(words) == 6:
                report["crossing"][words[1]] = (int(words[2]), float(words[3]), words[4], words[5])
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise CannotRun(f"{path} line {number} unparsed ({error}): {line.strip()[:120]}") from None
    if not ended:
        raise CannotRun(f"{path} ends early, without 'end'")
    if report["instances"] != INSTANCES:
        raise CannotRun(f"{path}: partition instances {report['instances']}, expected {' '.join(INSTANCES)}")
    if report["unannotated"] is None or set(report["slack"]) != {"setup", "hold"}:
        raise CannotRun(f"{path}: no parasitics count or slack")
    return report


def need(key, found):
    if found is None:
        raise CannotRun(f"the report has no figure for {key}")
    return found


def judge_slack(table, report, mode, corner):
    missing = report["unannotated"]
    table.add(f"flat_parasitics_{corner}_{mode}", missing == 0, f"{missing} nets", "0 nets",
              "loaded nets without parasitics")
    for check in ("setup", "hold"):
        worst, total, endpoint = report["slack"][check]
        table.at_least(f"flat_{check}_{corner}_{mode}", worst, 0.0, "ns", f"TNS {total:.3f} ns, worst at {endpoint}")


def judge_clocks(table, report, corner):
    for clock in PARTITION_CLOCKS:
        for instance in INSTANCES:
            key = f"skew_{clock}_{instance}_{corner}"
            count, spread, first, last = need(key, report["domain"].get((clock, instance)))
            table.at_most(key, spread, SKEW_INSIDE_NS, "ns", f"{count} registers, {first} to {last}")
    for clock in RELATED:
        key = f"skew_{clock}_all_{corner}"
        count, spread, first, last = need(key, report["domain"].get((clock, "all")))
        table.at_most(key, spread, SKEW_ACROSS_NS, "ns", f"{count} registers on all levels, {first} to {last}")

    for group in INSTANCES + [f"{instance}_across" for instance in INSTANCES] + ["top"]:
        key = f"crossing_{group}_{corner}"
        count, skew, launch, capture = need(key, report["crossing"].get(group))
        limit = SKEW_INSIDE_NS if group in INSTANCES else SKEW_ACROSS_NS
        if count == 0:
            table.add(key, False, "no pairs", f"<= {limit:g} ns", "no crossing flops found")
        else:
            table.at_most(key, abs(skew), limit, "ns", f"{count} pairs, worst {skew:+.3f} ns from {launch} to {capture}")

    for clock in RELATED:
        key = f"insertion_{clock}_{corner}"
        count, latest, pin = need(key, report["insertion"].get((clock, "all")))
        table.at_most(key, latest, INSERTION_NS, "ns", f"{count} registers, latest {pin}")
    for clock in PARTITION_CLOCKS:
        key = f"insertion_top_{clock}_{corner}"
        pins = [(need(key, report["boundary"].get((clock, instance))), instance) for instance in INSTANCES]
        latest, instance = max(pins)
        table.at_most(key, latest, INSERTION_TOP_NS, "ns", f"to the partition pins, latest at {instance}/{clock}")
        key = f"insertion_partition_{clock}_{corner}"
        shares = []
        for instance in INSTANCES:
            count, deepest, pin = need(key, report["insertion"].get((clock, instance)))
            shares.append((deepest - report["boundary"][(clock, instance)], pin))
        share, pin = max(shares)
        table.at_most(key, share, INSERTION_PARTITION_NS, "ns", f"from the partition pin, latest {pin}")

    slew, pin = need("clock_slew", report["slew"])
    limit = clock_slew_limit()
    if limit is None:
        table.notes.append(f"clock-pin slew {slew:.3f} ns at the {corner} corner ({pin}) is not judged: no file in "
                           "constraints/ limits clock-path slew")
    else:
        table.at_most(f"clock_slew_{corner}", slew, limit, "ns", f"worst register clock pin {pin}")


def clock_slew_limit():
    """The tightest clock-path slew limit in the constraints, or None."""
    limits = []
    folder = os.path.join(REPO, "constraints")
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sdc"):
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    words = line.split("#")[0].split()
                    if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                        limits += [float(word) for word in words if re.fullmatch(r"\d+(\.\d*)?", word)][:1]
    return min(limits) if limits else None


def run_timing(table, args, modes, slew_modes, meanwhile):
    """Extracts both levels, times the flat design and reads the clock trees of each level in every
    mode and corner, and judges the reports. meanwhile runs while the tools do."""
    views = args.views or os.path.join(args.out, "views")
    folder = os.path.join(args.out, "timing")
    slew_folder = os.path.join(args.out, "clock_slew")
    for path in ([] if args.views else [views]) + [folder, slew_folder]:
        shutil.rmtree(os.path.join(REPO, path), ignore_errors=True)
        os.makedirs(os.path.join(REPO, path))
    workers = min(args.threads, 4)
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        try:
            failed = run_sessions(pool, workers, table, args, modes, slew_modes, views, folder, slew_folder, meanwhile)
        except BaseException:
            # The tools run in sessions of their own, which an interrupt does not reach
            for process in list(RUNNING):
                stop(process)
            raise
    if failed is None:
        return
    if modes:
        timing_checks(table, modes, folder, failed)
    if slew_modes:
        slew_checks(table, slew_modes, slew_folder, failed)


def run_sessions(pool, workers, table, args, modes, slew_modes, views, folder, slew_folder, meanwhile):
    """Returns the names of the sessions that failed, or None if an extraction did."""
    shell = shlex.split(args.shell)
    extracted = {}
    for level, (env, log, missing) in ({} if args.views else extraction_jobs(args, views)).items():
        if missing:
            table.error(f"extract_{level}", f"missing {' '.join(missing)}")
            continue
        command = shell + [str(max(1, args.threads // 2)), log, os.path.join("signoff", "checks", "extract.tcl")]
        extracted[level] = pool.submit(run_job, command, env, log, args.timeout)
    failures = {level: job.result() for level, job in extracted.items()}
    for level, failure in failures.items():
        if failure:
            table.error(f"extract_{level}", failure)
    if not args.views and (len(extracted) < 2 or any(failures.values())):
        meanwhile()
        return None

    threads = str(max(1, args.threads // workers))
    jobs = {}
    if modes:
        script = os.path.join("signoff", "checks", "flat_timing.tcl")
        for name, (_, _, env, log) in timing_sessions(modes, views, folder).items():
            jobs[f"flat_{name}"] = pool.submit(run_job, shell + [threads, log, script], env, log, args.timeout)
    if slew_modes:
        script = os.path.join("signoff", "checks", "clock_slew.tcl")
        for key, (env, log) in slew_sessions(table, args, slew_modes, views, slew_folder).items():
            jobs[key] = pool.submit(run_job, shell + [threads, log, script], env, log, args.timeout)
    meanwhile()
    failed = []
    for name, job in jobs.items():
        failure = job.result()
        if failure:
            table.error(name, failure)
            failed.append(name)
    return failed


def timing_checks(table, modes, folder, failed=()):
    for mode, _ in modes:
        for corner in CORNERS:
            if f"flat_{mode}_{corner}" in failed:
                continue
            path = os.path.join(folder, f"{mode}_{corner}.txt")
            try:
                report = read_report(os.path.join(REPO, path))
                judge_slack(table, report, mode, corner)
                if mode == modes[0][0]:
                    judge_clocks(table, report, corner)
            except CannotRun as error:
                table.error(f"flat_{mode}_{corner}", str(error))


# CLOCK-TREE SLEW
# Each level is timed alone from its own layout, the top with the partition's timing views, and
# every pin of every clock tree is held to the clock-path limit of its constraints.

def typical_parasitics(views, level, folder):
    """The extraction scales the nominal capacitance up for slow and down for fast by the same share,
    so the typical corner takes the mean of their units."""
    units = {}
    for corner in ("slow", "fast"):
        path = os.path.join(REPO, views, f"{level}_{corner}.spef")
        with open(path) as handle:
            head = handle.read(4096)
        found = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", head, re.M)
        if not found:
            raise CannotRun(f"{path} has no *C_UNIT line")
        units[corner] = (float(found.group(1)), found.group(2))
    if units["slow"][1] != units["fast"][1]:
        raise CannotRun(f"the slow and fast parasitics of {level} differ in their unit")
    with open(os.path.join(REPO, views, f"{level}_slow.spef")) as handle:
        text = handle.read()
    nominal = (units["slow"][0] + units["fast"][0]) / 2
    text = re.sub(r"^\*C_UNIT\s+\S+", f"*C_UNIT {nominal:g}", text, count=1, flags=re.M)
    path = os.path.join(folder, f"{level}_typical.spef")
    with open(os.path.join(REPO, path), "w") as handle:
        handle.write(text)
    return path


def slew_sessions(table, args, slew_modes, views, folder):
    sessions = {}
    for level, modes in slew_modes.items():
        blocks = [PARTITION] if level == TOP else []
        for corner in SLEW_CORNERS:
            if corner == "typical":
                try:
                    spef = typical_parasitics(views, level, folder)
                except (OSError, CannotRun) as error:
                    for mode, _ in modes:
                        table.error(f"clock_tree_slew_{level}_{corner}_{mode}", f"no typical parasitics: {error}")
                    continue
            else:
                spef = os.path.join(views, f"{level}_{corner}.spef")
            block_libs = [os.path.join(args.build, block, f"{block}_{corner}.lib") for block in blocks]
            missing = [path for path in [spef, os.path.join(views, f"{level}.v")] + block_libs
                       if not os.path.exists(os.path.join(REPO, path))]
            for mode, sdc in modes:
                key = f"clock_tree_slew_{level}_{corner}_{mode}"
                if missing:
                    table.error(key, f"missing {' '.join(missing)}")
                    continue
                sessions[key] = ({
                    "CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_NETLIST": os.path.join(views, f"{level}.v"),
                    "CHECK_SPEF": spef, "CHECK_SDC": " ".join(sdc), "CHECK_MACROS": " ".join(MACROS),
                    "CHECK_BLOCKS": " ".join(blocks), "CHECK_BLOCK_LIBS": " ".join(block_libs),
                    "CHECK_REPORT": os.path.join(folder, f"{level}_{corner}_{mode}.txt")},
                    os.path.join(folder, f"{level}_{corner}_{mode}.log"))
    return sessions


def read_slew_report(path):
    """Parses a clock-tree slew report. Every line must be known, and the report must end with 'end'."""
    if not os.path.exists(path):
        raise CannotRun(f"no report {path}")
    report = {"limits": {}, "pins": None, "worst": None, "over": [], "unmeasured": []}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if ended:
                raise ValueError("text after the end")
            if not words:
                raise ValueError("empty line")
            kind = words[0]
            if kind == "limit" and len(words) == 3:
                report["limits"][words[1]] = None if words[2] == "none" else float(words[2])
            elif kind == "over" and len(words) == 4:
                report["over"].append((float(words[1]), float(words[2]), words[3]))
            elif kind in ("unclocked", "unreached", "bare") and len(words) == 2:
                report["unmeasured"].append((kind, words[1]))
            elif kind in ("unlimited", "noslew") and len(words) >= 2:
                report["unmeasured"].append((kind, words[1]))
            elif kind == "pins" and len(words) == 11:
                names = ("total", "source", "port", "driver", "gate", "sink", "stray", "registers", "macros", "blocks")
                report["pins"] = dict(zip(names, (int(word) for word in words[1:])))
            elif kind == "worst" and len(words) == 4:
                report["worst"] = (float(words[1]), float(words[2]), words[3])
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise CannotRun(f"{path} line {number} unparsed ({error}): {line.strip()[:120]}") from None
    if not ended:
        raise CannotRun(f"{path} ends early, without 'end'")
    if report["pins"] is None:
        raise CannotRun(f"{path} has no pin count")
    return report


def judge_slew(table, key, report):
    pins = report["pins"]
    limits = [value for value in report["limits"].values() if value is not None]
    if not limits:
        table.error(key, "the constraints set no clock-path slew limit")
        return
    if report["unmeasured"]:
        kinds = collections.Counter(kind for kind, _ in report["unmeasured"])
        named = {"unclocked": "without a clock", "unreached": "clock pins off every tree", "bare": "without parasitics",
                 "unlimited": "without a limit", "noslew": "without a slew"}
        table.error(key, ", ".join(f"{count} {named[kind]}" for kind, count in kinds.items())
                    + f", such as {report['unmeasured'][0][1]}")
        return
    if pins["sink"] == 0 or report["worst"] is None:
        table.error(key, f"{pins['total']} tree pins and {pins['sink']} sinks found")
        return
    slew, limit, pin = report["worst"]
    detail = (f"{pins['total']} pins ({pins['registers']} register, {pins['macros']} SRAM and {pins['blocks']} partition "
              f"clock pins, {pins['gate']} cell inputs, {pins['source'] + pins['driver']} drivers), worst {pin}")
    if report["over"]:
        over = sorted(report["over"], reverse=True)
        detail += f"; {len(over)} over, " + ", ".join(entry[2] for entry in over[:3])
    table.add(key, not report["over"], f"{slew:.3f} ns", f"<= {min(limits):g} ns", detail)


def slew_checks(table, slew_modes, folder, failed=()):
    for level, modes in slew_modes.items():
        for corner in SLEW_CORNERS:
            for mode, _ in modes:
                key = f"clock_tree_slew_{level}_{corner}_{mode}"
                if key in failed or any(row[0] == key for row in table.rows):
                    continue
                try:
                    judge_slew(table, key, read_slew_report(os.path.join(REPO, folder, f"{level}_{corner}_{mode}.txt")))
                except CannotRun as error:
                    table.error(key, str(error))


# LAYOUT

def layout_checks(table, args):
    expand = os.path.expandvars
    lefs = args.lef or ([expand(os.path.join(KIT_LEF, name)) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
                        + [expand(os.path.join(SRAM_LEF, macro + ".lef")) for macro in MACROS]
                        + [os.path.join(args.build, PARTITION, PARTITION + ".lef")])
    def_files = {PARTITION: args.partition_def or os.path.join(args.build, PARTITION, "final.def"),
                 TOP: args.top_def or os.path.join(args.build, TOP, "final.def")}
    try:
        library = layout.read_lef([os.path.join(REPO, path) for path in lefs])
    except (OSError, ValueError) as error:
        for level in def_files:
            table.error(f"layout_{level}", f"LEF unread: {error}")
        return

    def chip_keepout(die):
        return layout.keepout_box(die, KEEPOUT_SIZE_UM, KEEPOUT_OFFSET_UM)

    try:
        top = layout.read_def(os.path.join(REPO, def_files[TOP]), library, chip_keepout, skip_masters=(PARTITION,))
    except (OSError, ValueError, KeyError, IndexError) as error:
        table.error(f"layout_{TOP}", f"{def_files[TOP]} unread: {error}")
        top = None

    # The keep-out in the frame of the partition copy that holds it
    partition = None
    try:
        if not top:
            raise CannotRun("the top's layout places the keep-out, and it is unread")
        keepout = chip_keepout(top.die)
        holders = [(name, placed, orient) for name, (master, placed, orient) in top.components.items()
                   if master == PARTITION and placed and layout.overlap(placed, keepout)]
        if len(holders) != 1:
            raise CannotRun(f"the keep-out lies over {len(holders)} partitions, where the check expects one")
        name, placed, orient = holders[0]
        if orient != "N":
            raise CannotRun(f"{name} is placed {orient}, and the check follows only unturned partitions")
        local = (keepout[0] - placed[0], keepout[1] - placed[1], keepout[2] - placed[0], keepout[3] - placed[1])
        partition = layout.read_def(os.path.join(REPO, def_files[PARTITION]), library, lambda die: local)
        partition.holder = name
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        table.error(f"layout_{PARTITION}", f"{def_files[PARTITION]}: {error}")

    for level, design in ((PARTITION, partition), (TOP, top)):
        if design is None:
            continue
        try:
            measured = layout.utilization(design)
        except ValueError as error:
            table.error(f"utilization_{level}", str(error))
        else:
            detail = f"{design.cell_area:.0f} um2 of cells over the rows"
            if level == PARTITION:
                table.add(f"utilization_{level}", abs(measured - UTILIZATION) <= UTILIZATION_BAND + 1e-9,
                          f"{100 * measured:.1f} %", f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_BAND:.0f} %", detail)
            else:
                table.info(f"utilization_{level}", f"{100 * measured:.1f} %",
                           detail + "; not judged, the top's outline follows from the bands")

        found = layout.channels(design, library)
        if found:
            width, first, second = found[0]
            table.at_most(f"channels_{level}", width, CHANNEL_UM, "um",
                          f"{len(found)} channel{'s' if len(found) != 1 else ''}, widest between {first} and {second}")
        else:
            table.add(f"channels_{level}", True, "none", f"<= {CHANNEL_UM:g} um", "no row-free gap between macros")

        gap, nearest = design.near if design.near else (float("inf"), "nothing")
        where = "" if level == TOP else f" in {design.holder}"
        if design.inside:
            table.add(f"keepout_{level}", False, f"{len(design.inside)} inside", "nothing inside",
                      f"such as {design.inside[0]}{where}")
        else:
            table.add(f"keepout_{level}", True, f"{gap:.2f} um clear", "nothing inside", f"nearest {nearest}{where}")


# STEPS

def step_checks(table, args):
    for step in args.step:
        name, _, command = step.partition("=")
        if not command:
            table.error(name, "no command given")
            continue
        started = time.monotonic()
        code, _ = launch(command, args.timeout, capture=False, shell=True)
        if code is None:
            table.error(name, f"timed out after {args.timeout} s: {command}")
        else:
            table.add(name, code == 0, f"exit {code}", "exit 0", f"{command} ({time.monotonic() - started:.0f} s)")


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Runs the project's own checks of the built layouts, prints each figure against its limit, and "
                    "exits 1 on a miss that signoff/pending does not list or on a check that could not run.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--only", default="timing,clock_slew,layout,steps")
    parser.add_argument("--shell", default="bash tools/run_router_tcl.sh",
                        help="runs a Tcl script as SHELL THREADS LOG SCRIPT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--reports", help="judge the timing reports in this folder instead of timing afresh")
    parser.add_argument("--views", help="time the netlists and parasitics in this folder instead of extracting")
    parser.add_argument("--partition-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's and the partition's")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", default=f"signoff/{TOP}.toml")
    parser.add_argument("--partition-config", default=f"signoff/{PARTITION}.toml")
    parser.add_argument("--step", action="append", default=[], help="NAME=COMMAND, a further check that passes on exit 0")
    args = parser.parse_args()

    only = set(args.only.split(","))
    pending = read_pending(os.path.join(REPO, args.pending))
    table = Table(pending)
    floorplan = Table(pending)
    started = time.monotonic()

    def check_layout():
        if "layout" in only:
            layout_checks(floorplan, args)

    modes = slew_modes = None
    if "timing" in only:
        try:
            modes = read_modes(args.config)
        except (OSError, KeyError, tomllib.TOMLDecodeError, CannotRun) as error:
            table.error("flat_timing", f"modes unread: {error}")
    if "clock_slew" in only:
        try:
            slew_modes = {PARTITION: read_modes(args.partition_config), TOP: read_modes(args.config)}
        except (OSError, KeyError, tomllib.TOMLDecodeError, CannotRun) as error:
            table.error("clock_tree_slew", f"modes unread: {error}")
    if args.reports:
        if modes:
            timing_checks(table, modes, args.reports)
        if slew_modes:
            slew_checks(table, slew_modes, args.reports)
    elif modes or slew_modes:
        run_timing(table, args, modes, slew_modes, check_layout)
        check_layout = None
    if check_layout:
        check_layout()
    table.rows += floorplan.rows
    if "steps" in only:
        step_checks(table, args)

    text = table.text()
    print(text)
    print(f"checks took {time.monotonic() - started:.0f} s")
    os.makedirs(os.path.join(REPO, args.out), exist_ok=True)
    with open(os.path.join(REPO, args.out, "checks.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(REPO, args.out, "checks.json"), "w") as handle:
        heads = ("check", "figure", "limit", "result", "detail")
        json.dump([dict(zip(heads, row)) for row in table.rows], handle, indent=1)
    return 1 if table.failed() else 0


def interrupt(number, frame):
    raise KeyboardInterrupt


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, interrupt)
    try:
        sys.exit(main())
    except KeyboardInterrupt:
        # The tools run in sessions of their own, which an interrupt does not reach
        for process in list(RUNNING):
            stop(process)
        sys.exit(130)
