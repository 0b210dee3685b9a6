#!/usr/bin/env python3
# Channel partition floorplan check

import argparse
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SETTINGS = ["MAX_UTILIZATION_PCT", "PIN_ZONE_X", "CLOCK_PIN_X", "SRAM_CHANNEL_UM", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "SUPPLY_TOP_LAYER", "SCAN_CHAINS"]
NOT_CELL_AREA = re.compile(r"sg13g2_(fill|decap|antennanp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
STRIP_PORT = re.compile(r"strip_(hit|phase)\[(\d+)\]")
failures = 0


def report(name, failed, detail):
    global failures
    print(f"{'FAIL' if failed else 'PASS'} {name}: {detail}", flush=True)
    failures += bool(failed)


def read_settings(path):
    # Let make evaluate the settings, since some are derived from the outline
    rule = "print-settings:\n\t@" + ";".join(f"echo '{name}=$({name})'" for name in SETTINGS) + "\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "print-settings"],
                            input=rule, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: make could not read {path}: {result.stderr.strip()}")
    found = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if not found.get(name, "").strip()]
    if missing:
        sys.exit(f"check_floorplan: {path} lacks {' '.join(missing)}")
    return {name: value.strip() for name, value in found.items()}


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def check_utilization(block, limit):
    core = block.getCoreArea()
    cells = 0.0
    srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams += area(block, inst.getBBox())
        elif not NOT_CELL_AREA.match(master.getName()):
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    free = area(block, core) - srams
    utilization = 100.0 * cells / free
    report("utilization", utilization > limit,
           f"{utilization:.1f}% of the free core ({cells:.0f} of {free:.0f} um2), limit {limit}%")


def pin_row_y(inst):
    # The pin row is the master's south edge, so its height in the placed frame tells which way it faces.
    box = inst.getBBox()
    clock = inst.findITerm("A_CLK").getBBox()
    return (clock.yMin() + clock.yMax()) / 2, box


def check_srams(block, channel):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    if len(srams) != 2:
        report("srams", True, f"{len(srams)} instances of {SRAM}, expected 2")
        return
    lower, upper = sorted(srams, key=lambda inst: inst.getBBox().yMin())
    lower_pins, lower_box = pin_row_y(lower)
    upper_pins, upper_box = pin_row_y(upper)
    faults = []
    for inst, box in ((lower, lower_box), (upper, upper_box)):
        if abs(box.xMin() - core.xMin()) > block.getDbUnitsPerMicron():
            faults.append(f"{inst.getName()} is not on the west core edge")
    if abs(lower_box.yMin() - core.yMin()) > block.getDbUnitsPerMicron():
        faults.append(f"{lower.getName()} is not on the inner core edge")
    if lower.getOrient() != "MX" or upper.getOrient() != "R0":
        faults.append(f"orientations {lower.getOrient()} and {upper.getOrient()}, planned MX below and R0 above")
    if not (lower_pins > (lower_box.yMin() + lower_box.yMax()) / 2 and upper_pins < (upper_box.yMin() + upper_box.yMax()) / 2):
        faults.append("pin rows do not face each other")
    gap = microns(block, upper_box.yMin() - lower_box.yMax())
    if gap < channel or gap > channel + 4.0:
        faults.append(f"channel {gap:.2f} um, planned {channel} um")
    report("srams", faults, "; ".join(faults) or
           f"inner west corner, {lower.getOrient()} below and {upper.getOrient()} above, channel {gap:.2f} um")


def check_pins(block, zone, clock_x):
    die = block.getDieArea()
    west, east = zone
    inner = []
    strips = []
    strips_order = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = bterm.getBPins()
        if not bpins:
            inner.append(f"{bterm.getName()} has no pin")
            continue
        box = bpins[0].getBBox()
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        name = bterm.getName()
        match = STRIP_PORT.match(name)
        if match:
            if box.yMax() != die.yMax():
                strips.append(f"{name} is not on the outer edge")
            index = int(match.group(2)) if match.group(1) == "hit" else int(match.group(2)) // 5
            strips_order.append((index, match.group(1) == "phase", x, name))
            continue
        if box.yMin() != die.yMin():
            inner.append(f"{name} is not on the inner edge")
        elif not west <= x <= east:
            inner.append(f"{name} at x = {x:.2f} is outside the zone")
        if name == "clk" and abs(x - clock_x) > 1.0:
            inner.append(f"clk at x = {x:.2f}, planned {clock_x}")
    strips_order.sort()
    for before, after in zip(strips_order, strips_order[1:]):
        if before[0] != after[0] and after[2] <= before[2]:
            strips.append(f"{after[3]} lies west of {before[3]}")
    report("inner_pins", inner, "; ".join(inner[:5]) or f"all in x {west:g} to {east:g} on the inner edge")
    report("strip_pins", strips, "; ".join(strips[:5]) or f"{len(strips_order)} on the outer edge in strip order")


def check_layers(block, settings):
    faults = []
    if settings["MIN_ROUTING_LAYER"] not in ("Metal1", "Metal2"):
        faults.append(f"lowest routing layer {settings['MIN_ROUTING_LAYER']}")
    if settings["MAX_ROUTING_LAYER"] != "Metal5":
        faults.append(f"highest routing layer {settings['MAX_ROUTING_LAYER']}, planned Metal5")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer != settings["SUPPLY_TOP_LAYER"]:
                    faults.append(f"supply pin {bterm.getName()} on {layer}")
                elif not supply and layer not in allowed:
                    faults.append(f"pin {bterm.getName()} on {layer}")
    report("layers", faults, "; ".join(sorted(set(faults))[:5]) or
           f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, supply pins on {settings['SUPPLY_TOP_LAYER']}")


def scan_loads(net):
    # Repair puts buffers and hold delay cells on chain nets, so follow the net through them.
    found = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def buffered_ports(net):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
            output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
            if output.getNet() is not None:
                ports += buffered_ports(output.getNet())
    return ports


def check_chains(block, chains):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD")}
    lengths = []
    faults = []
    seen = set()
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            faults.append(f"chain {chain} has no scan ports")
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        while net is not None and length <= len(scan_flops):
            following = scan_loads(net)
            if not following and last is not None and scan_out.getName() in buffered_ports(net):
                break
            if len(following) != 1:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            last = following[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        if last is not None and re.search(r"stage1|sync", last.findITerm("Q").getNet().getName()):
            faults.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
        lengths.append(length)
    if seen != scan_flops:
        faults.append(f"{len(scan_flops - seen)} scan flops on no chain")
    report("scan_chains", faults, "; ".join(faults) or f"{chains} chains of {' '.join(map(str, lengths))} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--db", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    if not os.path.exists(args.db):
        sys.exit(f"check_floorplan: no database {args.db}")
    print(f"check_floorplan: {args.db} against {args.config}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()

    check_utilization(block, float(settings["MAX_UTILIZATION_PCT"]))
    check_srams(block, float(settings["SRAM_CHANNEL_UM"]))
    check_pins(block, [float(value) for value in settings["PIN_ZONE_X"].split()], float(settings["CLOCK_PIN_X"]))
    check_layers(block, settings)
    check_chains(block, int(settings["SCAN_CHAINS"]))

    print(f"check_floorplan: {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
