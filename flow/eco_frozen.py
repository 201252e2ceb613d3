#!/usr/bin/env python3
"""Writes the ECO's [frozen] table for sign-off, with the gates that the ECO swept under except."""

import argparse
import sys

HEADER = """\
# Written by flow/eco_frozen.py from the ECO's list of swept gates (make eco-frozen); do not edit.
# The ECO starts from release 1.2's routed top and keeps its ports, pins, outline, placement and
# clock tree. What it adds or removes is listed under except.
[frozen]
start = "build/tolosar_trf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "comparators 16 and 17 of every port can trigger: new mask registers, their match stage and their logic"
except = [
  # new registers
  "u_top_registers.level_mask_ext*",
"""

NEW_MATCH_STAGE = [p * 18 + c for p in range(4) for c in (16, 17)]


def table(swept):
    lines = [HEADER]
    for index in NEW_MATCH_STAGE:
        lines.append(f'  "u_trigger_sequencer.match_stage*{index}*",\n')
    lines.append("  # the patch's gates, clock leaves and diodes, and the repairs' cells, all named so by the ECO\n")
    lines.append('  "eco_*",\n')
    lines.append("  # gates that the patch left without load and swept\n")
    for name in swept:
        lines.append(f'  "{name}",\n')
    lines.append("]\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swept", help="the ECO's report of swept gates, a name and cell a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()

    swept = []
    for number, line in enumerate(open(args.swept), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[1].startswith("sg13g2_"):
            sys.exit(f"{args.swept}:{number}: unparsed line: {line.strip()}")
        swept.append(words[0].replace("\\", ""))
    if not swept:
        sys.exit(f"{args.swept}: no swept gates")
    text = table(sorted(swept))

    if args.check:
        try:
            committed = open(args.out).read()
        except FileNotFoundError:
            sys.exit(f"{args.out} is missing")
        if committed != text:
            sys.exit(f"{args.out} does not list the gates that this build swept: run make eco-frozen")
        print(f"{args.out} lists the {len(swept)} swept gates")
        return
    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out} with {len(swept)} swept gates")


if __name__ == "__main__":
    main()
