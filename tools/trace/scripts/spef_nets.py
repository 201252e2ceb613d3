#!/usr/bin/env python3
import re
import sys


def read(path):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                found = re.match(r"^(\*\d+)\s+(\S+)", line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                current = names.get(name, name.replace("\\", ""))
                nets[current] = {"total": float(total), "ground": 0.0, "coupling": 0.0, "res": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = section = None
            elif current and section and line.strip() and not line.startswith("*"):
                words = line.split()
                if section == "cap":
                    nets[current]["coupling" if len(words) == 4 else "ground"] += float(words[-1])
                elif section == "res":
                    nets[current]["res"] += float(words[-1])
    return nets


def main():
    first, second = read(sys.argv[1]), read(sys.argv[2])
    wanted = sys.argv[3:]
    common = sorted(set(first) & set(second))
    print(f"nets {len(first)} / {len(second)}, common {len(common)}")
    print(f"only in the first {sorted(set(first) - set(second))[:10]}")
    print(f"only in the second {sorted(set(second) - set(first))[:10]}")
    same = sum(1 for net in common if first[net] == second[net])
    print(f"identical totals, caps and resistances: {same} of {len(common)}")
    sums = [sum(table[net][key] for net in common) for table in (first, second) for key in ("total", "res")]
    print(f"sum of totals {sums[0]:.4f} / {sums[2]:.4f}, sum of resistances {sums[1]:.1f} / {sums[3]:.1f}")
    worst = sorted(common, key=lambda net: -abs(first[net]["total"] - second[net]["total"]))[:10]
    for net in worst + [net for net in wanted if net in common]:
        print(net, first[net], second[net])


if __name__ == "__main__":
    main()
