#!/usr/bin/env python3
import statistics
import sys

from spef_nets import read

first, second, def_file = sys.argv[1:4]
ndr = set()
with open(def_file) as handle:
    for line in handle:
        if "NONDEFAULTRULE " in line and line.lstrip().startswith("- "):
            ndr.add(line.split()[1].replace("\\", ""))
a, b = read(first), read(second)
for label, chosen in (("rule nets", lambda net: net in ndr), ("other nets", lambda net: net not in ndr)):
    nets = [net for net in set(a) & set(b) if chosen(net) and a[net]["total"] > 0]
    ratios = [b[net]["total"] / a[net]["total"] for net in nets]
    total_a = sum(a[net]["total"] for net in nets)
    total_b = sum(b[net]["total"] for net in nets)
    print(f"{label}: {len(nets)} nets, second / first total: median {statistics.median(ratios):.3f}, "
          f"range {min(ratios):.3f} to {max(ratios):.3f}, sums {total_a:.3f} / {total_b:.3f}")
