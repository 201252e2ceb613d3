#!/usr/bin/env python3

import argparse
import re

# Each gate and its complement, with the output pin of both
COMPLEMENT = {
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
}
STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    statements = list(STATEMENT.finditer(text))

    # Nets on the data pins of registers
    data_nets = set()
    for statement in statements:
        if "df" in statement.group(1):
            pins = dict(PIN.findall(statement.group(3)))
            if "D" in pins:
                data_nets.add(pins["D"])

    # The first such gate in the file is changed
    for statement in statements:
        cell, name = statement.group(1), statement.group(2).strip()
        if cell not in COMPLEMENT:
            continue
        other, output, other_output = COMPLEMENT[cell]
        pins = dict(PIN.findall(statement.group(3)))
        if pins.get(output) not in data_nets:
            continue
        body = statement.group(0).replace(cell, other, 1).replace(f".{output}(", f".{other_output}(", 1)
        text = text[:statement.start()] + body + text[statement.end():]
        break
    else:
        raise SystemExit(f"{args.source}: no two-input gate drives a register's data pin")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{name}: {cell} replaced by {other}, output {pins[output]}")


if __name__ == "__main__":
    main()
