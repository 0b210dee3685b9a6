#!/usr/bin/env python3
# Clock-path slew limit guard

import argparse
import re
import sys

NAME = "clock_slew_limit"
SOURCE = re.compile(r"^\s*source\s+(\S+)")
LIMIT = re.compile(r"^\s*set_max_transition\b.*\s-clock_path\b")


def commands(path):
    """The commands of a Tcl file, continued lines joined and comments dropped."""
    text = open(path).read().replace("\\\n", " ")
    return [line for line in text.splitlines() if not line.lstrip().startswith("#")]


parser = argparse.ArgumentParser(description="Find SDC files that limit the slew on clock paths")
parser.add_argument("sdc", nargs="+", help="constraint files")
arguments = parser.parse_args()

# Read each SDC and the files it sources
# No script of this project measures the slew on the clock tree, so a clock-path limit must fail here until one does.
found = []
read = []
pending = list(arguments.sdc)
while pending:
    path = pending.pop(0)
    if path in read:
        continue
    try:
        lines = commands(path)
    except OSError as error:
        print(f"CHECK FAIL {NAME}: can't read '{path}' ({error})")
        sys.exit(1)
    read.append(path)
    for line in lines:
        if LIMIT.match(line):
            found.append(f"{path}: {' '.join(line.split())}")
        match = SOURCE.match(line)
        if match and not match.group(1).startswith("$"):
            pending.append(match.group(1))
print(f"Clock slew: read {' '.join(read)}", flush=True)
for entry in found:
    print(f"Clock slew: {entry}", flush=True)

figure = f"{len(found)} clock-path slew limits in {len(read)} constraint files"
if found:
    print(f"CHECK FAIL {NAME}: {figure} against none until the clock-tree slew is measured at every corner and mode")
    sys.exit(1)
print(f"CHECK PASS {NAME}: {figure}, so no clock-tree slew measurement is needed")
