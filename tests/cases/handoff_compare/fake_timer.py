#!/usr/bin/env python3
import json
import os
import sys

# Stands in for the timing session: writes the slack that the case gives for this mode and corner, and
# fails where the case gives none.
with open(os.environ["FAKE_SLACKS"]) as handle:
    slacks = json.load(handle)
key = f"{os.environ['MODE']} {os.environ['CORNER']}"
if key not in slacks:
    print(f"Error: no slack for {key}")
    sys.exit(1)
with open(os.environ["RESULT"], "w") as handle:
    for check in ("setup", "hold"):
        handle.write(f"{check} {slacks[key][check]:.6f}\n")
