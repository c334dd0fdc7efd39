#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_size import LIBERTY, MASK, BUFFER, TIE, read_liberty  # noqa: E402
from eco_patch import (CLOCK_PINS, PROOF_CONFLICTS, PROOF_SECONDS, Prover, Simulator, flop_outputs, plain,  # noqa: E402
                       read_dump, read_verilog, register, truth_table)

LIMIT = 250
CANDIDATES = 8                  # start nets of one value tried in proofs
MAX_FANOUT = 8                  # set_max_fanout of the constraints, and the tie limit
LEVEL_DELAY = 0.35              # ns per patch level in the slack estimate
DISTANCE_DELAY = 0.5            # ns per mm, to weigh a nearer copy against an earlier one
CRITICAL_SLACK = 1.0            # ns; a patch load below this estimate takes an early copy
PLACEMENT_ROUNDS = 4
INVERTER = "sg13g2_inv_1"
TIE_VALUES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
SPARE_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
SUBSTITUTE_PENALTY = 30.0       # um; a nearby spare of another master beats a far one of the same

# Other spare masters that do the work of a master, with each spare pin's
# source: a pin of the replaced cell or a constant
SUBSTITUTES = {
    "sg13g2_inv_2": [("sg13g2_nand2_1", {"A": "A", "B": "A"}, {"Y": "Y"}),
                     ("sg13g2_nor2_1", {"A": "A", "B": "A"}, {"Y": "Y"}),
                     ("sg13g2_xnor2_1", {"A": "A", "B": "const0"}, {"Y": "Y"}),
                     ("sg13g2_xor2_1", {"A": "A", "B": "const1"}, {"X": "Y"})],
    "sg13g2_nand2_1": [("sg13g2_o21ai_1", {"A1": "A", "A2": "const0", "B1": "B"}, {"Y": "Y"})],
    "sg13g2_nor2_1": [("sg13g2_a21oi_1", {"A1": "A", "A2": "const1", "B1": "B"}, {"Y": "Y"})],
}


# SPARES
# One line for each spare cell: name, master, region, clock, place and
# every pin with its direction and net ("-" when open).
class Spare:
    def __init__(self, fields):
        self.name, self.master, self.region, self.clock = fields[1:5]
        self.location = (int(fields[5]), int(fields[6]))
        self.pins = {}
        self.inputs = []
        self.outputs = []
        for entry in fields[7:]:
            pin, direction, net = entry.split(":", 2)
            self.pins[pin] = None if net == "-" else net
            (self.outputs if direction == "OUTPUT" else self.inputs).append(pin)


def read_spares(path):
    spares = {}
    units = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "units":
                units = int(fields[1])
            elif fields and fields[0] == "spare":
                spare = Spare(fields)
                spares[spare.name] = spare
    if not units:
        sys.exit("%s gives no database units" % path)
    return spares, units


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# PATCH MAPPING
# The copied cones are mapped again by ABC onto the spare masters alone.
# Cells written out by name in the RTL (a kit mux for a late select) are
# kept as they are, so that their structure survives.
def remap(cells, keep, readers, gate_masters, functions, folder):
    group = {name: cell for name, cell in cells.items() if name not in keep}
    if not group:
        return cells, {}
    produced = {net for _, _, outputs in group.values() for net in outputs.values()}
    read = {net for _, inputs, _ in group.values() for net in inputs.values()}
    inputs = sorted(net for net in read if net not in produced and not net.startswith("const"))
    outputs = sorted(net for net in produced if net in readers)
    identifier = {}

    def wire(net):
        if net.startswith("const"):
            return "1'b1" if net == "const1" else "1'b0"
        return identifier.setdefault(net, "w%d" % len(identifier))

    lines = ["module patch (%s);" % ", ".join(wire(net) for net in inputs + outputs)]
    lines += ["  input %s;" % wire(net) for net in inputs]
    lines += ["  output %s;" % wire(net) for net in outputs]
    internal = sorted(produced - set(outputs))
    lines += ["  wire %s;" % wire(net) for net in internal]
    for index, (name, (master, cell_inputs, cell_outputs)) in enumerate(sorted(group.items())):
        pins = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted({**cell_inputs, **cell_outputs}.items()))
        lines.append("  %s c%d (%s);" % (master, index, pins))
    lines.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    verilog = os.path.join(folder, "patch.v")
    mapped = os.path.join(folder, "patch_mapped.json")
    with open(verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    library = LIBERTY[0]
    with open(library) as handle:
        every = set(re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', handle.read()))
    dont_use = " ".join("-dont_use %s" % name for name in sorted(every - set(gate_masters)))
    script = ("read_liberty -ignore_miss_func -ignore_miss_dir %s; read_verilog %s; hierarchy -top patch; "
              "flatten; opt -full; abc -liberty %s %s; opt_clean -purge; "
              "hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; write_json %s") % (
                  library, verilog, library, dont_use, mapped)
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=folder)
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["patch"]

    # Port bits back to the patch's nets. An output that ABC reduced to an
    # input or a constant is replaced wherever it is read.
    nets = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            nets[entry["bits"][0]] = next(net for net in inputs if wire(net) == port)
    replaced = {}
    for port, entry in module["ports"].items():
        if entry["direction"] != "output":
            continue
        net = next(net for net in outputs if wire(net) == port)
        bit = entry["bits"][0]
        if isinstance(bit, str):
            replaced[net] = "const1" if bit == "1" else "const0"
        elif bit in nets:
            replaced[net] = nets[bit]
        else:
            nets[bit] = net
    result = {name: cell for name, cell in cells.items() if name in keep}
    ties = {}
    count = 0
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in TIE_VALUES:
            ties[cell["connections"][next(iter(cell["connections"]))][0]] = "const%d" % TIE_VALUES[cell["type"]]
            continue
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in TIE_VALUES:
            continue
        cell_inputs, cell_outputs = {}, {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                net = "const1" if bit == "1" else "const0"
            elif bit in ties:
                net = ties[bit]
            else:
                net = nets.setdefault(bit, "mapped%d" % bit)
            (cell_outputs if pin in functions[cell["type"]] else cell_inputs)[pin] = net
        result["mapped_%d" % count] = (cell["type"], cell_inputs, cell_outputs)
        count += 1
    for bit, value in ties.items():
        for net in outputs:
            if nets.get(bit) == net:
                replaced[net] = value
    return result, replaced


# INSERTION INTO A READ PATH
# Where an added flop reaches an endpoint along one path of unate gates, the
# change is taken as its output ANDed with the side inputs that every gate
# on the path needs to pass it (an address decode, a select, an enable), and
# ORed into the start net, or ANDed out of it for an inverting path. Side
# inputs that only matter as other terms of an OR are left out. The result
# is kept only once proved equal to the changed netlist.
def passing_conditions(netlist, functions, target, source_net, cone):
    literals = []
    positive = True
    net = source_net
    while net != target:
        loads = [(cell, pin) for cell, pin in netlist.loads.get(net, []) if cell != "port"
                 and any(netlist.cells[cell][2][name] == "output" and out in cone
                         for name, out in netlist.cells[cell][1].items())]
        if len(loads) != 1:
            return None
        cell, pin = loads[0]
        master, pins, directions = netlist.cells[cell]
        output_pin, = [name for name in pins if directions[name] == "output" and pins[name] in cone]
        if master not in functions or output_pin not in functions[master]:
            return None
        order = sorted(name for name in pins if directions[name] == "input")
        table = truth_table(functions[master][output_pin], order)
        rows = 1 << len(order)
        index = order.index(pin)
        high = [row for row in range(rows) if row >> index & 1]
        rising = [table >> row & 1 for row in high]
        falling = [table >> (row & ~(1 << index)) & 1 for row in high]
        if all(up >= down for up, down in zip(rising, falling)):
            sense = True
        elif all(up <= down for up, down in zip(rising, falling)):
            sense = False
        else:
            return None
        passing = [row for row, up, down in zip(high, rising, falling) if up != down]
        if not passing:
            return None
        for other, name in enumerate(order):
            if other == index:
                continue
            levels = {row >> other & 1 for row in passing}
            if len(levels) == 1:
                literals.append((pins[name], levels.pop() == 1))
        positive = positive == sense
        net = pins[output_pin]
    return positive, literals


def cone_nets(netlist, source, net):
    found = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = netlist.drivers.get(net)
        if driver and driver[0] != "port" and not source(driver[0]):
            master, pins, directions = netlist.cells[driver[0]]
            stack.extend(pin_net for name, pin_net in pins.items() if directions[name] == "input")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist dump of the start database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("spares", help="spare cells of the start database")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of output ports that only the layout drives (scan)")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.patch)), "eco_spares")

    sequential, functions = read_liberty()
    flops = flop_outputs()
    start = read_dump(arguments.start)
    changed = read_verilog(arguments.changed)
    spares, units = read_spares(arguments.spares)
    for name in spares:
        if name not in start.cells:
            sys.exit("spare %s is not in the start netlist" % name)
    alias = {}
    old = Simulator(start, sequential, functions, flops, alias)
    new = Simulator(changed, sequential, functions, flops, alias)

    # FREE SPARES
    # A spare is free while every data input hangs on a spare tie net and a
    # gate output drives nothing. Flops keep their clock and scan pins.
    tie_value = {}
    for spare in spares.values():
        if spare.master in TIE_VALUES:
            for pin in spare.outputs:
                if spare.pins[pin]:
                    tie_value[spare.pins[pin]] = TIE_VALUES[spare.master]
    free = {}
    for spare in spares.values():
        if spare.master in TIE_VALUES:
            continue
        if spare.master in SPARE_FLOPS.values():
            data = [pin for pin in ("D", "RESET_B") if pin in spare.pins]
            busy = any(spare.pins[pin] not in tie_value for pin in data)
        else:
            busy = any(spare.pins[pin] not in tie_value for pin in spare.inputs)
            busy = busy or any(spare.pins[pin] and start.loads.get(spare.pins[pin]) for pin in spare.outputs)
        if not busy:
            free[spare.name] = spare
    gate_masters = sorted({spare.master for spare in free.values() if spare.master not in SPARE_FLOPS.values()})
    for master, ways in SUBSTITUTES.items():
        (output, function), = functions[master].items()
        order = sorted(set(name for way in ways for name in way[1].values() if not name.startswith("const")))
        for substitute, input_map, output_map in ways:
            (spare_output, spare_function), = functions[substitute].items()
            spare_order = sorted(input_map)
            rows = 1 << len(order)
            columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(order)}
            columns.update({"const0": 0, "const1": (1 << rows) - 1})
            values = {pin: columns[source] for pin, source in input_map.items()}
            if (eval(spare_function, {"MASK": (1 << rows) - 1, "v": values}) ^ truth_table(function, order)) & ((1 << rows) - 1):
                sys.exit("substitute %s does not do the work of %s" % (substitute, master))
    print("ECO spares: %d spare cells, %d free, %d tie nets" % (len(spares), len(free), len(tie_value)))

    # MERGED FLOPS
    # As in the all-layer patch, except that the spare flops, which share
    # clock, data and reset, stay apart.
    while True:
        old.values, new.values = {}, {}
        groups = {}
        for simulator in (old, new):
            for cell, (master, pins, directions) in simulator.netlist.cells.items():
                if master in flops and cell not in spares:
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

    # ADDED FLOPS
    # Each takes the nearest free spare flop on the same clock net, nearest
    # to the registers of its own scope. The flop and its spare then share
    # one source in both simulations, so that logic behind the flop proves
    # equal to logic behind the spare's output.
    start_sources = {old.canonical(cell): cell for cell in start.cells if old.source(cell) and cell not in spares}
    added = sorted(cell for cell in changed.cells if new.source(cell) and new.canonical(cell) not in start_sources)
    scopes = {}
    for cell, location in start.location.items():
        if cell not in spares and "." in cell:
            scope = plain(cell).rsplit(".", 1)[0]
            while scope:
                scopes.setdefault(scope, []).append(location)
                scope = scope.rsplit(".", 1)[0] if "." in scope else ""
    flop_spares = {}
    spare_scope = {}
    for cell in added:
        master, pins, directions = changed.cells[cell]
        if master not in SPARE_FLOPS:
            sys.exit("added cell %s (%s) has no spare master" % (cell, master))
        clock = new.value(pins["CLK"])
        scope = register(cell).rsplit(".", 1)[0]
        while scope and scope not in scopes:
            scope = scope.rsplit(".", 1)[0] if "." in scope else ""
        if not scope:
            sys.exit("added flop %s: no start register shares its scope" % cell)
        target = centre(scopes[scope])
        choices = [spare for spare in free.values() if spare.master == SPARE_FLOPS[master]
                   and spare.pins.get("CLK") and old.value(spare.pins["CLK"]) == clock]
        if not choices:
            sys.exit("added flop %s: no free spare flop on its clock" % cell)
        spare = min(choices, key=lambda spare: (distance(spare.location, target), spare.name))
        del free[spare.name]
        flop_spares[cell] = spare.name
        spare_scope[spare.name] = scope
        alias[register(cell)] = spare.name
        start_sources[spare.name] = spare.name
        print("ECO spares: flop %s on %s (%s), %.0f um from its scope" % (
            register(cell), spare.name, spare.region, distance(spare.location, target) / units))
    old.values, new.values = {}, {}

    # ENDPOINTS
    # As in the all-layer patch. A spare flop's data and reset inputs become
    # endpoints like any other. Random patterns seldom reach a read of a new
    # register through an address decode, so every input that the added
    # flops reach is compared by proof as well.
    prover = Prover(old, new, os.path.join(folder, "proof"))
    reached = set()
    stack = [net for cell in added for pin, net in changed.cells[cell][1].items()
             if changed.cells[cell][2][pin] == "output"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, pin in changed.loads.get(net, []):
            if cell != "port" and not new.source(cell):
                master, pins, directions = changed.cells[cell]
                stack.extend(pin_net for pin_name, pin_net in pins.items() if directions[pin_name] == "output")
    endpoints = []
    proved = 0
    for cell in sorted(changed.cells):
        if not new.source(cell):
            continue
        start_cell = start_sources[new.canonical(cell)]
        start_pins = start.cells[start_cell][1]
        master, pins, directions = changed.cells[cell]
        for pin, net in sorted(pins.items()):
            if directions[pin] != "input" or pin in CLOCK_PINS or pin not in start_pins:
                continue
            if new.value(net) != old.value(start_pins[pin]):
                endpoints.append((start_cell, pin, net))
            elif net in reached:
                if prover.equal(net, start_pins[pin]):
                    proved += 1
                else:
                    endpoints.append((start_cell, pin, net))
    for port, net in sorted(changed.outputs.items()):
        if any(re.fullmatch(pattern, port) for pattern in arguments.inserted):
            continue
        if new.value(net) != old.value(start.outputs[port]) or (net in reached and not prover.equal(net, start.outputs[port])):
            endpoints.append(("port", port, net))
    print("ECO spares: %d inputs that the added flops reach proved unchanged" % proved)

    # NETS OF THE START BY VALUE
    by_value = {}
    for net, driver in start.drivers.items():
        if driver[0] in spares and driver[0] not in flop_spares.values():
            continue
        value = old.value(net)
        if value in (0, MASK):
            continue
        rank = 2 if driver[0] == "port" else 1 if BUFFER.match(start.cells[driver[0]][0]) else 0
        arrival = 0.0 if driver[0] == "port" else start.arrival.get((plain(driver[0]), driver[1]), 0.0)
        by_value.setdefault(value, []).append((arrival, rank, net))
    for entries in by_value.values():
        entries.sort()

    # CONES
    # As in the all-layer patch, with constants left as placeholders for
    # spare tie nets. Each new cell remembers the changed cell it copies.
    built = {}
    inverted = {}
    reused = {}                     # start net: (changed net, complement)
    cells = {}                      # name: (master, inputs, outputs)
    origin = {}
    count = {"cell": 0, "net": 0}

    def new_name(kind):
        count[kind] += 1
        return "%s_%s%d" % (arguments.prefix, "n" if kind == "net" else "c", count[kind])

    def add_cell(master, inputs, outputs, source=None):
        name = new_name("cell")
        cells[name] = (master, inputs, outputs)
        origin[name] = source
        return name

    def reuse(net, value, complement):
        for arrival, rank, start_net in by_value.get(value, [])[:CANDIDATES]:
            if prover.equal(net, start_net, complement):
                reused.setdefault(start_net, (net, complement))
                return start_net
        return None

    def build(net):
        if net in built:
            return built[net]
        driver = changed.drivers.get(net)
        if net.startswith("const") or (driver and driver[0] != "port" and TIE.match(changed.cells[driver[0]][0])):
            built[net] = "const1" if new.value(net) == MASK else "const0"
            return built[net]
        value = new.value(net)
        start_net = reuse(net, value, False)
        if start_net:
            built[net] = start_net
            return start_net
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
        add_cell(master, inputs, {driver[1]: built[net]}, driver[0])
        return built[net]

    # Proof of a patch net, new cells over start nets, against a net of the
    # changed netlist. Cones of start nets come from the prover, renamed so
    # that several can share one file.
    def patch_cone(net, lines, names, inputs):
        if net in names:
            return names[net]
        if net.startswith("const"):
            names[net] = "p%d" % len(names)
            lines.append(".names %s" % names[net] + ("\n1" if net == "const1" else ""))
            return names[net]
        producer = {out: name for name, (_, _, outputs) in cells.items() for out in outputs.values()}
        if net in producer:
            master, cell_inputs, outputs = cells[producer[net]]
            pin, = [name for name, out in outputs.items() if out == net]
            order = sorted(cell_inputs)
            table = truth_table(functions[master][pin], order)
            fanin = [patch_cone(cell_inputs[name], lines, names, inputs) for name in order]
            names[net] = "p%d" % len(names)
            rows = ["".join(str(row >> index & 1) for index in range(len(order))) + " 1"
                    for row in range(1 << len(order)) if table >> row & 1]
            lines.append(".names %s %s" % (" ".join(fanin), names[net]) + "".join("\n" + row for row in rows))
            return names[net]
        output, cone_lines, cone_inputs = prover.cone("start", net)
        prefix = "s%d_" % len(names)
        lines.extend(re.sub(r"\bstart_(\d+)", prefix + r"\1", line) for line in cone_lines)
        inputs |= cone_inputs
        names[net] = re.sub(r"\bstart_(\d+)", prefix + r"\1", output)
        return names[net]

    def proved(patch_net, changed_net):
        lines, inputs = [], set()
        output = patch_cone(patch_net, lines, {}, inputs)
        changed_output, changed_lines, changed_inputs = prover.cone("changed", changed_net)
        inputs |= changed_inputs
        defined, unique = set(), []
        for line in lines:
            target = line.split("\n")[0].split()[-1]
            if target not in defined:
                defined.add(target)
                unique.append(line)
        start_path = os.path.join(prover.folder, "insert_start.blif")
        changed_path = os.path.join(prover.folder, "insert_changed.blif")
        prover.write(start_path, "start", inputs, output, unique, False)
        prover.write(changed_path, "changed", inputs, changed_output, changed_lines, False)
        command = "cec -T %d -C %d %s %s" % (PROOF_SECONDS, PROOF_CONFLICTS, start_path, changed_path)
        try:
            log = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                 timeout=PROOF_SECONDS + 30).stdout
        except subprocess.TimeoutExpired:
            log = ""
        return "Networks are equivalent" in log

    def gate(master, inputs):
        output = new_name("net")
        if master == INVERTER:
            add_cell(master, {"A": inputs[0]}, {"Y": output})
        else:
            add_cell(master, dict(zip(("A", "B"), inputs)), {"X": output})
        return output

    def chain(master, nets):
        result = nets[0]
        for net in nets[1:]:
            result = gate(master, [result, net])
        return result

    # Side inputs that only keep the other terms of an OR away are dropped
    # one at a time, each drop kept only if the proof still holds.
    def insert(start_cell, pin, net):
        start_net = start.cells[start_cell][1][pin]
        cone = cone_nets(changed, new.source, net)
        sources = sorted(out for cell in added for name, out in changed.cells[cell][1].items()
                         if changed.cells[cell][2][name] == "output" and out in cone)
        paths = {}
        for source_net in sources:
            found = passing_conditions(changed, functions, net, source_net, cone)
            if not found:
                return None
            paths[source_net] = (found[0], sorted(set(found[1])))
        if len({positive for positive, _ in paths.values()}) != 1:
            return None
        positive = next(iter(paths.values()))[0]

        def attempt(literal_sets):
            saved = (dict(cells), dict(built), dict(inverted), dict(reused))
            terms = []
            for source_net in sources:
                factors = []
                for literal_net, level in literal_sets[source_net]:
                    factors.append(build(literal_net) if level else gate(INVERTER, [build(literal_net)]))
                terms.append(chain("sg13g2_and2_1", factors + [build(source_net)]))
            change = chain("sg13g2_or2_1", terms)
            if positive:
                output = gate("sg13g2_or2_1", [start_net, change])
            else:
                output = gate("sg13g2_and2_1", [start_net, gate(INVERTER, [change])])
            if proved(output, net):
                return output, saved
            cells.clear()
            cells.update(saved[0])
            for table, copy in zip((built, inverted, reused), saved[1:]):
                table.clear()
                table.update(copy)
            return None, None

        literal_sets = {source_net: list(literals) for source_net, (_, literals) in paths.items()}
        output, saved = attempt(literal_sets)
        if not output:
            return None
        for source_net in sources:
            for literal in list(literal_sets[source_net]):
                trial = dict(literal_sets)
                trial[source_net] = [entry for entry in literal_sets[source_net] if entry != literal]
                cells.clear()
                cells.update(saved[0])
                for table, copy in zip((built, inverted, reused), saved[1:]):
                    table.clear()
                    table.update(copy)
                found, _ = attempt(trial)
                if found:
                    literal_sets = trial
        cells.clear()
        cells.update(saved[0])
        for table, copy in zip((built, inverted, reused), saved[1:]):
            table.clear()
            table.update(copy)
        output, _ = attempt(literal_sets)
        if not output:
            sys.exit("insertion into %s/%s no longer proves" % (plain(start_cell), pin))
        print("ECO spares: %s/%s takes %d added flops into its start net, side inputs %s" % (
            plain(start_cell), pin, len(sources),
            " ".join(str(len(literal_sets[source_net])) for source_net in sources)))
        return output

    moves = []
    for cell, pin, net in endpoints:
        output = None
        if cell != "port" and cell not in flop_spares.values() and net in reached:
            output = insert(cell, pin, net)
        moves.append((cell, pin, output or build(net)))
    copied = len(cells)

    # MAPPING ONTO SPARE MASTERS
    keep = {name for name, (master, inputs, outputs) in cells.items()
            if master in gate_masters and origin[name] and re.match(r"[A-Za-z]", plain(origin[name]))}
    readers = {net for name in keep for net in cells[name][1].values()} | {net for _, _, net in moves}
    cells, replaced = remap(cells, keep, readers, gate_masters, functions, folder)
    for name, (master, inputs, outputs) in cells.items():
        for pin, net in inputs.items():
            inputs[pin] = replaced.get(net, net)
    moves = [(cell, pin, replaced.get(net, net)) for cell, pin, net in moves]
    for name, (master, inputs, outputs) in cells.items():
        if master not in gate_masters:
            sys.exit("patch cell %s maps to %s, which no free spare has" % (name, master))
    print("ECO spares: %d cells copied, %d after mapping onto the spare masters (%d kept as written)" % (
        copied, len(cells), len(keep)))
    built_driver = {net: name for name, (_, _, outputs) in cells.items() for net in outputs.values()}

    # SLACK ESTIMATE
    # Start nets keep their arrival and every patch level adds a fixed delay.
    # Required times come back from the endpoints the same way.
    arrival = {}

    def arrival_of(net):
        if net not in arrival:
            if net in built_driver:
                inputs = cells[built_driver[net]][1].values()
                arrival[net] = max([arrival_of(input_net) for input_net in inputs] + [0.0]) + LEVEL_DELAY
            else:
                driver = start.drivers.get(net, ("port", ""))
                arrival[net] = start.arrival.get((plain(driver[0]), driver[1]), 0.0)
        return arrival[net]

    # A spare flop's tied data input has no required time, so it takes the
    # earliest one of the registers in its scope.
    required = {}
    scope_required = {}
    for (cell, pin), time in start.required.items():
        for scope in set(spare_scope.values()):
            if cell.startswith(scope + ".") and pin == "D":
                scope_required[scope] = min(scope_required.get(scope, 1e3), time)
    for cell, pin, net in moves:
        if cell != "port" and net in built_driver:
            time = start.required.get((plain(cell), pin), scope_required.get(spare_scope.get(cell), 1e3))
            required[net] = min(required.get(net, 1e3), time)
    for _ in range(len(cells)):
        for name, (master, inputs, outputs) in cells.items():
            time = min(required.get(net, 1e3) for net in outputs.values()) - LEVEL_DELAY
            for net in inputs.values():
                if net in built_driver and time < required.get(net, 1e3):
                    required[net] = time
    slack = {name: min(required.get(net, 1e3) - arrival_of(net) for net in outputs.values())
             for name, (master, inputs, outputs) in cells.items()}

    # PLACES
    # A patch cell wants the mean place of the start cells and patch cells
    # around it. Cells then take the nearest free spare of their master,
    # least slack first, and the rounds repeat with the spares' own places.
    flop_places = {spare: spares[spare].location for spare in flop_spares.values()}

    def place_of(cell):
        if cell in flop_places:
            return flop_places[cell]
        return start.location.get(cell)

    neighbours = {name: [] for name in cells}
    for name, (master, inputs, outputs) in cells.items():
        for net in inputs.values():
            if net in built_driver:
                neighbours[name].append(built_driver[net])
                neighbours[built_driver[net]].append(name)
            elif net in start.drivers and start.drivers[net][0] != "port":
                neighbours[name].append(start.drivers[net][0])
    for cell, pin, net in moves:
        if cell != "port" and net in built_driver:
            neighbours[built_driver[net]].append(cell)
    fixed = [place_of(cell) for name in cells for cell in neighbours[name] if cell not in cells and place_of(cell)]
    middle = centre(fixed) if fixed else (0, 0)
    wanted = {name: middle for name in cells}
    assigned = {}
    pin_maps = {}
    for round_index in range(PLACEMENT_ROUNDS):
        for _ in range(20):
            for name in cells:
                points = [assigned[cell].location if cell in assigned and round_index else
                          wanted[cell] if cell in cells else place_of(cell) for cell in neighbours[name]]
                points = [point for point in points if point]
                if points:
                    wanted[name] = centre(points)
        pool = dict(free)
        assigned = {}
        for name in sorted(cells, key=lambda name: (slack[name], name)):
            master, inputs, outputs = cells[name]
            ways = {master: ({pin: pin for pin in inputs}, {pin: pin for pin in outputs}, 0.0)}
            for substitute, input_map, output_map in SUBSTITUTES.get(master, []):
                ways[substitute] = (input_map, output_map, SUBSTITUTE_PENALTY * units)
            choices = [(distance(spare.location, wanted[name]) + ways[spare.master][2], spare.name)
                       for spare in pool.values() if spare.master in ways]
            if not choices:
                sys.exit("no free spare left for %s (%s)" % (name, master))
            spare = pool.pop(min(choices)[1])
            assigned[name] = spare
            pin_maps[name] = ways[spare.master][:2]

    # NETS OF THE PATCH
    # Spare outputs get new nets, except the spare flops, whose outputs keep
    # their scan nets.
    net_name = {}
    for name, (master, inputs, outputs) in sorted(cells.items()):
        for pin, net in outputs.items():
            net_name[net] = new_name("net")

    def final(net):
        return net_name.get(net, net)

    # LOADS ON START NETS
    # Each patch load on a start net may take any start net proved equal
    # that has room under the fanout limit. A load with little slack takes
    # an early copy near it, any other load the nearest copy, so that a
    # reset or select tree is loaded at its leaves and not at its root.
    moved_away = {(cell, pin) for cell, pin, _ in moves if cell != "port"}
    for name, spare in assigned.items():
        for pin in spare.inputs:
            moved_away.add((spare.name, pin))
    load_count = {}
    for net, loads in start.loads.items():
        load_count[net] = sum(1 for load in loads if load not in moved_away)

    def where(kind, key):
        if kind == "cell":
            return assigned[key].location
        cell = moves[key][0]
        return place_of(cell) if cell != "port" else None

    patch_loads = {}
    for name, (master, inputs, outputs) in sorted(cells.items()):
        sources = list(pin_maps[name][0].values())
        for pin, net in sorted(inputs.items()):
            if net in start.drivers and pin in sources:
                patch_loads.setdefault(net, []).append(("cell", name, pin, sources.count(pin)))
    for index, (cell, pin, net) in enumerate(moves):
        if net in start.drivers:
            patch_loads.setdefault(net, []).append(("move", index, pin, 1))

    def critical(kind, key, pin, net):
        if kind == "cell":
            return slack[key] < CRITICAL_SLACK
        time = start.required.get((plain(moves[key][0]), pin))
        return time is not None and time - arrival_of(net) < CRITICAL_SLACK

    def rank(candidate, point, urgent):
        driver = start.drivers[candidate]
        arrival = 0.0 if driver[0] == "port" else start.arrival.get((plain(driver[0]), driver[1]), 0.0)
        if point is None or driver[0] == "port" or driver[0] not in start.location:
            return arrival if urgent else 1e3 + arrival
        millimetres = distance(start.location[driver[0]], point) / (1000.0 * units)
        return arrival + DISTANCE_DELAY * millimetres if urgent else millimetres + 1e-3 * arrival

    changes = 0
    for net, loads in sorted(patch_loads.items()):
        if net not in reused or start.drivers[net][0] == "port":
            load_count[net] = load_count.get(net, 0) + sum(load[3] for load in loads)
            if load_count[net] > MAX_FANOUT:
                sys.exit("start net %s would drive %d loads" % (net, load_count[net]))
            continue
        changed_net, complement = reused[net]
        value = new.value(changed_net) ^ (MASK if complement else 0)
        options = [candidate for _, _, candidate in by_value.get(value, [])]
        for kind, key, pin, weight in loads:
            point = where(kind, key)
            urgent = critical(kind, key, pin, net)
            choices = sorted(options, key=lambda candidate: rank(candidate, point, urgent))
            choice = None
            for candidate in choices:
                if load_count.get(candidate, 0) + weight > MAX_FANOUT:
                    continue
                if candidate == net or prover.equal(changed_net, candidate, complement):
                    choice = candidate
                    break
            if choice is None:
                sys.exit("start net %s and its copies have no room for another load" % net)
            load_count[choice] = load_count.get(choice, 0) + weight
            if choice != net:
                changes += 1
                if kind == "cell":
                    cells[key][1][pin] = choice
                else:
                    moves[key] = (moves[key][0], moves[key][1], choice)
    print("ECO spares: %d patch loads moved to other copies of their start net" % changes)

    # TIES
    # A constant input takes the nearest spare tie net of its value that
    # still has room once the used spares have left their ties.
    tie_loads = {net: load_count.get(net, 0) for net in tie_value}
    tie_drivers = {net: start.location[start.drivers[net][0]] for net in tie_value}
    connections = []
    for name, (master, inputs, outputs) in sorted(cells.items(), key=lambda item: assigned[item[0]].name):
        spare = assigned[name]
        input_map, output_map = pin_maps[name]
        for pin in spare.inputs:
            if pin not in input_map:
                sys.exit("spare %s: pin %s has no connection in the patch" % (spare.name, pin))
            net = input_map[pin] if input_map[pin].startswith("const") else inputs[input_map[pin]]
            if net.startswith("const"):
                value = int(net == "const1")
                options = [tie for tie, tie_level in tie_value.items()
                           if tie_level == value and tie_loads[tie] < MAX_FANOUT]
                if not options:
                    sys.exit("no spare tie net of value %d has room" % value)
                net = min(options, key=lambda tie: (distance(tie_drivers[tie], spare.location), tie))
                tie_loads[net] += 1
            connections.append((spare.name, pin, final(net)))
        for pin, source in output_map.items():
            connections.append((spare.name, pin, final(outputs[source])))
    for index, (cell, pin, net) in enumerate(moves):
        if net.startswith("const"):
            value = int(net == "const1")
            point = place_of(cell) or (0, 0)
            options = [tie for tie, tie_level in tie_value.items() if tie_level == value and tie_loads[tie] < MAX_FANOUT]
            if not options:
                sys.exit("no spare tie net of value %d has room" % value)
            net = min(options, key=lambda tie: (distance(tie_drivers[tie], point), tie))
            tie_loads[net] += 1
        moves[index] = (cell, pin, final(net))

    # PATCH
    # Nets first, then every pin that changes its net. Nothing is created
    # but nets.
    lines = ["eco_spare_net %s" % net for net in sorted(net_name.values(), key=lambda net: int(net.rsplit("n", 1)[1]))]
    for spare, pin, net in connections:
        if spares[spare].pins.get(pin) != net:
            lines.append("eco_connect {%s} %s {%s}" % (spare, pin, net))
    for cell, pin, net in moves:
        if cell == "port":
            lines.append("eco_connect_port %s {%s}" % (pin, net))
        else:
            lines.append("eco_connect {%s} %s {%s}" % (cell, pin, net))
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SUMMARY
    used = sorted([spare.name for spare in assigned.values()] + list(flop_spares.values()))
    touched = sorted({register(cell) if cell != "port" else "port " + pin for cell, pin, _ in endpoints})
    print("ECO spares: %d endpoints changed" % len(endpoints))
    for name in touched:
        print("  endpoint %s" % name)
    print("ECO spares: reused start nets %d proved, %d refuted, %d undecided" %
          (prover.counts["proved"], prover.counts["refuted"], prover.counts["undecided"]))
    by_master = {}
    for spare in used:
        by_master[spares[spare].master] = by_master.get(spares[spare].master, 0) + 1
    print("ECO spares: %d spares used (%s), %d pins reconnected" % (
        len(used), ", ".join("%s %d" % item for item in sorted(by_master.items())), len(lines) - len(net_name)))
    print("ECO spares: %d patch cells on a spare of another master" % sum(
        1 for name, spare in assigned.items() if spare.master != cells[name][0]))
    for name, spare in sorted(assigned.items(), key=lambda item: item[1].name):
        role = "" if spare.master == cells[name][0] else " as %s" % cells[name][0]
        print("  spare %s %s%s %s at (%.1f, %.1f) um, %.0f um from its wanted place, estimated slack %.2f ns" % (
            spare.name, spare.master, role, spare.region, spare.location[0] / units, spare.location[1] / units,
            distance(spare.location, wanted[name]) / units, slack[name]))
    for cell, spare in sorted(flop_spares.items()):
        print("  spare %s %s for %s" % (spare, spares[spare].master, register(cell)))
    if len(used) > LIMIT:
        print("ECO spares: %d spares is over the %d-cell limit" % (len(used), LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
