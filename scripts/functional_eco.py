#!/usr/bin/env python3
# Functional ECO patch from a resynthesized netlist

import argparse
import itertools
import json
import math
import sys

STATE_PATTERNS = ("dfrbp", "dllrq", "dlhq", "lgcp", "RM_IHPSG13")
BUFFER_PATTERNS = ("sg13g2_buf_", "sg13g2_dlygate")
ANTENNA_PATTERNS = ("antenna",)
CONTROL_PINS = ("CLK", "RESET_B", "SCE")
STRONG_TREE_PINS = ("RESET_B",)
STRONG_BUFFERS = ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
SMALL_CLOCK_TREE = 32


def is_state(master):
    return any(pattern in master for pattern in STATE_PATTERNS)


def is_buffer(master):
    return master.startswith(BUFFER_PATTERNS)


def is_antenna(master):
    return any(pattern in master for pattern in ANTENNA_PATTERNS)


def database_name(name):
    """Return the database's name for a netlist name: brackets are escaped there."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def log(message):
    print(f"ECO plan: {message}", flush=True)


class Start:
    """The routed start database, as write_connectivity wrote it."""

    def __init__(self, path):
        self.insts = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I":
                    name, master, x, y, status = fields[1:6]
                    self.insts[name] = {"master": master, "x": int(x), "y": int(y), "status": status}
                elif kind == "P":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[(inst, pin)] = (direction, None if net == "-" else net)
                    if net != "-":
                        entry = self.nets.setdefault(net, {"drivers": [], "loads": []})
                        entry["drivers" if direction == "out" else "loads"].append((inst, pin))
                elif kind == "B":
                    name, direction, net, x, y = fields[1:6]
                    self.ports[name] = {"direction": direction, "net": net, "x": int(x), "y": int(y)}
                    entry = self.nets.setdefault(net, {"drivers": [], "loads": []})
                    entry["drivers" if direction == "input" else "loads"].append(("", name))
                else:
                    raise SystemExit(f"ECO plan: unparsed line in {path}: {line.strip()}")

    def location(self, pin):
        inst, name = pin
        if inst == "":
            return (self.ports[name]["x"], self.ports[name]["y"])
        return (self.insts[inst]["x"], self.insts[inst]["y"])

    def logic_loads(self, net):
        return [pin for pin in self.nets.get(net, {"loads": []})["loads"]
                if pin[0] == "" or not is_antenna(self.insts[pin[0]]["master"])]

    def driver(self, net):
        drivers = self.nets.get(net, {"drivers": []})["drivers"]
        return drivers[0] if drivers else None

    def net_of(self, inst, pin):
        return self.pins[(inst, pin)][1]


class Patched:
    """The resynthesized netlist, from Yosys's JSON."""

    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = {}
        for name, cell in module["cells"].items():
            connections = {}
            directions = {}
            for pin, bits in cell["connections"].items():
                labels = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
                for label, bit in zip(labels, bits):
                    connections[label] = [bit]
                    directions[label] = cell["port_directions"][pin]
            self.cells[name] = {"type": cell["type"], "connections": connections, "port_directions": directions}
        self.ports = module["ports"]
        self.bit_names = {}
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    self.bit_names.setdefault(bit, []).append(name if len(bits) == 1 else f"{name}[{index}]")
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
                else:
                    self.loads.setdefault(bit, []).append(("", label))

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"][pin]
        if len(bits) != 1:
            raise SystemExit(f"ECO plan: {cell}/{pin} is not one bit")
        return bits[0]

    def inputs(self, cell):
        cell_data = self.cells[cell]
        return [pin for pin, direction in cell_data["port_directions"].items() if direction == "input"]

    def outputs(self, cell):
        cell_data = self.cells[cell]
        return [pin for pin, direction in cell_data["port_directions"].items() if direction == "output"]

    def output_bits(self):
        result = []
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                result.append((name if len(port["bits"]) == 1 else f"{name}[{index}]", bit))
        return result


class Plan:
    def __init__(self, start, patched, prefix, max_fanout, fanout_buffer, reset_buffer="sg13g2_buf_8"):
        self.start = start
        self.patched = patched
        self.prefix = prefix
        self.max_fanout = max_fanout
        self.fanout_buffer = fanout_buffer
        self.reset_buffer = reset_buffer
        self.serial = 0
        self.new_cells = {}
        self.new_nets = {}
        self.bit_net = {}
        self.connections = []
        self.port_connections = []
        self.removed = []
        self.reused = 0
        self.estimate = 0
        self.collapsed = 0

    def fresh(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}{self.serial}"

    # Match state elements by name, or by the name of the net on their output where synthesis numbered them
    def match_state(self):
        self.names = {}
        self.new_state = []
        for name, cell in self.patched.cells.items():
            if not is_state(cell["type"]):
                continue
            if database_name(name) in self.start.insts:
                self.names[name] = database_name(name)
                continue
            match = None
            for pin in self.patched.outputs(name):
                for net_name in self.patched.bit_names.get(self.patched.pin_bit(name, pin), []):
                    driver = self.start.driver(database_name(net_name))
                    if driver is not None and driver[0] and driver[1] == pin \
                            and is_state(self.start.insts[driver[0]]["master"]):
                        match = driver[0]
            if match is None:
                self.new_state.append(name)
            else:
                self.names[name] = match
        matched = set(self.names.values())
        if len(matched) != len(self.names):
            raise SystemExit("ECO plan: two state elements of the patched netlist match one in the database")
        log(f"{len(self.names)} state elements matched, {len(self.new_state)} new")

    def db(self, name):
        return self.names[name]

    # Find the state elements that are new, and every bit that depends on them
    def find_changes(self):
        self.match_state()
        self.new_inputs = []
        for name, port in self.patched.ports.items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if bit in self.patched.loads and label in self.start.ports:
                    if not self.start.logic_loads(self.start.ports[label]["net"]):
                        self.new_inputs.append(label)
                elif bit in self.patched.loads and label not in self.start.ports:
                    raise SystemExit(f"ECO plan: port {label} is not in the start database")
        tainted = set()
        work = []
        for name in self.new_state:
            for pin in self.patched.outputs(name):
                work.append(self.patched.pin_bit(name, pin))
        for name, port in self.patched.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if label in self.new_inputs:
                    work.append(bit)
        while work:
            bit = work.pop()
            if bit in tainted:
                continue
            tainted.add(bit)
            for cell, pin in self.patched.loads.get(bit, []):
                if cell == "" or is_state(self.patched.cells[cell]["type"]):
                    continue
                for output in self.patched.outputs(cell):
                    work.append(self.patched.pin_bit(cell, output))
        self.tainted = tainted
        self.changed = []
        for name, cell in self.patched.cells.items():
            if not is_state(cell["type"]) or name in self.new_state:
                continue
            for pin in self.patched.inputs(name):
                if self.patched.pin_bit(name, pin) in tainted:
                    self.changed.append((name, pin))
        for label, bit in self.patched.output_bits():
            if bit in tainted:
                self.changed.append(("", label))
        log(f"{len(self.new_state)} new state elements, new inputs {' '.join(self.new_inputs) or 'none'}")
        log(f"{len(self.changed)} changed endpoints: "
            + " ".join(f"{cell}/{pin}" if cell else pin for cell, pin in self.changed))

    # Walk back from a database pin through buffers that serve it alone
    def insertion_pin(self, pin):
        inst, name = pin
        while True:
            if inst == "":
                net = self.start.ports[name]["net"]
            else:
                net = self.start.net_of(inst, name)
            driver = self.start.driver(net)
            loads = self.start.logic_loads(net)
            if driver is None or driver[0] == "" or len(loads) != 1:
                return (inst, name), net
            master = self.start.insts[driver[0]]["master"]
            if not is_buffer(master):
                return (inst, name), net
            inst, name = driver[0], "A"

    # The source of a buffer chain, whose function every net of the chain has
    def buffer_source(self, net):
        while True:
            driver = self.start.driver(net)
            if driver is None or driver[0] == "":
                return net
            if not is_buffer(self.start.insts[driver[0]]["master"]):
                return net
            net = self.start.net_of(driver[0], "A")

    # The database net for a bit of the patched netlist, copying its logic where it is new
    def net_for_bit(self, bit):
        if bit in self.bit_net:
            return self.bit_net[bit]
        if isinstance(bit, str):
            net = self.tie_net(bit)
            self.bit_net[bit] = net
            return net
        kind, name, pin = self.patched.driver[bit]
        if kind == "port":
            net = self.buffered_port_net(self.start.ports[name]["net"])
        elif is_state(self.patched.cells[name]["type"]):
            if name in self.new_state:
                net = self.new_cells[name]["outputs"][pin]
            else:
                net = self.start.net_of(self.db(name), pin)
                if net is None:
                    raise SystemExit(f"ECO plan: {name}/{pin} is open in the start database")
        else:
            net = self.comb_net(name, pin, bit)
        self.bit_net[bit] = net
        return net

    def buffered_port_net(self, net):
        loads = self.start.logic_loads(net)
        if len(loads) == 1 and loads[0][0] and is_buffer(self.start.insts[loads[0][0]]["master"]):
            return self.start.net_of(loads[0][0], "X")
        return net

    def comb_net(self, name, pin, bit):
        cell = self.patched.cells[name]
        if bit not in self.tainted:
            same = self.unchanged_endpoint_net(bit)
            if same is not None:
                self.reused += 1
                return same
        inputs = {input_pin: self.net_for_bit(self.patched.pin_bit(name, input_pin))
                  for input_pin in self.patched.inputs(name)}
        outputs = self.patched.outputs(name)
        self.estimate += 1

        # Synthesis buffers are wires here, since the release flow removes them at the floorplan
        # (REMOVE_ABC_BUFFERS), and the planner buffers new nets for fanout itself
        if is_buffer(cell["type"]) and list(inputs) == ["A"]:
            self.collapsed += 1
            return inputs["A"]
        existing = self.same_gate(cell["type"], inputs, outputs)
        if existing is not None:
            self.reused += 1
            return self.start.net_of(existing, pin)
        new_name = self.fresh("cell")
        nets = {output: self.add_net() for output in outputs}
        self.new_cells[new_name] = {"master": cell["type"], "inputs": inputs, "outputs": nets, "source": name}
        return nets[pin]

    # A bit that an unchanged register or port reads is on that endpoint's database net
    def unchanged_endpoint_net(self, bit):
        for cell, pin in self.patched.loads.get(bit, []):
            if cell == "":
                if ("", cell) in self.changed or cell in self.new_state:
                    continue
            if cell and is_state(self.patched.cells[cell]["type"]) and cell not in self.new_state \
                    and (cell, pin) not in self.changed:
                return self.buffer_source(self.start.net_of(self.db(cell), pin))
        return None

    # A gate of the start database with the same cell and inputs already gives this function
    def same_gate(self, master, inputs, outputs):
        if not inputs or any(net is None or net.startswith(self.prefix) for net in inputs.values()):
            return None
        first_pin, first_net = next(iter(inputs.items()))
        for inst, pin in self.start.nets.get(first_net, {"loads": []})["loads"]:
            if inst == "" or pin != first_pin or self.start.insts[inst]["master"] != master:
                continue
            if all(self.start.net_of(inst, other) == net for other, net in inputs.items()):
                if all(self.start.net_of(inst, output) for output in outputs):
                    return inst
        return None

    def tie_net(self, value):
        if value not in ("0", "1"):
            raise SystemExit(f"ECO plan: constant {value} in the patched netlist")
        name = self.fresh("tie")
        net = self.add_net()
        master, pin = ("sg13g2_tiehi", "L_HI") if value == "1" else ("sg13g2_tielo", "L_LO")
        self.new_cells[name] = {"master": master, "inputs": {}, "outputs": {pin: net}, "source": "constant"}
        return net

    def add_net(self):
        name = self.fresh("net")
        self.new_nets[name] = True
        return name

    # New flip-flops and clock gates, with the cell that their neighbours have in the database
    def add_state(self):
        for name in self.new_state:
            cell = self.patched.cells[name]
            siblings = self.siblings(name)
            if not siblings:
                raise SystemExit(f"ECO plan: {name} has no neighbour of its kind in the start database")
            master = self.start.insts[self.db(siblings[0][0])]["master"]
            outputs = {pin: self.add_net() for pin in self.patched.outputs(name)}
            self.new_cells[name] = {"master": master, "inputs": {}, "outputs": outputs, "source": name,
                                    "siblings": siblings}
        for name in self.new_state:
            entry = self.new_cells[name]
            for pin in self.patched.inputs(name):
                bit = self.patched.pin_bit(name, pin)
                if pin in CONTROL_PINS and bit not in self.tainted:
                    entry["inputs"][pin] = None
                else:
                    entry["inputs"][pin] = self.net_for_bit(bit)
                    self.estimate += 0

    # Old state elements of the same cell that share this element's clock
    def siblings(self, name):
        cell = self.patched.cells[name]
        clock_pin = "CLK"
        bit = self.patched.pin_bit(name, clock_pin)
        result = []
        for other, pin in self.patched.loads.get(bit, []):
            if other and other != name and other not in self.new_state and pin == clock_pin \
                    and self.patched.cells[other]["type"] == cell["type"]:
                result.append((other, pin))
        return result

    # Place new cells among the cells they connect, then pick control nets with room near them
    def place(self):
        anchors = {name: [] for name in self.new_cells}
        links = {name: [] for name in self.new_cells}
        driver_of = {}
        for name, entry in self.new_cells.items():
            for net in entry["outputs"].values():
                driver_of[net] = name
        for name, entry in self.new_cells.items():
            for pin, net in entry["inputs"].items():
                if net is None:
                    continue
                if net in driver_of:
                    links[name].append(driver_of[net])
                    links[driver_of[net]].append(name)
                else:
                    driver = self.start.driver(net)
                    if driver is not None:
                        anchors[name].append(self.start.location(driver))
        for pin, net in self.endpoint_nets:
            if net in driver_of:
                anchors[driver_of[net]].append(self.start.location(pin))
        for port, net in self.port_connections:
            for name, entry in self.new_cells.items():
                if net in entry["inputs"].values():
                    anchors[name].append(self.start.location(("", port)))
        # A new flop on a small gated clock tree sits among the flops of that tree, so that its clock branch is short
        # and it arrives with them
        fixed = {}
        for name in self.new_state:
            siblings = self.new_cells[name].get("siblings", [])
            if 0 < len(siblings) <= SMALL_CLOCK_TREE:
                points = [self.start.location((self.db(sibling), pin)) for sibling, pin in siblings]
                fixed[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        location = dict(fixed)
        for name in self.new_cells:
            if name in fixed:
                continue
            points = anchors[name]
            if points:
                location[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if not location:
            raise SystemExit("ECO plan: no new cell connects to the start database")
        centre = (sum(p[0] for p in location.values()) / len(location),
                  sum(p[1] for p in location.values()) / len(location))
        for name in self.new_cells:
            location.setdefault(name, centre)
        for _ in range(20):
            for name in sorted(self.new_cells):
                if name in fixed:
                    continue
                points = anchors[name] + [location[other] for other in links[name]]
                if points:
                    location[name] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))
        self.location = {name: (int(x), int(y)) for name, (x, y) in location.items()}

    # Connect clock, reset and scan enable of new state elements to a sibling's net that has room. The reset pins
    # share a branch of their own: one strong buffer at their centre on a strong net of the reset tree, which the
    # fanout buffering below splits into groups, so that the tree's own nets take a single new load.
    def control_nets(self):
        used = {}
        reset_pins = [name for name in sorted(self.new_state) if self.new_cells[name]["inputs"].get("RESET_B", 0) is None]
        if reset_pins:
            points = [self.location[name] for name in reset_pins]
            x = int(sum(p[0] for p in points) / len(points))
            y = int(sum(p[1] for p in points) / len(points))
            root = self.fresh("reset")
            branch = self.add_net()
            self.location[root] = (x, y)
            self.new_cells[root] = {"master": self.reset_buffer, "inputs": {"A": None}, "outputs": {"X": branch},
                                    "source": "reset", "siblings": self.new_cells[reset_pins[0]]["siblings"]}
            self.new_cells[root]["inputs"]["A"] = self.nearest_sibling_net(root, "RESET_B", x, y, used)
            for name in reset_pins:
                self.new_cells[name]["inputs"]["RESET_B"] = branch
        for name in sorted(self.new_state):
            entry = self.new_cells[name]
            x, y = self.location[name]
            for pin in [pin for pin, net in entry["inputs"].items() if net is None]:
                entry["inputs"][pin] = self.nearest_sibling_net(name, pin, x, y, used)
            database_pins = {"SCE"} if "SCD" in self.cell_pins(entry["master"]) else set()
            for pin in database_pins:
                if pin not in entry["inputs"]:
                    entry["inputs"][pin] = self.nearest_sibling_net(name, pin, x, y, used)

    def cell_pins(self, master):
        for (inst, pin) in self.start.pins:
            pass
        pins = set()
        for inst, data in self.start.insts.items():
            if data["master"] == master:
                pins = {pin for (other, pin) in self.start.pins if other == inst}
                break
        return pins

    def nearest_sibling_net(self, name, pin, x, y, used, whole_tree=None):
        candidates = set(whole_tree or [])
        for sibling, _ in self.new_cells[name]["siblings"]:
            net = self.start.net_of(self.db(sibling), pin)
            if net is not None and whole_tree is None:
                candidates.add(net)

        # A reset pin takes a net of the reset tree's upper levels, whose strong buffers carry a long branch within
        # the recovery time, where one has room
        if pin in STRONG_TREE_PINS:
            strong = self.strong_tree_nets(candidates)
            if any(self.fanout(net) + used.get(net, 0) < self.max_fanout for net in strong):
                candidates = strong
        # Take the net that already reaches nearest the new cell, so that its new branch is short. Room counts every
        # load of the net, antenna diodes included.
        best = None
        for net in sorted(candidates):
            loads = self.start.logic_loads(net)
            if self.fanout(net) + used.get(net, 0) >= self.max_fanout:
                continue
            distance = min(math.hypot(lx - x, ly - y) for lx, ly in (self.start.location(load) for load in loads))
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None and not whole_tree:
            # Every sibling's net is full: take another leaf of the same buffer tree, a net that drives this pin of
            # other cells and no buffer, so that the signal arrives as late as at the siblings
            tree = set()
            leaves = set()
            work = [self.buffer_source(net) for net in candidates]
            while work:
                net = work.pop()
                if net in tree:
                    continue
                tree.add(net)
                loads = [load for load in self.start.nets.get(net, {"loads": []})["loads"] if load[0]]
                buffers = [inst for inst, _ in loads if is_buffer(self.start.insts[inst]["master"])]
                for inst in buffers:
                    work.append(self.start.net_of(inst, "X"))
                if not buffers and any(load_pin == pin for _, load_pin in loads):
                    leaves.add(net)
            return self.nearest_sibling_net(name, pin, x, y, used, whole_tree=sorted(leaves))
        if best is None:
            raise SystemExit(f"ECO plan: no {pin} net with room for {name}")
        used[best[1]] = used.get(best[1], 0) + 1
        return best[1]

    def fanout(self, net):
        return len(self.start.nets.get(net, {"loads": []})["loads"])

    # The nets of a buffer tree above the given leaves that strong buffers drive
    def strong_tree_nets(self, leaves):
        found = set()
        work = list(leaves)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.start.driver(net)
            if driver is None or driver[0] == "":
                continue
            master = self.start.insts[driver[0]]["master"]
            if not is_buffer(master):
                continue
            if master.startswith(STRONG_BUFFERS):
                found.add(net)
            work.append(self.start.net_of(driver[0], "A"))
        return found

    # Keep start nets within the fanout limit. New loads on a full net move to another net of the same buffer tree
    # (the nearest up its chain first) with room for them all, or go behind a new buffer on the nearest net of that
    # tree with room for one more load.
    def start_net_room(self):
        new_loads = {}
        for name, entry in sorted(self.new_cells.items()):
            for pin, net in sorted(entry["inputs"].items()):
                if net is None or net in self.new_nets or pin in CONTROL_PINS:
                    continue
                new_loads.setdefault(net, []).append((name, pin))
        added = {}
        for net, loads in sorted(new_loads.items()):
            if self.fanout(net) + len(loads) <= self.max_fanout:
                continue
            chain = [net]
            while True:
                driver = self.start.driver(chain[-1])
                if driver is None or driver[0] == "" or not self.start.insts[driver[0]]["master"].startswith("sg13g2_buf_"):
                    break
                chain.append(self.start.net_of(driver[0], "A"))
            tree = []
            work = [chain[-1]]
            while work:
                current = work.pop(0)
                if current in tree:
                    continue
                tree.append(current)
                for inst, pin in self.start.nets.get(current, {"loads": []})["loads"]:
                    if inst and self.start.insts[inst]["master"].startswith("sg13g2_buf_"):
                        work.append(self.start.net_of(inst, "X"))
            points = [self.location[cell] for cell, _ in loads]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)

            def distance(other):
                pins = self.start.logic_loads(other) or [self.start.driver(other)]
                return min(math.hypot(px - x, py - y) for px, py in (self.start.location(pin) for pin in pins))

            order = chain + sorted((other for other in tree if other not in chain), key=distance)
            room = [other for other in order if self.fanout(other) + added.get(other, 0) + len(loads) <= self.max_fanout]
            if room:
                target = room[0]
                for cell, pin in loads:
                    self.new_cells[cell]["inputs"][pin] = target
                added[target] = added.get(target, 0) + len(loads)
                log(f"net {net}: {self.fanout(net)} loads, {len(loads)} new loads taken from {target}")
                continue
            room = [other for other in order if self.fanout(other) + added.get(other, 0) < self.max_fanout]
            if not room or len(loads) > self.max_fanout:
                raise SystemExit(f"ECO plan: no net of the function of {net} has room for {len(loads)} new loads")
            target = room[0]
            buffer = self.fresh("fanout")
            output = self.add_net()
            self.location[buffer] = (int(x), int(y))
            self.new_cells[buffer] = {"master": self.fanout_buffer, "inputs": {"A": target},
                                      "outputs": {"X": output}, "source": "fanout"}
            for cell, pin in loads:
                self.new_cells[cell]["inputs"][pin] = output
            added[target] = added.get(target, 0) + 1
            log(f"net {net}: {self.fanout(net)} loads, {len(loads)} new loads behind a buffer on {target}")

    # Split new nets with too many loads into groups, each behind a buffer near its loads
    def buffer_fanout(self):
        loads_of = {}
        for name, entry in self.new_cells.items():
            for pin, net in entry["inputs"].items():
                if net in self.new_nets:
                    loads_of.setdefault(net, []).append((name, pin))
        limit = self.max_fanout - 2
        for net, loads in sorted(loads_of.items()):
            extra = sum(1 for _, endpoint_net in self.endpoint_nets if endpoint_net == net)
            if len(loads) + extra <= self.max_fanout - 1:
                continue
            ordered = sorted(loads, key=lambda load: (self.location[load[0]][1] // 60000, self.location[load[0]][0]))
            groups = [ordered[index:index + limit] for index in range(0, len(ordered), limit)]
            for group in groups:
                buffer = self.fresh("fanout")
                output = self.add_net()
                points = [self.location[cell] for cell, _ in group]
                self.location[buffer] = (int(sum(p[0] for p in points) / len(points)),
                                         int(sum(p[1] for p in points) / len(points)))
                self.new_cells[buffer] = {"master": self.fanout_buffer, "inputs": {"A": net},
                                          "outputs": {"X": output}, "source": "fanout"}
                for cell, pin in group:
                    self.new_cells[cell]["inputs"][pin] = output
            log(f"net {net}: {len(loads)} loads behind {len(groups)} buffers")

    # Trace the scan chains of the start database
    def trace_chains(self, chains):
        self.chains = []
        for index in range(chains):
            net = self.start.ports[f"scan_in[{index}]"]["net"]
            order = []
            end = f"scan_out[{index}]"
            while True:
                found = self.next_in_chain(net, end)
                if found is None:
                    raise SystemExit(f"ECO plan: chain {index} ends on net {net} after {len(order)} flops")
                if found == "end":
                    break
                order.append(found)
                net = self.start.net_of(found, "Q")
            self.chains.append(order)
        log("start chain lengths " + " ".join(str(len(chain)) for chain in self.chains))

    # The next flop of a chain, or its output port, behind buffers on the flop's output net
    def next_in_chain(self, net, end):
        found = []
        work = [net]
        while work:
            current = work.pop()
            for inst, pin in self.start.nets.get(current, {"loads": []})["loads"]:
                if inst == "" and pin == end:
                    found.append("end")
                elif inst and pin == "SCD":
                    found.append(inst)
                elif inst and is_buffer(self.start.insts[inst]["master"]):
                    work.append(self.start.net_of(inst, "X"))
        if len(found) != 1:
            return None
        return found[0]

    # Put each new scan flop into a chain after a flop on its own clock, and move the ends of neighbouring chains
    # where that alone can't keep the longest chain within three of the shortest
    def stitch(self):
        position = {}
        for index, chain in enumerate(self.chains):
            for place, inst in enumerate(chain):
                position[inst] = index
        options = {}
        for name in sorted(self.new_state):
            entry = self.new_cells[name]
            if "SCE" not in entry["inputs"]:
                continue
            clock = entry["inputs"]["CLK"]
            x, y = self.location[name]
            for sibling, _ in entry["siblings"]:
                inst = self.db(sibling)
                if inst not in position:
                    continue
                same_net = self.start.net_of(inst, "CLK") == clock
                sx, sy = self.start.location((inst, "Q"))
                options.setdefault(name, []).append((not same_net, math.hypot(sx - x, sy - y), inst))
            if name not in options:
                raise SystemExit(f"ECO plan: no chain flop shares a clock with {name}")
        shifts, assignment = self.balance(options)
        chains = self.shifted_chains(shifts)
        self.stitched = []
        for name in sorted(assignment):
            chain = assignment[name]
            inst = min(option for option in options[name] if option[2] in chains[chain])[2]
            place = chains[chain].index(inst) + 1
            while place < len(chains[chain]) and chains[chain][place] in self.new_cells:
                place += 1
            chains[chain].insert(place, name)
            self.stitched.append((name, inst, chain))
        self.chain_lengths = [len(chain) for chain in chains]
        self.chain_shifts = shifts
        self.rewire_chains(chains)
        log("chain lengths after the patch " + " ".join(str(length) for length in self.chain_lengths)
            + ", chain ends moved " + " ".join(str(shift) for shift in shifts))

    # Chains with the first flops of the next chain added to the end, or the last flops given to the next chain
    def shifted_chains(self, shifts):
        chains = [list(chain) for chain in self.chains]
        for boundary, shift in enumerate(shifts):
            lower, upper = chains[boundary], chains[boundary + 1]
            if shift > 0:
                lower.extend(upper[:shift])
                del upper[:shift]
            elif shift < 0:
                upper[:0] = lower[shift:]
                del lower[shift:]
        return chains

    def balance(self, options):
        names = sorted(options)
        count = len(self.chains)
        best = None
        span = range(-4, 5)
        for shifts in itertools.product(span, repeat=count - 1):
            chains = self.shifted_chains(shifts)
            lengths = [len(chain) for chain in chains]
            allowed = {name: sorted({index for index, chain in enumerate(chains)
                                     for option in options[name] if option[2] in chain}) for name in names}
            total = sum(lengths) + len(names)
            for low in range(total // count - 3, total // count + 1):
                capacity = [max(0, low + 3 - length) for length in lengths]
                if any(length > low + 3 for length in lengths) or sum(capacity) < len(names):
                    continue
                assignment = self.match(names, allowed, capacity)
                if assignment is None:
                    continue
                final = list(lengths)
                for chain in assignment.values():
                    final[chain] += 1
                if min(final) < low:
                    continue
                score = (max(final) - min(final) > 3, sum(abs(shift) for shift in shifts), max(final) - min(final))
                if best is None or score < best[0]:
                    best = (score, list(shifts), assignment)
        if best is None or best[0][0]:
            raise SystemExit("ECO plan: the new flops can't keep the chains within three of each other")
        return best[1], best[2]

    @staticmethod
    def match(names, allowed, capacity):
        slots = [chain for chain, count in enumerate(capacity) for _ in range(count)]
        owner = [None] * len(slots)

        def augment(name, seen):
            for slot, chain in enumerate(slots):
                if chain in allowed[name] and slot not in seen:
                    seen.add(slot)
                    if owner[slot] is None or augment(owner[slot], seen):
                        owner[slot] = name
                        return True
            return False

        for name in names:
            if not augment(name, set()):
                return None
        return {name: slots[slot] for slot, name in enumerate(owner) if name is not None}

    # Connect every chain link that differs from the start database
    def rewire_chains(self, chains):
        before = {}
        for index, chain in enumerate(self.chains):
            previous = ("port", f"scan_in[{index}]")
            for inst in chain:
                before[inst] = previous
                previous = ("flop", inst)
            before[("end", index)] = previous
        for index, chain in enumerate(chains):
            previous = ("port", f"scan_in[{index}]")
            for item in chain + [("end", index)]:
                if item in self.new_cells:
                    self.new_cells[item]["inputs"]["SCD"] = self.chain_net(previous)
                elif before.get(item) != previous:
                    target = ("", f"scan_out[{index}]") if isinstance(item, tuple) else (item, "SCD")
                    insertion, _ = self.insertion_pin(target)
                    self.connections.append((insertion, self.chain_net(previous)))
                if not isinstance(item, tuple):
                    previous = ("flop", item)

    def chain_net(self, previous):
        kind, name = previous
        if kind == "port":
            return self.start.ports[name]["net"]
        if name in self.new_cells:
            return self.new_cells[name]["outputs"]["Q"]
        return self.start.net_of(name, "Q")

    # Connect the changed endpoints, and find the gates that nothing reads any more
    def endpoints(self):
        self.endpoint_nets = []
        for cell, pin in self.changed:
            bit = self.patched.pin_bit(cell, pin) if cell else dict(self.patched.output_bits())[pin]
            net = self.net_for_bit(bit)
            target = (self.db(cell), pin) if cell else ("", pin)
            insertion, old_net = self.insertion_pin(target)
            self.endpoint_nets.append((insertion, net))
            self.connections.append((insertion, net))

    def sweep(self):
        loads = {net: [pin for pin in data["loads"]] for net, data in self.start.nets.items()}
        for pin, _ in self.connections:
            old = self.start.pins.get(pin, (None, None))[1] if pin[0] else None
            if old is not None:
                loads[old].remove(pin)
        dead = []
        work = sorted({self.start.pins[pin][1] for pin, _ in self.connections if pin[0]} - {None})
        while work:
            net = work.pop()
            live = [pin for pin in loads.get(net, []) if pin[0] == "" or not is_antenna(self.start.insts[pin[0]]["master"])]
            if live:
                continue
            driver = self.start.driver(net)
            if driver is None or driver[0] == "" or driver[0] in dead:
                continue
            master = self.start.insts[driver[0]]["master"]
            if is_state(master):
                continue
            outputs = [self.start.pins[(driver[0], pin)][1] for (inst, pin) in self.start.pins
                       if inst == driver[0] and self.start.pins[(inst, pin)][0] == "out"]
            if any(loads.get(other) for other in outputs if other and other != net):
                continue
            dead.append(driver[0])
            for pin in [pin for pin in loads.get(net, [])]:
                dead.append(pin[0])
            for (inst, pin), (direction, input_net) in self.start.pins.items():
                if inst == driver[0] and direction == "in" and input_net:
                    loads[input_net].remove((inst, pin))
                    work.append(input_net)
        self.removed = sorted(set(dead))
        if self.removed:
            log(f"{len(self.removed)} cells left without loads: {' '.join(self.removed)}")

    def write_tcl(self, path):
        with open(path, "w") as out:
            out.write("# Generated by scripts/functional_eco.py from the patched netlist and the start database\n")
            for net in sorted(self.new_nets, key=lambda name: int(name.rsplit("net", 1)[1])):
                out.write(f"eco_add_net {tcl_word(net)}\n")
            for name in sorted(self.new_cells):
                entry = self.new_cells[name]
                x, y = self.location[name]
                inst = database_name(name) if entry["source"] == name else name
                out.write(f"eco_add_inst {tcl_word(inst)} {entry['master']} {x} {y}\n")
                for pin, net in sorted(entry["inputs"].items()):
                    out.write(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}\n")
                for pin, net in sorted(entry["outputs"].items()):
                    out.write(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}\n")
            for port, net in self.port_connections:
                out.write(f"eco_connect_port {tcl_word(port)} {tcl_word(net)}\n")
            for (inst, pin), net in self.connections:
                if inst == "":
                    raise SystemExit(f"ECO plan: output port {pin} needs a driver of its own")
                out.write(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}\n")
            for inst in self.removed:
                out.write(f"eco_remove_inst {tcl_word(inst)}\n")

    def summary(self):
        state = len(self.new_state)
        return {
            "new_state": sorted(database_name(name) for name in self.new_state),
            "changed_endpoints": [f"{cell}/{pin}" if cell else pin for cell, pin in self.changed],
            "estimate_cells": state + self.estimate,
            "added_cells": len(self.new_cells),
            "reused_nets": self.reused,
            "removed_cells": self.removed,
            "stitched": [{"flop": database_name(name), "after": inst, "chain": chain}
                         for name, inst, chain in self.stitched],
            "chain_lengths": self.chain_lengths,
        }


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO on a routed database")
    parser.add_argument("--patched", required=True, help="Yosys JSON of the resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="connectivity of the start database")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--scan-chains", type=int, default=0)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--fanout-buffer", default="sg13g2_buf_2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    start = Start(args.start)
    patched = Patched(args.patched, args.top)
    plan = Plan(start, patched, args.prefix, args.max_fanout, args.fanout_buffer)
    plan.find_changes()
    plan.add_state()
    plan.endpoints()
    plan.place()
    plan.control_nets()
    if args.scan_chains:
        plan.trace_chains(args.scan_chains)
        plan.stitch()
    plan.start_net_room()
    plan.buffer_fanout()
    plan.sweep()
    plan.write_tcl(args.tcl)
    summary = plan.summary()
    json.dump(summary, open(args.summary, "w"), indent=2)
    log(f"{summary['estimate_cells']} cells in the patch's synthesis, {summary['added_cells']} to add, "
        f"{summary['reused_nets']} nets taken from the start, {plan.collapsed} synthesis buffers left out, "
        f"{len(summary['removed_cells'])} to remove")
    return 0


if __name__ == "__main__":
    sys.exit(main())
