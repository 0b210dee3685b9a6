#!/usr/bin/env python3
# Upper bound on the supply grid's average current density, from the static analysis's branch currents
#
# Sign-off's static drop analysis writes the current of every resistor of each supply net (ir/NET.current.csv, in
# amperes). This check bounds the current density of each layer without any geometry: a wire is at least its
# layer's minimum width, and a via array has at least one cut. So the largest current on a layer over that layer's
# minimum width, and the largest current between two layers through a single cut, can only overstate the density.
# Each bound is compared with the layer's DCCURRENTDENSITY AVERAGE in the kit's technology LEF (mA per um of width
# for a routing layer, mA per cut for a cut layer), as given, with no derating for temperature or lifetime.
# A level whose analysis feeds it over all of its pin shapes carries no current on its pin layer there. For such a
# layer, the level's whole supply current (sign-off's power at its workload over the supply voltage) through one wire
# of minimum width bounds it instead.
# Signal nets (RMS and peak current) are not judged here.

import argparse
import csv
import json
import re
import sys

NAME = "em_bound"

# Metal layers from the bottom, and the cut layer between two adjacent ones
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def cannot_run(reason):
    print(f"CHECK FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def technology(path):
    """Minimum width (um) and average current limit (mA per um or per cut) of each layer."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        cannot_run(f"no technology LEF at '{path}' ({error})")
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", body, re.M)
        if kind and limit:
            layers[name] = {"type": kind.group(1), "width": float(width.group(1)) if width else None,
                            "limit": float(limit.group(1))}
    for name in {layer for pair in CUTS for layer in pair} | set(CUTS.values()):
        if name not in layers:
            cannot_run(f"the technology LEF at '{path}' gives no DCCURRENTDENSITY AVERAGE for {name}")
        if layers[name]["type"] == "ROUTING" and not layers[name]["width"]:
            cannot_run(f"the technology LEF at '{path}' gives no minimum WIDTH for {name}")
    return layers


def largest_currents(path):
    """Largest branch current (A) on each metal layer and between each pair of adjacent layers."""
    largest = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                cannot_run(f"'{path}' does not start with the branch-current header {HEADER}")
            count = 0
            for line, row in enumerate(rows, start=2):
                try:
                    first, second, current = row[0], row[3], abs(float(row[6]))
                except (IndexError, ValueError):
                    cannot_run(f"line {line} of '{path}' is not a branch current: {row}")
                if len(row) != len(HEADER):
                    cannot_run(f"line {line} of '{path}' has {len(row)} fields: {row}")
                if first not in LAYER_ORDER or second not in LAYER_ORDER:
                    cannot_run(f"line {line} of '{path}' names a layer without a current limit: {row}")
                if first == second:
                    key = first
                else:
                    pair = tuple(sorted((first, second), key=LAYER_ORDER.index))
                    if pair not in CUTS:
                        cannot_run(f"line {line} of '{path}' joins {first} and {second}, which no single cut layer joins")
                    key = CUTS[pair]
                largest[key] = max(largest.get(key, 0.0), current)
                count += 1
    except OSError as error:
        cannot_run(f"no branch currents at '{path}' ({error})")
    if count == 0:
        cannot_run(f"'{path}' holds no branch current")
    return largest, count


parser = argparse.ArgumentParser(description="Bound the supply grid's average current density on every layer")
parser.add_argument("--lef", required=True, help="the kit's technology LEF")
parser.add_argument("--currents", nargs="+", required=True, metavar="LEVEL:NET:CSV",
                    help="branch currents of one supply net at one level, from sign-off's static drop analysis")
parser.add_argument("--whole", nargs="*", default=[], metavar="LEVEL:LAYER:REPORT",
                    help="bound a pin layer by the level's whole current, from its sign-off report.json")
parser.add_argument("--supply-volts", type=float, default=1.2, help="supply voltage of the power figure")
arguments = parser.parse_args()

layers = technology(arguments.lef)
misses = []
worst = None
for entry in arguments.currents:
    parts = entry.split(":", 2)
    if len(parts) != 3:
        cannot_run(f"'{entry}' is not LEVEL:NET:CSV")
    level, net, path = parts
    largest, count = largest_currents(path)
    for layer in LAYER_ORDER + list(CUTS.values()):
        if layer not in largest:
            continue
        current_ma = largest[layer] * 1e3
        rule = layers[layer]
        if rule["type"] == "ROUTING":
            density, unit = current_ma / rule["width"], "mA/um"
            how = f"{current_ma:.4f} mA over {rule['width']:g} um"
        else:
            density, unit = current_ma, "mA/cut"
            how = f"{current_ma:.4f} mA through one cut"
        ratio = density / rule["limit"]
        print(f"EM bound: {level} {net} {layer} {how} = {density:.4f} {unit}, limit {rule['limit']:g} {unit} "
              f"({100 * ratio:.1f}%)", flush=True)
        if worst is None or ratio > worst[0]:
            worst = (ratio, f"{level} {net} {layer} at {100 * ratio:.1f}% of its limit")
        if ratio > 1.0:
            misses.append(f"{level} {net} {layer} {density:.4f} {unit} against {rule['limit']:g}")
    print(f"EM bound: {level} {net} read {count} branch currents from {path}", flush=True)

for entry in arguments.whole:
    parts = entry.split(":", 2)
    if len(parts) != 3:
        cannot_run(f"'{entry}' is not LEVEL:LAYER:REPORT")
    level, layer, path = parts
    if layer not in LAYER_ORDER:
        cannot_run(f"'{layer}' is not a metal layer with a current limit")
    try:
        with open(path) as stream:
            report = json.load(stream)
        power_mw = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        cannot_run(f"no power figure of {level} in '{path}' ({error!r})")
    # A configuration of the level (release 1.1's ECO) names the level's design as its top
    if level not in (report.get("name"), report.get("top")):
        cannot_run(f"the report at '{path}' is of {report.get('name')}, not of {level}")
    rule = layers[layer]
    current_ma = power_mw / arguments.supply_volts
    density = current_ma / rule["width"]
    ratio = density / rule["limit"]
    print(f"EM bound: {level} {layer} whole current {power_mw:.3f} mW / {arguments.supply_volts:g} V = "
          f"{current_ma:.3f} mA over {rule['width']:g} um = {density:.4f} mA/um, limit {rule['limit']:g} mA/um "
          f"({100 * ratio:.1f}%)", flush=True)
    if worst is None or ratio > worst[0]:
        worst = (ratio, f"{level} {layer} whole current at {100 * ratio:.1f}% of its limit")
    if ratio > 1.0:
        misses.append(f"{level} {layer} whole current {density:.4f} mA/um against {rule['limit']:g}")

if misses:
    print(f"CHECK FAIL {NAME}: {len(misses)} bound(s) over the limit: {'; '.join(misses)}")
    sys.exit(1)
print(f"CHECK PASS {NAME}: worst {worst[1]}")
