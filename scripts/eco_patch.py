#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_size import LIBERTY, MASK, BUFFER, TIE, read_liberty, random_bits  # noqa: E402

LIMIT = 250
CANDIDATES = 8                  # start nets of one value tried in proofs
PLACEMENT_ROUNDS = 50
LEVEL_DELAY = 0.35              # ns per new logic level in the arrival estimate
SPLIT_MARGIN = 0.3              # ns
MUX = "sg13g2_mux2_1"
MAX_FANOUT = 8                  # set_max_fanout of the constraints
FANOUT_BUFFER = "sg13g2_buf_2"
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
        self.arrival = {}          # plain cell name and output pin: ns
        self.required = {}         # plain cell name and flop data pin: ns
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
            elif fields[0] == "arrival":
                _, name, pin, value = fields
                netlist.arrival[(plain(name), pin)] = float(value)
            elif fields[0] == "required":
                _, name, pin, value = fields
                netlist.required[(plain(name), pin)] = float(value)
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


# PROOF
# Simulation only proposes a start net for a net of the changed netlist. The
# two cones are written as BLIF over their common boundary of sources, named
# as in the simulation, and ABC must prove them equal, or complementary,
# within its limits. A refuted or undecided pair is never reused.
PROOF_SECONDS = 10
PROOF_CONFLICTS = 200000


def truth_table(function, pins):
    rows = 1 << len(pins)
    inputs = {}
    for index, pin in enumerate(pins):
        inputs[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    return eval(function, {"MASK": (1 << rows) - 1, "v": inputs}) & ((1 << rows) - 1)


class Prover:
    def __init__(self, start, changed, folder):
        self.sides = {"start": start, "changed": changed}
        self.folder = folder
        self.results = {}
        self.keys = {}
        self.counts = {"proved": 0, "refuted": 0, "undecided": 0}
        os.makedirs(folder, exist_ok=True)

    # One cone as BLIF lines, back to flops, clock gates, SRAMs, ports and
    # rewired nets. A net without driver or function is a free input of its
    # own, so that it never proves equal to anything that depends on it.
    def cone(self, side, net):
        simulator = self.sides[side]
        netlist = simulator.netlist
        lines, inputs, names = [], set(), {}

        def source(key, inverted=False):
            name = self.keys.setdefault(key, "i%d" % len(self.keys))
            inputs.add(name)
            if not inverted:
                return name
            lines.append(".names %s %s_n\n0 1" % (name, name))
            return name + "_n"

        def signal(net):
            if net in names:
                return names[net]
            name = "%s_%d" % (side, len(names))
            names[net] = name
            driver = netlist.drivers.get(net)
            if net.startswith("const"):
                lines.append(".names %s" % name + ("\n1" if net == "const1" else ""))
                return name
            if net in simulator.rewired:
                names[net] = source("rewired " + simulator.rewired[net])
                return names[net]
            if driver is None:
                names[net] = source("free %s %s" % (side, net))
                return names[net]
            cell, pin = driver
            if cell == "port":
                names[net] = source("port " + pin)
                return names[net]
            master, pins, directions = netlist.cells[cell]
            if master in simulator.flops:
                names[net] = source("flop " + simulator.canonical(cell), simulator.flops[master].get(pin))
                return names[net]
            if master in simulator.sequential:
                names[net] = source("source %s %s" % (register(cell), pin))
                return names[net]
            function = simulator.functions.get(master, {}).get(pin)
            order = sorted(name for name in pins if directions[name] == "input")
            try:
                table = truth_table(function, order) if function else None
            except KeyError:
                table = None
            if table is None:
                names[net] = source("free %s %s" % (side, net))
                return names[net]
            fanin = [signal(pins[name]) for name in order]
            rows = ["".join(str(row >> index & 1) for index in range(len(order))) + " 1"
                    for row in range(1 << len(order)) if table >> row & 1]
            lines.append(".names %s %s" % (" ".join(fanin), name) + "".join("\n" + row for row in rows))
            return name

        return signal(net), lines, inputs

    def write(self, path, model, inputs, output, lines, inverted):
        with open(path, "w") as handle:
            handle.write(".model %s\n.inputs %s\n.outputs result\n" % (model, " ".join(sorted(inputs))))
            handle.write("\n".join(lines) + "\n")
            handle.write(".names %s result\n%s 1\n.end\n" % (output, "0" if inverted else "1"))

    def equal(self, changed_net, start_net, inverted=False):
        key = (changed_net, start_net, inverted)
        if key in self.results:
            return self.results[key]
        start_output, start_lines, start_inputs = self.cone("start", start_net)
        changed_output, changed_lines, changed_inputs = self.cone("changed", changed_net)
        inputs = start_inputs | changed_inputs
        start_path = os.path.join(self.folder, "start.blif")
        changed_path = os.path.join(self.folder, "changed.blif")
        self.write(start_path, "start", inputs, start_output, start_lines, inverted)
        self.write(changed_path, "changed", inputs, changed_output, changed_lines, False)
        command = "cec -T %d -C %d %s %s" % (PROOF_SECONDS, PROOF_CONFLICTS, start_path, changed_path)
        try:
            log = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                 timeout=PROOF_SECONDS + 30).stdout
        except subprocess.TimeoutExpired:
            log = ""
        if "Networks are equivalent" in log:
            result = "proved"
        elif "NOT EQUIVALENT" in log:
            result = "refuted"
        else:
            result = "undecided"
        self.counts[result] += 1
        self.results[key] = result == "proved"
        return self.results[key]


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
    parser.add_argument("--timing", action="store_true",
                        help="place new cells among their loads and split endpoints on late nets")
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
    # Candidates of one value are tried earliest arrival first. A net driven
    # by logic or a flop goes ahead of a buffer's copy of it at equal arrival.
    by_value = {}
    for net, driver in start.drivers.items():
        if net in old.rewired:
            continue
        value = old.value(net)
        if value in (0, MASK):
            continue
        rank = 2 if driver[0] == "port" else 1 if BUFFER.match(start.cells[driver[0]][0]) else 0
        arrival = 0.0 if driver[0] == "port" else start.arrival.get((plain(driver[0]), driver[1]), 0.0)
        by_value.setdefault(value, []).append((arrival, rank, net))
    for entries in by_value.values():
        entries.sort()
    prover = Prover(old, new, os.path.join(os.path.dirname(os.path.abspath(arguments.patch)), "eco_proof"))

    # PATCH
    # The cone of each endpoint in the changed netlist is copied, back to
    # nets whose value the start already has. A complement costs one
    # inverter, and buffers are looked through.
    lines = []
    built = {}
    inverted = {}
    count = {"cell": 0, "net": 0}

    def new_name(kind):
        count[kind] += 1
        return "%s_%s%d" % (arguments.prefix, "n" if kind == "net" else "", count[kind])

    new_cells = {}                  # name: (master, inputs, outputs)
    built_driver = {}
    used = set()

    def add_cell(master, inputs, outputs):
        name = new_name("cell")
        new_cells[name] = (master, inputs, outputs)
        used.update(inputs.values())
        for net in outputs.values():
            built_driver[net] = name
        return name

    def reuse(net, value, inverted):
        for arrival, rank, start_net in by_value.get(value, [])[:CANDIDATES]:
            if prover.equal(net, start_net, inverted):
                return start_net
        return None

    # Only the constants of the changed netlist become tie cells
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
        if value is not None:
            start_net = reuse(net, value, False)
            if start_net:
                built[net] = start_net
                return built[net]
            start_net = reuse(net, value ^ MASK, True)
            if start_net:
                if start_net not in inverted:
                    inverted[start_net] = new_name("net")
                    add_cell(INVERTER, {"A": start_net}, {"Y": inverted[start_net]})
                built[net] = inverted[start_net]
                return built[net]
        if driver is None or driver[0] == "port" or new.source(driver[0]):
            sys.exit("net %s of the changed netlist has no proved counterpart in the start" % net)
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

    # ARRIVAL ESTIMATE
    # Start nets keep their arrival and every new level adds a fixed delay,
    # enough to see a patch that starts from a late net
    def arrival(net, estimate):
        if net not in estimate:
            if net in built_driver:
                master, inputs, outputs = new_cells[built_driver[net]]
                estimate[net] = max([arrival(input_net, estimate) for input_net in inputs.values()] + [0.0]) + LEVEL_DELAY
            else:
                driver = start.drivers.get(net, ("port", ""))
                estimate[net] = start.arrival.get((plain(driver[0]), driver[1]), 0.0)
        return estimate[net]

    def boundary(net, found):
        if net in built_driver:
            for input_net in new_cells[built_driver[net]][1].values():
                boundary(input_net, found)
        else:
            found.add(net)
        return found

    # LATE ENDPOINTS
    # An endpoint whose estimate comes within a margin of its required time
    # is split on the latest start net of its cone. Both cofactors are copied
    # with that net tied, so they depend on early nets only, and a mux that
    # the late net selects comes last.
    ties = {}

    def constant_net(value):
        if value not in ties:
            master, pin = TIE_CELLS[MASK if value else 0]
            ties[value] = new_name("net")
            add_cell(master, {}, {pin: ties[value]})
        return ties[value]

    def cofactor(net, late, value, memo):
        if net == late:
            return value
        if net not in built_driver:
            return net
        if net in memo:
            return memo[net]
        master, inputs, outputs = new_cells[built_driver[net]]
        factors = {pin: cofactor(input_net, late, value, memo) for pin, input_net in inputs.items()}
        if factors == inputs:
            memo[net] = net
            return net
        pin_out, = outputs
        order = sorted(pin for pin, factor in factors.items() if not isinstance(factor, int))
        rows = 1 << len(order)
        table_inputs = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(order)}
        table_inputs.update({pin: ((1 << rows) - 1) * factor for pin, factor in factors.items() if isinstance(factor, int)})
        table = eval(functions[master][pin_out], {"MASK": (1 << rows) - 1, "v": table_inputs}) & ((1 << rows) - 1)
        if table in (0, (1 << rows) - 1):
            memo[net] = int(table != 0)
            return memo[net]
        for pin in order:
            if table == table_inputs[pin]:
                memo[net] = factors[pin]
                return memo[net]
            if table == table_inputs[pin] ^ ((1 << rows) - 1):
                memo[net] = new_name("net")
                add_cell(INVERTER, {"A": factors[pin]}, {"Y": memo[net]})
                return memo[net]
        memo[net] = new_name("net")
        connections = {pin: constant_net(factor) if isinstance(factor, int) else factor for pin, factor in factors.items()}
        add_cell(master, connections, {pin_out: memo[net]})
        return memo[net]

    if arguments.timing:
        memos = {}
        for index, (cell, pin, net) in enumerate(moves):
            required = start.required.get((plain(cell), pin))
            if cell == "port" or required is None or arrival(net, {}) < required - SPLIT_MARGIN:
                continue
            late = max(boundary(net, set()), key=lambda start_net: arrival(start_net, {}))
            factors = [cofactor(net, late, value, memos.setdefault((late, value), {})) for value in (0, 1)]
            factors = [constant_net(factor) if isinstance(factor, int) else factor for factor in factors]
            output = new_name("net")
            add_cell(MUX, {"A0": factors[0], "A1": factors[1], "S": late}, {"X": output})
            moves[index] = (cell, pin, output)
            print("ECO patch: %s/%s split on %s, estimate %.2f ns to %.2f ns, required %.2f ns" % (
                plain(cell), pin, late, arrival(net, {}), arrival(output, {}), required))

        # Cells that no endpoint reaches any more are dropped
        live = set()
        stack = [net for _, _, net in moves]
        while stack:
            net = stack.pop()
            if net in built_driver and built_driver[net] not in live:
                live.add(built_driver[net])
                stack.extend(new_cells[built_driver[net]][1].values())
        for name in list(new_cells):
            if name not in live:
                for net in new_cells.pop(name)[2].values():
                    del built_driver[net]
        used = {net for master, inputs, outputs in new_cells.values() for net in inputs.values()}

    # PLACEMENT
    # By default a new cell is placed at the mean of its drivers. For timing,
    # each goes to the mean of the cells that drive it and that it drives,
    # start cells staying where they are, and a few rounds of averaging
    # settle a chain of new cells between its start drivers and endpoints.
    # The detailed placer then finds each a legal site nearby.
    neighbours = {name: [] for name in new_cells}
    for name, (master, inputs, outputs) in new_cells.items():
        for net in inputs.values():
            if net in built_driver:
                neighbours[name].append(built_driver[net])
                if arguments.timing:
                    neighbours[built_driver[net]].append(name)
            elif start.drivers.get(net, ("port",))[0] != "port":
                neighbours[name].append(start.drivers[net][0])
    if arguments.timing:
        for cell, pin, net in moves:
            if cell != "port" and net in built_driver:
                neighbours[built_driver[net]].append(cell)
    placed = dict(start.location)
    if arguments.timing:
        fixed = [placed[cell] for name in new_cells for cell in neighbours[name] if cell in start.location]
        centre = (sum(x for x, _ in fixed) / max(1, len(fixed)), sum(y for _, y in fixed) / max(1, len(fixed)))
        for name in new_cells:
            placed[name] = centre
        for _ in range(PLACEMENT_ROUNDS):
            for name in new_cells:
                points = [placed[cell] for cell in neighbours[name]]
                if points:
                    placed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    else:
        for name in sorted(new_cells, key=lambda name: int(name.rsplit("_", 1)[1])):
            points = [placed[cell] for cell in neighbours[name] if cell in placed]
            if points:
                placed[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            else:
                placed[name] = (0, 0)

    # FANOUT
    # The changed netlist is not buffered yet, and the patch adds loads to
    # start nets. Where a net would pass the fanout limit, patch loads move
    # to buffers of their own, each placed among its loads, and start loads
    # follow only where the net was full before the patch.
    if arguments.timing:
        patch_loads = {}
        for name, (master, inputs, outputs) in list(new_cells.items()):
            for pin, net in inputs.items():
                patch_loads.setdefault(net, []).append(("cell", name, pin))
        for index, (cell, pin, net) in enumerate(moves):
            if cell != "port":
                patch_loads.setdefault(net, []).append(("move", index, cell))
        moved_away = {(cell, pin) for cell, pin, _ in moves}
        for net, loads in sorted(patch_loads.items()):
            kept = [("start", cell, pin) for cell, pin in start.loads.get(net, [])
                    if (cell, pin) not in moved_away and cell != "port"]
            direct, groups = kept + loads, []
            while len(direct) + len(groups) > MAX_FANOUT:
                if not groups or len(groups[-1]) == MAX_FANOUT:
                    groups.append([])
                groups[-1].append(direct.pop())
            for group in groups:
                output = new_name("net")
                name = add_cell(FANOUT_BUFFER, {"A": net}, {"X": output})
                points = []
                for kind, load, pin in group:
                    if kind == "cell":
                        new_cells[load][1][pin] = output
                        points.append(placed[load])
                    elif kind == "move":
                        moves[load] = (moves[load][0], moves[load][1], output)
                        points.append(placed[pin])
                    else:
                        moves.append((load, pin, output))
                        points.append(placed[load])
                placed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                if any(kind == "start" for kind, _, _ in group):
                    print("ECO patch: start loads of %s moved to buffer %s" % (net, name))

    # Every new net is made before any cell, because a fanout buffer's net
    # can feed a cell written earlier.
    for name, (master, inputs, outputs) in new_cells.items():
        for net in outputs.values():
            lines.append("eco_net %s" % net)
    for name, (master, inputs, outputs) in new_cells.items():
        connections = " ".join("%s {%s}" % item for item in sorted({**inputs, **outputs}.items()))
        lines.append("eco_cell %s %s %d %d {%s}" % (name, master, placed[name][0], placed[name][1], connections))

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
    print("ECO patch: reused start nets %d proved, %d refuted, %d undecided" %
          (prover.counts["proved"], prover.counts["refuted"], prover.counts["undecided"]))
    print("ECO patch: %d cells added, %d cells removed, %d pins moved" % (len(new_cells), len(removed), len(moves)))
    if moves:
        latest = max(moves, key=lambda move: arrival(move[2], {}))
        print("ECO patch: latest estimated arrival %.2f ns at %s/%s" % (arrival(latest[2], {}), plain(latest[0]), latest[1]))
    if len(new_cells) > LIMIT:
        print("ECO patch: %d cells is over the %d-cell limit" % (len(new_cells), LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
