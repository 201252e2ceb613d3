#!/usr/bin/env python3
import os
import re
import sys

# Every setup uncertainty goes up by 0.1 ns, which takes 0.1 ns off each setup slack.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()


def raise_uncertainty(match):
    return f"{match.group(1)}{float(match.group(2)) + 0.1:.6f}"


text, count = re.subn(r"(set_clock_uncertainty -setup )([0-9.]+)", raise_uncertainty, text)
if not count:
    sys.exit(f"{source} has no setup uncertainty to raise")
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {count} setup uncertainties raised by 0.1 ns")
