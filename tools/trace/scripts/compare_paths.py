#!/usr/bin/env python3
import argparse
import re

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$")
LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s*(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library \w+ time|"
                  r"output external delay|input external delay|clock source latency|clock network delay.*|"
                  r"data arrival time|data required time|slack.*)\s*$")


def read(path):
    """The path of least slack in a report, which holds one path for each group that the pins reach."""
    with open(path) as handle:
        text = handle.read()
    paths = [parse(("Startpoint:" + part).splitlines()) for part in text.split("Startpoint:")[1:]]
    paths = [path for path in paths if path["launch"] and "slack" in path["terms"]]
    if not paths:
        raise SystemExit(f"{path}: no path")
    return min(paths, key=lambda path: path["terms"]["slack"])


def parse(lines):
    report = {"launch": [], "capture": [], "terms": {}, "start": None, "end": None}
    side = "launch"
    for line in lines:
        if line.startswith("Startpoint:"):
            report["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            report["end"] = line.split()[1]
        row = ROW.match(line)
        if row:
            values = row.group(1).split()
            report[side].append({"pin": row.group(5), "edge": row.group(4), "cell": row.group(6),
                                 "delay": float(row.group(2)), "time": float(row.group(3)),
                                 "slew": float(values[-1]) if values else None,
                                 "cap": float(values[-2]) if len(values) > 1 else None})
            continue
        term = LINE.match(line)
        if term:
            name = term.group(3)
            if name == "data arrival time":
                report["terms"].setdefault("arrival", float(term.group(2)))
                side = "capture"
            elif name == "data required time":
                report["terms"].setdefault("required", float(term.group(2)))
            elif name.startswith("slack"):
                report["terms"]["slack"] = float(term.group(2))
            elif name not in ("clock source latency",):
                report["terms"].setdefault(f"{side}: {name}", float(term.group(1) or 0.0))
    return report


def clock_at(rows, instance):
    """Arrival at the first pin of the instance (its clock pin, for a register), and the row's index."""
    for index, row in enumerate(rows):
        if instance and row["pin"].startswith(instance + "/"):
            return index, row["time"]
    return None, None


def figures(report):
    found = {}
    index, launch = clock_at(report["launch"], report["start"])
    if launch is not None:
        found["launch clock at startpoint"] = launch
        found["data path"] = report["terms"]["arrival"] - launch
    _, capture = clock_at(report["capture"], report["end"])
    if capture is not None:
        found["capture clock at endpoint"] = capture
    found.update(report["terms"])
    return found


def compare(first, second, names):
    print(f"{'':>44} {names[0]:>10} {names[1]:>10} {'second-first':>12}")
    print(f"{'startpoint':>44} {first['start']} / {second['start']}")
    print(f"{'endpoint':>44} {first['end']} / {second['end']}")
    one, two = figures(first), figures(second)
    for key in list(one) + [key for key in two if key not in one]:
        a, b = one.get(key), two.get(key)
        text = f"{b - a:+12.4f}" if a is not None and b is not None else ""
        print(f"{key:>44} {fmt(a, 10)} {fmt(b, 10)} {text}")
    for side in ("launch", "capture"):
        print(f"\n{side} side, stage by stage: time, and the step of the difference")
        print(f"{'pin':<52} {'edge':>4} {'time 1':>8} {'time 2':>8} {'diff':>8} {'step':>8} "
              f"{'slew 1':>7} {'slew 2':>7} {'cap 1':>7} {'cap 2':>7}")
        rows_b = {}
        for row in second[side]:
            rows_b.setdefault(row["pin"], row)
        last = 0.0
        for row in first[side]:
            other = rows_b.pop(row["pin"], None)
            if other is None:
                print(f"{row['pin']:<52} {row['edge']:>4} {row['time']:8.4f} {'only 1':>8}")
                continue
            diff = other["time"] - row["time"]
            print(f"{row['pin']:<52} {row['edge'] + other['edge']:>4} {row['time']:8.4f} {other['time']:8.4f} "
                  f"{diff:+8.4f} {diff - last:+8.4f} {fmt(row['slew'])} {fmt(other['slew'])} "
                  f"{fmt(row['cap'])} {fmt(other['cap'])}")
            last = diff
        for pin, row in rows_b.items():
            print(f"{pin:<52} {row['edge']:>4} {'only 2':>8} {row['time']:8.4f}")


def fmt(value, width=7):
    return f"{value:{width}.4f}" if value is not None else " " * (width - 1) + "-"


def unscoped(report, scope):
    """Pins inside a partition copy named as in the partition alone."""
    if scope:
        for side in ("launch", "capture"):
            for row in report[side]:
                row["pin"] = row["pin"].removeprefix(scope + "/")
        for key in ("start", "end"):
            report[key] = report[key].removeprefix(scope + "/")
    return report


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Lines up two timing reports of one path, pin by pin.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", nargs=2, default=["1", "2"])
    parser.add_argument("--scope", help="partition instance whose prefix is taken off both reports' pins")
    args = parser.parse_args()
    compare(unscoped(read(args.first), args.scope), unscoped(read(args.second), args.scope), args.names)
