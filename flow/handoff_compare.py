#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join("flow", "handoff_compare.tcl")
DESIGN = "tolosar_trf"
PARTITION = "trf_port"
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_PREFIX = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}   # sign-off's corner names
LIMIT = 0.02

# A hand-off SDC must read in a session that has nothing but the hand-off.
NOT_STANDALONE = [
    (r"(^|[\n;{])\s*source\s", "sources a file"),
    (r"\b(at_mean_arrival|mean_clock_arrival)\b", "calls a sign-off SDC procedure"),
    (r"(^|[\s{\"'])/(opt|work|var|tmp|home|root|usr)/", "names a path on this machine"),
    (r"\$::?env\(", "reads the environment"),
]
REQUIRED = [
    (r"(^|\n)create_clock ", "no clock"),
    (r"(^|\n)set_max_transition -clock_path ", "no clock-path transition limit"),
]


class CompareError(Exception):
    pass


def sdc_problems(text):
    problems = [why for pattern, why in NOT_STANDALONE if re.search(pattern, text)]
    problems += [why for pattern, why in REQUIRED if not re.search(pattern, text)]
    return problems


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF SIDE

def signoff_corner(figures, corner):
    names = {key[len("setup_slack_func_"):-len("_ns")] for key in figures
             if key.startswith("setup_slack_func_") and key.endswith("_ns")}
    matches = [name for name in names if name.startswith(CORNER_PREFIX[corner])]
    if len(matches) != 1:
        raise CompareError(f"sign-off's report has {len(matches)} corners for {corner}: {sorted(names)}")
    return matches[0]


def signoff_figures(report, modes, corners):
    figures = report.get("figures", {})
    found = {}
    for mode in modes:
        for corner in corners:
            name = signoff_corner(figures, corner)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise CompareError(f"sign-off's report has no {key}")
                found[mode, corner, check] = figures[key]
    return found


def mismatched_inputs(report, layout, handoff, corners):
    """The inputs that sign-off read and that differ from those of the hand-off, and the layout of the hand-off."""
    inputs = report.get("inputs", {})
    # sign-off knows the layout by its path in the project; one from elsewhere stands for the top's
    name = os.path.relpath(os.path.abspath(layout), REPO)
    if name.startswith(".."):
        name = f"build/{DESIGN}/final.def"
    pairs = [(name, layout)]
    pairs += [(f"build/{PARTITION}/{PARTITION}_{corner}.lib", os.path.join(handoff, f"{PARTITION}_{corner}.lib"))
              for corner in corners]
    pairs += [(name, os.path.join(REPO, name)) for name in sorted(inputs) if name.startswith("constraints/")]
    wrong = []
    manifest = os.path.join(handoff, "manifest.txt")
    if not os.path.exists(manifest):
        wrong.append(f"{manifest} is missing")
    elif os.path.exists(layout):
        with open(manifest) as handle:
            built = {line.split()[0] for line in handle if "/" in line}
        if sha256(layout) not in built:
            wrong.append(f"the hand-off was not built from {layout}")
    for name, path in pairs:
        if name not in inputs:
            wrong.append(f"{name} is not among sign-off's inputs")
        elif not os.path.exists(path):
            wrong.append(f"{path} is missing")
        elif sha256(path) != inputs[name]:
            wrong.append(f"{path} differs from the {name} that sign-off read")
    return wrong


# HAND-OFF SIDE

def run_session(timer, handoff, mode, corner, sdc, out):
    result = os.path.join(out, f"{mode}_{corner}.txt")
    log = os.path.join(out, f"{mode}_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    env = {**os.environ, "HANDOFF": os.path.abspath(handoff), "MODE": mode, "CORNER": corner,
           "RESULT": os.path.abspath(result)}
    if sdc:
        env["SDC"] = os.path.abspath(sdc)
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(timer) + [SESSION], cwd=REPO, env=env, stdout=handle,
                              stderr=subprocess.STDOUT, check=False).returncode
    slacks = {}
    if code == 0 and os.path.exists(result):
        with open(result) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("setup", "hold"):
                    slacks[words[0]] = float(words[1])
    if set(slacks) != {"setup", "hold"}:
        with open(log) as handle:
            tail = "".join(handle.readlines()[-5:])
        raise CompareError(f"the {mode} session at {corner} gave no slack (exit {code}, {log}):\n{tail}")
    return slacks


# TABLE

def compare(signoff, fresh):
    rows = []
    for (mode, corner, check), reference in signoff.items():
        value = fresh[mode, corner][check]
        difference = value - reference
        share = abs(difference) / abs(reference) if reference else (0.0 if difference == 0 else float("inf"))
        rows.append({"mode": mode, "corner": corner, "check": check, "signoff_ns": reference, "handoff_ns": value,
                     "difference_ns": difference, "difference_pct": 100 * share, "within": share <= LIMIT})
    return rows


def table(rows):
    header = ("mode", "corner", "check", "sign-off (ns)", "hand-off (ns)", "difference (ns)", "difference", "result")
    lines = [[row["mode"], row["corner"], row["check"], f"{row['signoff_ns']:+.4f}", f"{row['handoff_ns']:+.4f}",
              f"{row['difference_ns']:+.4f}", f"{row['difference_pct']:.2f}%", "PASS" if row["within"] else "FAIL"]
             for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off in plain sessions and compares with sign-off.")
    parser.add_argument("--check-sdc", nargs="+", metavar="SDC", help="only check that these SDC files stand alone")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}/report.json")
    parser.add_argument("--layout", default=f"build/{DESIGN}/final.def", help="the DEF the hand-off was built from")
    parser.add_argument("--timer", default="sta -no_splash -exit", help="command that runs a Tcl timing script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=f"build/{DESIGN}/handoff/compare")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="time MODE with FILE instead")
    args = parser.parse_args()

    if args.check_sdc:
        failed = False
        for path in args.check_sdc:
            with open(path) as handle:
                problems = sdc_problems(handle.read())
            for problem in problems:
                print(f"{path}: {problem}")
            failed = failed or bool(problems)
        return 1 if failed else 0

    try:
        overrides = dict(item.split("=", 1) for item in args.sdc)
        if set(overrides) - set(args.modes):
            raise CompareError(f"--sdc names a mode that is not compared: {sorted(set(overrides) - set(args.modes))}")
        for mode in args.modes:
            sdc = overrides.get(mode, os.path.join(args.handoff, f"{DESIGN}.{mode}.sdc"))
            with open(sdc) as handle:
                problems = sdc_problems(handle.read())
            if problems:
                raise CompareError(f"{sdc} does not stand alone: {', '.join(problems)}")
        with open(args.signoff) as handle:
            report = json.load(handle)
        wrong = mismatched_inputs(report, args.layout, args.handoff, CORNERS)
        if wrong:
            raise CompareError("sign-off's report is not of this hand-off:\n  " + "\n  ".join(wrong))
        signoff = signoff_figures(report, args.modes, CORNERS)

        os.makedirs(args.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            jobs = {(mode, corner): pool.submit(run_session, args.timer, args.handoff, mode, corner,
                                                overrides.get(mode), args.out)
                    for mode in args.modes for corner in CORNERS}
            fresh = {key: job.result() for key, job in jobs.items()}
    except (CompareError, OSError, ValueError) as error:
        print(f"HANDOFF COMPARE ERROR: {error}")
        return 2

    rows = compare(signoff, fresh)
    text = table(rows)
    print(f"sign-off: {args.signoff} ({report.get('verdict', 'no verdict')})")
    print(f"hand-off: {args.handoff}, timed by '{args.timer}'")
    print(text)
    with open(os.path.join(args.out, "compare.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(args.out, "compare.json"), "w") as handle:
        json.dump({"signoff": args.signoff, "handoff": args.handoff, "limit_pct": 100 * LIMIT, "rows": rows}, handle,
                  indent=1)
    failed = [row for row in rows if not row["within"]]
    if failed:
        print(f"HANDOFF COMPARE FAIL: {len(failed)} of {len(rows)} figures are off sign-off's by more than "
              f"{100 * LIMIT:.0f}%")
        return 1
    print(f"HANDOFF COMPARE PASS: {len(rows)} figures within {100 * LIMIT:.0f}% of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
