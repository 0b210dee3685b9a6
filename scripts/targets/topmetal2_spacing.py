#!/usr/bin/env python3
# TopMetal2 spacing check (TM2.bR)

import argparse
import sys

import klayout.db as kdb

NAME = "topmetal2_spacing"
TOPMETAL2 = (134, 0)

# Keep the layout open while its shapes are in use
layout = None


def cannot_run(reason):
    print(f"CHECK FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def from_gds(path, cell_name):
    """TopMetal2 of a layout cell, flattened through the cells below it."""
    global layout
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"can't read '{path}' ({error})")
    cell = layout.cell(cell_name)
    if cell is None:
        cannot_run(f"'{path}' has no cell {cell_name}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        cannot_run(f"'{path}' has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    print(f"TopMetal2: {path}, cell {cell_name}", flush=True)
    return kdb.Region(cell.begin_shapes_rec(layer)), layout.dbu


def from_rectangles(path):
    """TopMetal2 from a list of rectangles, one 'x0 y0 x1 y1' in um a line."""
    dbu = 0.001
    region = kdb.Region()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"no rectangle list at '{path}' ({error})")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in line.split())
        except ValueError:
            cannot_run(f"{path}:{number} is not 'x0 y0 x1 y1': {line}")
        region.insert(kdb.DBox(x0, y0, x1, y1).to_itype(dbu))
    print(f"TopMetal2: {path}", flush=True)
    return region, dbu


parser = argparse.ArgumentParser(description="TopMetal2 space next to lines wider than the rule's width")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--gds", help="layout to read")
source.add_argument("--rectangles", help="TopMetal2 rectangles, one 'x0 y0 x1 y1' in um a line")
parser.add_argument("--cell", default="knifefish", help="top cell of the layout")
parser.add_argument("--space", type=float, default=5.0, help="least space in um")
parser.add_argument("--width", type=float, default=5.0, help="a line wider than this in um needs the space")
parser.add_argument("--run", type=float, default=50.0, help="over a parallel run longer than this in um")
arguments = parser.parse_args()

metal, dbu = from_gds(arguments.gds, arguments.cell) if arguments.gds else from_rectangles(arguments.rectangles)
metal.merge()
if metal.is_empty():
    cannot_run("no TopMetal2 shape")

# Keep the parts of each shape wider than the rule's width
half = round(arguments.width / 2 / dbu)
wide = metal.sized(-half).sized(half)
print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} with parts wider than {arguments.width:g} um",
      flush=True)

# Measure space from the wide parts to all TopMetal2 where the facing edges run side by side over the rule's run
# Shielding stays off. With it on, a wide line's own shape in the full layer hides a neighbour that is wide as well.
too_close = metal.separation_check(wide, round(arguments.space / dbu), False, kdb.Region.Euclidian, None,
                                   round(arguments.run / dbu) + 1, None, False)

# Count each place once, since the check finds it from both sides when both lines are wide
places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top, pair.distance())
                 for pair in too_close.each()})
for left, bottom, right, top, distance in places[:20]:
    print(f"TopMetal2: {distance * dbu:.3f} um between ({left * dbu:.3f}, {bottom * dbu:.3f}) and "
          f"({right * dbu:.3f}, {top * dbu:.3f})", flush=True)

violations = len(places)
figure = f"{violations} places under {arguments.space:g} um beside lines wider than {arguments.width:g} um"
if violations:
    print(f"CHECK FAIL {NAME}: {figure} against none over {arguments.run:g} um of parallel run")
    sys.exit(1)
print(f"CHECK PASS {NAME}: {figure} over {arguments.run:g} um of parallel run")
