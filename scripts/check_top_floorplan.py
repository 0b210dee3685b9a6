#!/usr/bin/env python3
# Top floorplan check

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_top_floorplan: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PARTITION = "channel_partition"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SETTINGS = ["EDGE_MARGIN_UM", "STRIP_MARGIN_UM", "PARTITION_CHANNEL_UM", "SPINE_UM", "KEEPOUT_UM", "SRAM_CHANNEL_UM",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SUPPLY_TOP_LAYER"]
STRIP_PORT = re.compile(r"strip_(hit|phase)\[(\d+)\]$")
EAST_PORT = re.compile(r"(trig_|daq_|scan_out)")
WEST_PORT = re.compile(r"(clk|hclk|rst_n|hresetn|bx_strobe|l1a|test_mode|scan_en|scan_in|h[a-z]+)(\[\d+\])?$")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The keep-out takes no signal wires, so every signal layer is blocked there, while the TopMetal2 supply straps run across
SIGNAL_LAYERS = LAYERS[:-1]
failures = 0


def report(name, faults, detail):
    global failures
    print(f"{'FAIL' if faults else 'PASS'} {name}: {'; '.join(faults[:6]) if faults else detail}", flush=True)
    failures += bool(faults)


def read_settings(path):
    found = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        sys.exit(f"check_top_floorplan: {path} lacks {' '.join(missing)}")
    return found


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def near(a, b, tolerance=0.5):
    return abs(a - b) <= tolerance


def instances(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def check_partitions(block, settings):
    partitions = instances(block, PARTITION)
    if len(partitions) != 4:
        report("partitions", [f"{len(partitions)} instances of {PARTITION}, expected 4"], "")
        return None
    master = partitions[0].getMaster()
    width = um(block, master.getWidth())
    height = um(block, master.getHeight())
    margin = float(settings["EDGE_MARGIN_UM"])
    strip_margin = float(settings["STRIP_MARGIN_UM"])
    channel = float(settings["PARTITION_CHANNEL_UM"])
    spine = float(settings["SPINE_UM"])
    die = box_um(block, block.getDieArea())
    faults = []
    expected_die = (2 * width + 2 * margin + channel, 2 * height + 2 * strip_margin + spine)
    if not (near(die[2], expected_die[0]) and near(die[3], expected_die[1])):
        faults.append(f"die {die[2]:g} x {die[3]:g}, expected {expected_die[0]:g} x {expected_die[1]:g}")
    west, east = margin, margin + width + channel
    south, north = strip_margin, strip_margin + height + spine
    expected = {0: (west, north, "R0"), 1: (east, north, "R0"), 2: (west, south, "MX"), 3: (east, south, "MX")}
    for inst in partitions:
        index = int(re.search(r"(\d+)\D*$", inst.getName()).group(1))
        x, y, orientation = expected[index]
        box = box_um(block, inst.getBBox())
        if not (near(box[0], x) and near(box[1], y)) or inst.getOrient() != orientation:
            faults.append(f"{inst.getName()} at ({box[0]:g}, {box[1]:g}) {inst.getOrient()}, expected ({x:g}, {y:g}) {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    report("partitions", faults, f"four at their expected places, die {die[2]:g} x {die[3]:g} um")
    return (south + height, north)


def check_keepout(block, settings):
    width, height = (float(value) for value in settings["KEEPOUT_UM"].split())
    die = box_um(block, block.getDieArea())
    centre = (die[2] / 4, die[3] / 2)
    expected = (centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2, centre[1] + height / 2)
    faults = []
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    if not any(all(near(a, b) for a, b in zip(found, expected)) for found in blockages):
        faults.append(f"no placement blockage at {expected}")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if all(near(a, b) for a, b in zip(box_um(block, obstruction.getBBox()), expected))}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
    if missing:
        faults.append(f"no routing blockage on {' '.join(missing)}")
    inside = []
    for inst in block.getInsts():
        box = box_um(block, inst.getBBox())
        if box[0] < expected[2] and box[2] > expected[0] and box[1] < expected[3] and box[3] > expected[1]:
            inside.append(inst.getName())
    if inside:
        faults.append(f"{len(inside)} instances inside, first {inside[0]}")
    report("keepout", faults, f"{width:g} x {height:g} um at ({expected[0]:g}, {expected[1]:g}), blocked on every signal layer, empty")
    return expected


def check_srams(block, settings, spine):
    srams = instances(block, SRAM)
    if len(srams) != 4:
        report("srams", [f"{len(srams)} instances of {SRAM}, expected 4"], "")
        return None
    channel = float(settings["SRAM_CHANNEL_UM"])
    faults = []
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in srams}
    lows = sorted({box[1] for box in boxes.values()})
    south_top = max(box[3] for box in boxes.values() if near(box[1], lows[0]))
    north_bottom = min(box[1] for box in boxes.values() if not near(box[1], lows[0]))
    if not near(north_bottom - south_top, channel, 1.0):
        faults.append(f"middle channel {north_bottom - south_top:.2f} um, expected {channel:g}")
    for inst in srams:
        box = boxes[inst.getName()]
        clock = box_um(block, inst.findITerm("A_CLK").getBBox())
        pin_y = (clock[1] + clock[3]) / 2
        if not south_top - 1.0 <= pin_y <= north_bottom + 1.0:
            faults.append(f"{inst.getName()} {inst.getOrient()} has its pins at y = {pin_y:.2f}, away from the channel")
        if spine and (box[1] < spine[0] or box[3] > spine[1]):
            faults.append(f"{inst.getName()} leaves the spine")
    block_box = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                 max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    report("srams", faults, f"2 x 2 block at x {block_box[0]:g} to {block_box[2]:g}, pins facing a {channel:g} um channel")
    return block_box


def pin_centre(block, bterm):
    box = box_um(block, bterm.getBPins()[0].getBBox())
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def port_behind_buffer(net):
    # Step back through the strip's port buffer, if it has one
    if net.getBTerms():
        return net.getBTerms()
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return []
    inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1 or inputs[0].getNet() is None:
        return []
    return inputs[0].getNet().getBTerms()


def check_pins(block, spine):
    die = box_um(block, block.getDieArea())
    faults = []
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    partition_pins = {}
    for inst in instances(block, PARTITION):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and STRIP_PORT.match(iterm.getMTerm().getName()):
                box = box_um(block, iterm.getBBox())
                for bterm in port_behind_buffer(net):
                    partition_pins[bterm.getName()] = (box[0] + box[2]) / 2
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            faults.append(f"{name} has no pin")
            continue
        x, y = pin_centre(block, bterm)
        strip = STRIP_PORT.match(name)
        if strip:
            index = int(strip.group(2)) if strip.group(1) == "hit" else int(strip.group(2)) // 5
            side = "north" if index < 48 else "south"
            edge_y = die[3] if side == "north" else die[1]
            if not near(y, edge_y, 1.0):
                faults.append(f"{name} not on the {side} edge")
            elif name not in partition_pins or not near(x, partition_pins[name], 1.0):
                faults.append(f"{name} at x = {x:.2f} is not in line with its partition pin")
            else:
                counts[side] += 1
            continue
        side = "east" if EAST_PORT.match(name) else "west" if WEST_PORT.match(name) else None
        edge_x = die[2] if side == "east" else die[0]
        if side is None:
            faults.append(f"{name} has no expected side")
        elif not near(x, edge_x, 1.0) or (spine and not spine[0] <= y <= spine[1]):
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {side} edge of the spine")
        else:
            counts[side] += 1
    report("pins", faults, ", ".join(f"{count} {side}" for side, count in counts.items()))


def driving_register(port):
    net = port.getNet()
    for _ in range(4):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        if drivers[0].getMaster().isSequential():
            return drivers[0]
        inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_output_registers(block, sram_box, spine):
    die = box_um(block, block.getDieArea())
    faults = []
    found = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getIoType() != "OUTPUT" or not re.match(r"(trig_|daq_)", name):
            continue
        register = driving_register(bterm)
        if register is None:
            faults.append(f"no register drives {name}")
            continue
        box = box_um(block, register.getBBox())
        if sram_box is None or box[0] < sram_box[2] or box[2] > die[2] or (spine and not spine[0] <= box[1] <= spine[1]):
            faults.append(f"{register.getName()} for {name} at ({box[0]:.1f}, {box[1]:.1f}) is outside the east strip")
        else:
            found += 1
    report("output_registers", faults, f"{found} trigger and DAQ output registers in the east strip")


def check_layers(block, settings):
    faults = []
    if settings["MIN_ROUTING_LAYER"] != "Metal2" or settings["MAX_ROUTING_LAYER"] != "TopMetal1":
        faults.append(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, expected Metal2 to TopMetal1")
    if settings["SUPPLY_TOP_LAYER"] != "TopMetal2":
        faults.append(f"supply top layer {settings['SUPPLY_TOP_LAYER']}, expected TopMetal2")
    signal_layers = LAYERS[LAYERS.index(settings["MIN_ROUTING_LAYER"]):LAYERS.index(settings["MAX_ROUTING_LAYER"]) + 1]
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if supply and layer != settings["SUPPLY_TOP_LAYER"]:
                    faults.append(f"supply pin {bterm.getName()} on {layer}")
                elif not supply and layer not in signal_layers:
                    faults.append(f"pin {bterm.getName()} on {layer}")
    # TopMetal2 lines wider than 5 um need 5 um beside another line over a run of more than 50 um.
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal2":
                    straps.append(box_um(block, wire))
    straps.sort(key=lambda box: box[1])
    close = 0
    for i, first in enumerate(straps):
        for second in straps[i + 1:]:
            if second[1] - first[3] >= 5.0:
                break
            wide = min(first[3] - first[1], first[2] - first[0]) > 5.0 or min(second[3] - second[1], second[2] - second[0]) > 5.0
            run = min(first[2], second[2]) - max(first[0], second[0])
            gap = second[1] - first[3]
            if wide and run > 50.0 and 0.0 < gap < 5.0:
                close += 1
    if close:
        faults.append(f"{close} pairs of TopMetal2 straps closer than 5 um")
    if not straps:
        faults.append("no TopMetal2 straps")
    report("layers", sorted(set(faults)), f"signal pins on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
           f"supply on {settings['SUPPLY_TOP_LAYER']}, {len(straps)} TopMetal2 straps spaced apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--db", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    if not os.path.exists(args.db):
        sys.exit(f"check_top_floorplan: no database {args.db}")
    print(f"check_top_floorplan: {args.db} against {args.config}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()

    spine = check_partitions(block, settings)
    check_keepout(block, settings)
    sram_box = check_srams(block, settings, spine)
    check_pins(block, spine)
    check_output_registers(block, sram_box, spine)
    check_layers(block, settings)

    print(f"check_top_floorplan: {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
