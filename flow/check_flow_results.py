"""Holds the routed layouts to the flow's gates: no router or antenna violation and no negative functional slack,
unless signoff/pending lists the miss under its key."""
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

ROUTE_LINE = re.compile(r"^router violations (\d+)\s+antenna violations (\d+)$")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def read_route(path):
    for line in path.read_text().splitlines():
        match = ROUTE_LINE.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    raise ValueError(f"{path}: no router violation line")


def read_slack(path):
    text = path.read_text()
    figures = {}
    for kind in ("setup", "hold"):
        # a timer warning may stand between the label and the figure
        match = re.search(rf"^func {kind}: .*?worst slack (?:max|min) (-?\d+\.\d+)\s+tns", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no functional {kind} slack line")
        figures[kind] = float(match.group(1))
    return figures


def main(argv):
    if len(argv) < 3:
        print("usage: check_flow_results.py PENDING BUILD_LEVEL_DIR...", file=sys.stderr)
        return 2
    keys = pending_keys(argv[1])
    failures = 0
    for folder in map(Path, argv[2:]):
        level = folder.name
        try:
            route_reports = sorted(folder.glob("reports/*_detail_route_summary.txt"))
            finish_reports = sorted(folder.glob("reports/*_finish_summary.txt"))
            if not route_reports or not finish_reports:
                raise ValueError(f"{folder}: routing or finish summary missing")
            router, antenna = read_route(route_reports[-1])
            slack = read_slack(finish_reports[-1])
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        results = [(f"flow_router_{level}", router, router == 0), (f"flow_antenna_{level}", antenna, antenna == 0),
                   (f"flow_setup_{level}", slack["setup"], slack["setup"] >= 0.0),
                   (f"flow_hold_{level}", slack["hold"], slack["hold"] >= 0.0)]
        for key, figure, met in results:
            if met:
                print(f"PASS    {key} {figure}")
            elif any(fnmatch(key, pattern) for pattern in keys):
                print(f"PENDING {key} {figure}")
            else:
                print(f"FAIL    {key} {figure}")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
