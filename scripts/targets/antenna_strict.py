#!/usr/bin/env python3
# Antennas across the partitions' edges, by a stricter reading of the kit's antenna deck
#
# The partition's abstract carries no antenna figures, so a net that leaves a partition can break the rule at the
# gates inside it while the router's check passes. Sign-off's antenna check does not see those nets, and the kit's
# antenna deck passes most of them: it counts a gate as protected by any diode on its net (a driver's diffusion
# counts as one), even one that only a higher metal joins. This reading counts a diode only from the metal step at
# which it joins the gate, so each step's ratio is judged without a diode that is not yet connected. It reads the
# top's own GDS, which holds the four partitions' layout.
#
#   deck KIT_DECK OUT        write the stricter deck, from the kit's own at run time (nothing of the kit is kept)
#   judge LYRDB              list the deck's findings, and fail on any beyond the allowance below
#   long-wire KIT_GDS OUT    write a bad input: an inverter whose input carries a long Metal1 wire and whose
#                            diode only Metal2 joins
#
# The judge takes the allowance that the sign-off tool's notes give this reading: a cumulative metal ratio up to 220,
# against the kit's 200, may stand. Each such gate is listed with its ratio. A metal ratio over 220, or a finding of
# any other rule (poly, contact, via, diode), fails.

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

NAME = "antenna_strict"

# Each edit of the kit's deck: the text it must find exactly once, and what replaces it
EDITS = [
    # No diode counts for the whole net at once
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each metal step's ratio sees the diodes that the layers up to that step join
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.M)
# Rule groups that the judge must find in the report, so that a deck that ran only in part fails
CATEGORIES = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2"]
# The cumulative ratio that each metal step's rule judges, as the deck names it
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
ALLOWANCE = 220.0
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def write_deck(kit_deck, out):
    try:
        with open(kit_deck) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"no antenna deck at '{kit_deck}' ({error})")
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds '{old}' {count} times, not once: the stricter reading cannot be made")
        text = text.replace(old, new)
    if len(SCRIPT_DIR.findall(text)) != 1:
        fail("the kit's deck does not set script_dir once")
    # The deck finds its rule values beside itself
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text = SCRIPT_DIR.sub(lambda match: f"{match.group(1)}script_dir = '{folder}'", text)
    with open(out, "w") as stream:
        stream.write(text)
    print(f"Antenna strict: deck {out} from {kit_deck}, {len(EDITS)} edits and the rule folder")


def judge(lyrdb):
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report at '{lyrdb}' ({error})")
    names = [element.text for element in root.iter("category") for element in element.findall("name")]
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"the report at '{lyrdb}' lacks the rule groups {missing}: the deck did not run through")
    items = root.find("items")
    if items is None:
        fail(f"the report at '{lyrdb}' has no items section")
    counts = {}
    allowed = {}
    over = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon: ")), None)
        if shape is None:
            fail(f"a finding of {category} in {cell} has no polygon: {values}")
        where = re.search(r"\(([-0-9.]+),([-0-9.]+)", shape)
        location = f"({where.group(1)}, {where.group(2)}) in {cell}" if where else f"{shape} in {cell}"
        step = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if step not in METAL_RATIOS:
            over.append(f"{category} at {location}")
            continue
        ratios = dict(match.groups() for match in map(VALUE.match, values) if match)
        if METAL_RATIOS[step] not in ratios:
            fail(f"a finding of {category} at {location} gives no {METAL_RATIOS[step]}: {values}")
        ratio = float(ratios[METAL_RATIOS[step]])
        if ratio > ALLOWANCE:
            over.append(f"{category} at {location} ratio {ratio:.1f}")
            continue
        # A gate stays over the limit at every step above the first, so list it once, at its worst ratio
        first, worst = allowed.get(location, (step, 0.0))
        allowed[location] = (first, max(worst, ratio))
    print(f"Antenna strict: {len(names)} rule groups read from {lyrdb}")
    for category, count in sorted(counts.items()):
        print(f"Antenna strict: {category} {count} finding(s)")
    for location, (first, worst) in sorted(allowed.items()):
        print(f"Antenna strict: gate at {location}, from {first} on, ratio up to {worst:.1f} (within {ALLOWANCE:g})")
    if over:
        fail(f"{len(over)} finding(s) over a metal ratio of {ALLOWANCE:g} or of another rule: {'; '.join(over[:5])}")
    print(f"CHECK PASS {NAME}: no finding over a metal ratio of {ALLOWANCE:g} in {len(names)} rule groups, "
          f"{len(allowed)} gate(s) between 200 and {ALLOWANCE:g}")


def long_wire(kit_gds, out):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(kit_gds)
    except RuntimeError as error:
        fail(f"no cell layout at '{kit_gds}' ({error})")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        fail(f"'{kit_gds}' lacks sg13g2_inv_1 or sg13g2_antennanp")
    top = layout.create_cell("antenna_long_wire")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(0, 0))))
    units = round(1 / layout.dbu)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(round(x0 * units), round(y0 * units), round(x1 * units),
                                                         round(y1 * units)))

    # A Metal1 wire 0.3 um wide and 300 um long from input A (Metal1 at x 0.31 to 0.625, y 1.52 to 1.85) to the
    # west, clear of the supply rails: 90 um2 on a gate of about 0.24 um2 is a ratio near 370
    box(8, -300, 1.55, 0.5, 1.85)
    # A diode 5 um to the east (its pin A on Metal1 at x 0.38 to 0.63, y 1.13 to 2.68), joined to A only through
    # Via1 and Metal2, so that at the Metal1 step the gate has no diode yet
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(5 * units, 0))))
    box(19, 0.37, 1.60, 0.56, 1.79)
    box(19, 5.41, 1.60, 5.60, 1.79)
    box(10, 0.30, 1.50, 5.70, 1.90)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    print(f"Antenna strict: bad input {out}, sg13g2_inv_1 with a 300 um Metal1 wire on A and a diode joined on Metal2")


if len(sys.argv) < 3:
    fail("usage: antenna_strict.py deck KIT_DECK OUT | judge LYRDB | long-wire KIT_GDS OUT")
command = sys.argv[1]
if command == "deck" and len(sys.argv) == 4:
    write_deck(sys.argv[2], sys.argv[3])
elif command == "judge" and len(sys.argv) == 3:
    judge(sys.argv[2])
elif command == "long-wire" and len(sys.argv) == 4:
    long_wire(sys.argv[2], sys.argv[3])
else:
    fail(f"unknown command line {sys.argv[1:]}")
