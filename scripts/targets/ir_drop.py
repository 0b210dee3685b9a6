#!/usr/bin/env python3
# Static IR drop across both levels

import argparse
import json
import re
import sys

NAME = "ir_drop"
DROP = re.compile(r"^([0-9.eE+-]+) % ")


def cannot_run(reason):
    print(f"CHECK FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def level_drops(level, path):
    """Worst static drop of each supply net at one level, in percent of the supply, from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"no sign-off report of {level} at '{path}' ({error})")
    # A configuration of the level (release 1.1's ECO) names the level's design as its top
    if level not in (report.get("name"), report.get("top")):
        cannot_run(f"the report at '{path}' is of {report.get('name')}, not of {level}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        cannot_run(f"the sign-off report of {level} at '{path}' has no ir section")
    drops = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item["text"])
        if item["status"] == "error" or not match:
            cannot_run(f"{level} {net} has no measured drop: {item['text']}")
        drops[net] = float(match.group(1))
        print(f"IR drop: {level} {net} {drops[net]:.3f}% ({item['status']} at its own level: {item['text']})", flush=True)
    if not drops:
        cannot_run(f"the ir section of {level} at '{path}' names no supply net")
    return drops


parser = argparse.ArgumentParser(description="Add the static drops of the partition and the top on each rail")
parser.add_argument("--partition", required=True, help="sign-off report.json of the partition")
parser.add_argument("--top", required=True, help="sign-off report.json of the top")
parser.add_argument("--limit", type=float, required=True, help="limit on the sum, in percent of the supply")
arguments = parser.parse_args()

# Read each level's drops
partition = level_drops("channel_partition", arguments.partition)
top = level_drops("knifefish", arguments.top)
if partition.keys() != top.keys():
    cannot_run(f"the levels name different supply nets: {sorted(partition)} and {sorted(top)}")

# Add them rail by rail
# The partition's drop is measured from its own supply pins, which the top feeds, so the two drops add.
sums = {net: partition[net] + top[net] for net in sorted(top)}
for net, total in sums.items():
    print(f"IR drop: {net} {partition[net]:.3f}% + {top[net]:.3f}% = {total:.3f}%", flush=True)
worst = max(sums, key=sums.get)
figure = f"{worst} {sums[worst]:.3f}% of the supply across both levels"
if sums[worst] > arguments.limit:
    print(f"CHECK FAIL {NAME}: {figure} against at most {arguments.limit:g}%")
    sys.exit(1)
print(f"CHECK PASS {NAME}: {figure}")
