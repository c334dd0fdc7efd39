#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_size import LIBERTY, MASK, WIDTH, BUFFER, TIE, read_liberty, random_bits  # noqa: E402

LIMIT = 250
RARE = 64                       # patterns on the minority side for a trusted match
INVERTER = "sg13g2_inv_1"
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), MASK: ("sg13g2_tiehi", "L_HI")}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
NOT_FUNCTIONAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def plain(name):
    # Names as the database and Yosys both spell them, without escapes
    return name.replace("\\", "").strip()


def register(name):
    return plain(name).split("$")[0]


# LIBERTY
# Flop outputs are told apart from macro and clock-gate outputs, because a
# flop with Q_N must give the complement of the same source.
def flop_outputs():
    outputs = {}
    for path in LIBERTY:
        with open(path) as handle:
            parts = re.split(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', handle.read())
        for name, body in zip(parts[1::2], parts[2::2]):
            if not re.search(r"\bff\s*\(", body):
                continue
            pins = re.split(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)
            for pin, text in zip(pins[1::2], pins[2::2]):
                found = re.search(r'function\s*:\s*"(\w+)"', text)
                if found:
                    outputs.setdefault(name, {})[pin] = found.group(1).endswith("N")
    return outputs


# NETLISTS
# Both netlists become cells with per-bit pins and nets. The start netlist
# is the dump of the database (scripts/eco_apply.tcl), the changed one is
# the synthesized Verilog, read by Yosys against the Liberty files.
class Netlist:
    def __init__(self):
        self.cells = {}            # name: (master, {pin: net}, {pin: direction})
        self.inputs = {}           # port bit: net
        self.outputs = {}          # port bit: net
        self.location = {}         # cell: (x, y)
        self.drivers = {}
        self.loads = {}

    def index(self):
        self.drivers = {net: ("port", port) for port, net in self.inputs.items()}
        self.loads = {}
        for name, (master, pins, directions) in self.cells.items():
            for pin, net in pins.items():
                if directions[pin] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, net in self.outputs.items():
            self.loads.setdefault(net, []).append(("port", port))


def read_dump(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                _, name, direction, net = fields
                (netlist.inputs if direction == "INPUT" else netlist.outputs)[plain(name)] = net
            elif fields[0] == "cell":
                name, master, x, y = fields[1:5]
                if NOT_FUNCTIONAL.match(master):
                    continue
                pins, directions = {}, {}
                for entry in fields[5:]:
                    pin, direction, net = entry.split(":", 2)
                    pins[pin] = net
                    directions[pin] = "output" if direction == "OUTPUT" else "input"
                netlist.cells[name] = (master, pins, directions)
                netlist.location[name] = (int(x), int(y))
    netlist.index()
    return netlist


def read_verilog(path):
    json_path = path[:-2] + ".json"
    if not os.path.exists(json_path) or os.path.getmtime(json_path) < os.path.getmtime(path):
        reads = "; ".join("read_liberty -lib " + lib for lib in LIBERTY)
        script = "%s; read_verilog %s; hierarchy -top echo_canceller; write_json %s" % (reads, path, json_path)
        subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(json_path) as handle:
        module = json.load(handle)["modules"]["echo_canceller"]

    def bit_name(bit):
        return "const%s" % bit if isinstance(bit, str) else "n%d" % bit

    netlist = Netlist()
    netlist.names = {}
    for name, entry in module["netnames"].items():
        if len(entry["bits"]) == 1 and not isinstance(entry["bits"][0], str):
            netlist.names.setdefault(plain(name), bit_name(entry["bits"][0]))
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            key = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name
            (netlist.inputs if port["direction"] == "input" else netlist.outputs)[key] = bit_name(bit)
    for name, cell in module["cells"].items():
        pins, directions = {}, {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                key = "%s[%d]" % (pin, index) if len(bits) > 1 else pin
                pins[key] = bit_name(bit)
                directions[key] = cell["port_directions"][pin]
        netlist.cells[plain(name)] = (cell["type"], pins, directions)
    netlist.index()
    return netlist


# SIMULATION
# Every net gets its value under the same random patterns in both netlists.
# Ports, flops, clock gates and SRAM outputs are the sources and are known
# by name. A rewired net is a source too, so that the logic behind it is
# compared as it stands.
class Simulator:
    def __init__(self, netlist, sequential, functions, flops, alias):
        self.netlist = netlist
        self.sequential = sequential
        self.functions = functions
        self.flops = flops
        self.alias = alias
        self.rewired = {}
        self.values = {}

    def canonical(self, cell):
        key = register(cell)
        while self.alias.get(key, key) != key:
            key = self.alias[key]
        return key

    def source(self, cell):
        return self.netlist.cells[cell][0] in self.sequential

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("const"):
            result = MASK if net == "const1" else 0
        elif net in self.rewired:
            result = random_bits("rewired " + self.rewired[net])
        else:
            driver = self.netlist.drivers.get(net)
            result = self.driven(driver) if driver else 0
        self.values[net] = result
        return result

    def driven(self, driver):
        cell, pin = driver
        if cell == "port":
            return random_bits("port " + pin)
        master, pins, directions = self.netlist.cells[cell]
        if master in self.flops:
            bits = random_bits("flop " + self.canonical(cell))
            return bits ^ MASK if self.flops[master].get(pin) else bits
        if master in self.sequential:
            return random_bits("source %s %s" % (register(cell), pin))
        if master not in self.functions or pin not in self.functions[master]:
            return 0
        inputs = {name: self.value(net) for name, net in pins.items() if directions[name] == "input"}
        return eval(self.functions[master][pin], {"MASK": MASK, "v": inputs}) & MASK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist dump of the start database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--rewire", action="append", default=[],
                        help="cell pattern of start tie cells whose nets the change drives")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of output ports that only the layout drives (scan)")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    sequential, functions = read_liberty()
    flops = flop_outputs()
    start = read_dump(arguments.start)
    changed = read_verilog(arguments.changed)
    alias = {}
    old = Simulator(start, sequential, functions, flops, alias)
    new = Simulator(changed, sequential, functions, flops, alias)

    # REWIRED NETS
    # A kept tie cell of the start whose net the changed netlist drives from
    # logic hands its loads to that logic and is removed.
    rewired = []
    for cell, (master, pins, directions) in sorted(start.cells.items()):
        if not TIE.match(master) or not any(re.fullmatch(pattern, plain(cell)) for pattern in arguments.rewire):
            continue
        net = next(iter(pins.values()))
        name = plain(net)
        if name not in changed.names:
            sys.exit("tie %s: the changed netlist has no net %s" % (cell, name))
        new_net = changed.names[name]
        driver = changed.drivers.get(new_net)
        if driver is None or driver[0] == "port" or TIE.match(changed.cells[driver[0]][0]):
            continue
        old.rewired[net] = name
        new.rewired[new_net] = name
        rewired.append((cell, net, new_net))

    # MERGED FLOPS
    # Synthesis merges flops with equal inputs and keeps one of their names,
    # not always the same one. Such flops share one source. The clock is part
    # of the inputs, because flops behind different clock gates may share D.
    while True:
        old.values, new.values = {}, {}
        groups = {}
        for simulator in (old, new):
            for cell, (master, pins, directions) in simulator.netlist.cells.items():
                if master in flops:
                    key = tuple(simulator.value(pins[pin]) for pin in ("CLK", "D", "RESET_B") if pin in pins)
                    groups.setdefault(key, set()).add(simulator.canonical(cell))
        merged = False
        for names in groups.values():
            first = min(names)
            for name in names - {first}:
                alias[name] = first
                merged = True
        if not merged:
            break

    # ENDPOINTS
    # Every input of a flop, clock gate or SRAM, and every output port, whose
    # function differs from the start. Clock pins and the scan pins that only
    # the start has are left out.
    endpoints = []
    added = []
    start_sources = {old.canonical(cell): cell for cell in start.cells if old.source(cell)}
    for cell in sorted(changed.cells):
        if not new.source(cell):
            continue
        key = new.canonical(cell)
        if key not in start_sources:
            added.append(cell)
            continue
        start_cell = start_sources[key]
        start_pins = start.cells[start_cell][1]
        master, pins, directions = changed.cells[cell]
        for pin, net in sorted(pins.items()):
            if directions[pin] != "input" or pin in CLOCK_PINS or pin not in start_pins:
                continue
            if new.value(net) != old.value(start_pins[pin]):
                endpoints.append((start_cell, pin, net))
    for port, net in sorted(changed.outputs.items()):
        if any(re.fullmatch(pattern, port) for pattern in arguments.inserted):
            continue
        if new.value(net) != old.value(start.outputs[port]):
            endpoints.append(("port", port, net))
    if added:
        sys.exit("flops added: %s; this patch needs clock-tree and scan work" % ", ".join(added))

    # NETS OF THE START BY VALUE
    # A net driven by logic or a flop is preferred to a buffer's copy of it.
    by_value = {}
    for net, driver in start.drivers.items():
        if net in old.rewired:
            continue
        value = old.value(net)
        if value in (0, MASK):
            continue
        rank = 2 if driver[0] == "port" else 1 if BUFFER.match(start.cells[driver[0]][0]) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # PATCH
    # The cone of each endpoint in the changed netlist is copied, back to
    # nets whose value the start already has. A complement costs one
    # inverter, and buffers are looked through.
    lines = []
    built = {}
    inverted = {}
    placed = dict(start.location)
    count = {"cell": 0, "net": 0}

    def new_name(kind):
        count[kind] += 1
        return "%s_%s%d" % (arguments.prefix, "n" if kind == "net" else "", count[kind])

    built_driver = {}
    used = set()

    def driver_of(net):
        if net in built_driver:
            return built_driver[net]
        driver = start.drivers.get(net)
        return driver[0] if driver and driver[0] != "port" else None

    # A new cell is placed at the mean of its drivers, and the detailed
    # placer then finds it a legal site nearby.
    def add_cell(master, inputs, outputs):
        name = new_name("cell")
        points = [placed[cell] for cell in map(driver_of, inputs.values()) if cell in placed]
        if points:
            placed[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        else:
            placed[name] = (0, 0)
        used.update(inputs.values())
        for net in outputs.values():
            lines.append("eco_net %s" % net)
            built_driver[net] = name
        connections = " ".join("%s {%s}" % item for item in sorted({**inputs, **outputs}.items()))
        lines.append("eco_cell %s %s %d %d {%s}" % (name, master, placed[name][0], placed[name][1], connections))
        return name

    # A value that is set, or clear, in almost every pattern may match a net
    # by chance, so such a net is copied from its driver instead. Only the
    # constants of the changed netlist become tie cells.
    def rare(value):
        ones = bin(value).count("1")
        return min(ones, WIDTH - ones) < RARE

    def build(net, root=False):
        if net in built:
            return built[net]
        if net.startswith("const") or TIE.match(changed.cells.get(changed.drivers.get(net, ("",))[0], ("",))[0]):
            value = new.value(net)
            master, pin = TIE_CELLS[value]
            built[net] = new_name("net")
            add_cell(master, {}, {pin: built[net]})
            return built[net]
        value = None if root else new.value(net)
        driver = changed.drivers.get(net)
        if value is not None and rare(value) and driver and driver[0] != "port" and not new.source(driver[0]):
            value = None
        if value in by_value:
            built[net] = by_value[value][1]
            return built[net]
        if value is not None and value ^ MASK in by_value:
            if value not in inverted:
                inverted[value] = new_name("net")
                add_cell(INVERTER, {"A": by_value[value ^ MASK][1]}, {"Y": inverted[value]})
            built[net] = inverted[value]
            return built[net]
        if driver is None or driver[0] == "port" or new.source(driver[0]):
            sys.exit("net %s of the changed netlist has no counterpart in the start" % net)
        master, pins, directions = changed.cells[driver[0]]
        if BUFFER.match(master):
            built[net] = build(pins["A"])
            return built[net]
        inputs = {pin: build(input_net) for pin, input_net in pins.items() if directions[pin] == "input"}
        built[net] = new_name("net")
        add_cell(master, inputs, {driver[1]: built[net]})
        return built[net]

    moves = []
    for cell, pin, net in endpoints:
        moves.append((cell, pin, build(net)))
    for tie, net, new_net in rewired:
        # The root is copied from its driver, not looked up, since the start
        # net of the same value is the tie net itself
        output = build(new_net, root=True)
        for load, pin in start.loads.get(net, []):
            moves.append((load, pin, output))

    for cell, pin, net in moves:
        if cell == "port":
            lines.append("eco_port %s %s" % (pin, net))
        else:
            lines.append("eco_move {%s} %s {%s}" % (cell, pin, net))

    # DEAD LOGIC
    # Cells whose outputs lost every load are removed, back from the moved
    # pins. The tie cells of rewired nets go this way.
    loads = {net: set(entries) for net, entries in start.loads.items()}
    stack = []
    for cell, pin, net in moves:
        old_net = start.outputs[pin] if cell == "port" else start.cells[cell][1][pin]
        loads[old_net].discard((cell, pin))
        stack.append(old_net)
    used.update(net for _, _, net in moves)
    port_nets = set(start.outputs.values())
    removed = []
    while stack:
        net = stack.pop()
        driver = start.drivers.get(net)
        if loads.get(net) or net in used or net in port_nets or driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        master, pins, directions = start.cells[cell]
        if old.source(cell) or cell in removed:
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if directions[pin] == "output"]
        if any(loads.get(pin_net) or pin_net in used for pin_net in outputs):
            continue
        removed.append(cell)
        for pin, pin_net in pins.items():
            if directions[pin] == "input":
                loads[pin_net].discard((cell, pin))
                stack.append(pin_net)
    for cell in removed:
        lines.append("eco_remove {%s}" % cell)

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SUMMARY
    touched = sorted({register(cell) if cell != "port" else "port " + pin for cell, pin, _ in endpoints})
    print("ECO patch: %d endpoints changed, %d tie nets rewired" % (len(endpoints), len(rewired)))
    for name in touched:
        print("  endpoint %s" % name)
    print("ECO patch: flops added: none")
    print("ECO patch: %d cells added, %d cells removed, %d pins moved" % (count["cell"], len(removed), len(moves)))
    if count["cell"] > LIMIT:
        print("ECO patch: %d cells is over the %d-cell limit" % (count["cell"], LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
