#!/usr/bin/env python3

import argparse
import re
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the final netlists with the enable of one clock gate inverted.")
    parser.add_argument("source", help="folder with tolosar_trf.v and trf_port.v")
    parser.add_argument("target")
    parser.add_argument("--instance", default="u_clock_unit.u_group_top.u_gate_div2.u_cell")
    args = parser.parse_args()

    source, target = Path(args.source), Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "trf_port.v", target)
    text = (source / "tolosar_trf.v").read_text()

    found = re.search(r"^\s*sg13g2_slgcp_1\s+" + re.escape("\\" + args.instance) + r"\s+\(", text, re.M)
    if not found:
        raise SystemExit(f"clock gate {args.instance} not found")
    end = text.index(");", found.end()) + 2
    statement, count = re.subn(r"\.GATE\(([^()]*)\)", r".GATE(~\1)", text[found.start():end])
    if count != 1:
        raise SystemExit(f"clock gate {args.instance} has no single GATE connection")
    (target / "tolosar_trf.v").write_text(text[:found.start()] + statement + text[end:])
    print(f"{args.instance}: enable inverted")


if __name__ == "__main__":
    main()
