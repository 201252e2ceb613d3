#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "flow"))

from scan_shift_bench import SCAN_DATA_PIN, Design, read_cell_outputs, read_netlist  # noqa: E402


def instance_span(text, name):
    """Start and end of the statement that places instance NAME."""
    plain = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name) + r"\s"
    found = re.search(r"^\s*\w+\s+" + plain + r"\s*\(", text, re.M)
    if not found:
        raise SystemExit(f"instance {name} not found")
    return found.start(), text.index(");", found.end()) + 2


def set_scan_data(text, name, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\([^()]*\)" % SCAN_DATA_PIN, lambda _: f".{SCAN_DATA_PIN}({net})",
                                 text[start:end])
    if count != 1:
        raise SystemExit(f"instance {name} has no single {SCAN_DATA_PIN} connection")
    return text[:start] + statement + text[end:]


def scan_data(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.%s\(([^()]*)\)" % SCAN_DATA_PIN, text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one chain defect.")
    parser.add_argument("module")
    parser.add_argument("source", help="folder with MODULE.v and MODULE.chains.txt")
    parser.add_argument("target", help="folder for the broken copy")
    parser.add_argument("--defect", choices=("tie", "swap"), required=True,
                        help="tie: one scan input tied low; swap: scan inputs of two flops in two chains swapped")
    parser.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()

    netlist = os.path.join(args.source, f"{args.module}.v")
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    design = Design(read_netlist(netlist, {}), read_cell_outputs(cells))
    module = design.modules[args.module]
    chains = [design.trace(args.module, chain)["flops"] for chain in range(len(module.bits("scan_in")))]
    with open(netlist) as handle:
        text = handle.read()

    members = chains[args.chain]
    if args.defect == "tie":
        victim = members[len(members) // 2]
        text = set_scan_data(text, victim, "1'b0")
        print(f"chain {args.chain}: {victim} scan input tied low")
    else:
        other = (args.chain + 1) % len(chains)
        first = members[len(members) // 3]
        second = chains[other][2 * len(chains[other]) // 3]
        first_net, second_net = scan_data(text, first), scan_data(text, second)
        text = set_scan_data(set_scan_data(text, first, second_net), second, first_net)
        print(f"chains {args.chain} and {other}: scan inputs of {first} and {second} swapped")

    os.makedirs(args.target, exist_ok=True)
    with open(os.path.join(args.target, f"{args.module}.v"), "w") as handle:
        handle.write(text)
    shutil.copy(os.path.join(args.source, f"{args.module}.chains.txt"), args.target)


if __name__ == "__main__":
    main()
