#!/usr/bin/env python3
"""Metal-only patch of release 1.3 on the spare cells of release 1.2's routed top.

The control unit's registers that the change reads (the request address,
the write flag, the request state and the synchronized reset) are taken as
variables and every net around them is simulated over all their values,
the other registers and ports at random. An existing net is then found by
the function that it computes, and the cells whose pins change are found
the same way. New gates take the nearest spare of a type that serves.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Netlist, read_directions  # noqa: E402
from splice_routes import net_entries  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fake|txc_bank)")
WORDS = 1024

# Spare types that serve each gate, with the gate's inputs on the spare's pins
SERVES = {
    "NOR2": [("NOR2x1", {"A": 0, "B": 1}), ("AOI21x1", {"A1": 0, "A2": 0, "B": 1})],
    "NAND2": [("NAND2x1", {"A": 0, "B": 1}), ("OAI21x1", {"A1": 0, "A2": 0, "B": 1})],
    "OAI21": [("OAI21x1", {"A1": 0, "A2": 1, "B": 2})],
    "OR2": [("AO22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "AND2": [("AND2x2", {"A": 0, "B": 1})],
}
WHY = {
    "AOI21x1": "an AOI21 with both inputs of its AND on one net is a NOR2",
    "OAI21x1": "an OAI21 with both inputs of its OR on one net is a NAND2",
    "AO22x1": "the spares hold no OR2, and an AO22 with each AND's inputs on one net is one",
}


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return "ZERO"
    if expression.strip() == "1":
        return "ONE"
    return expression


def read_top_layers(def_file):
    """The highest metal of each net's routes."""
    lines = open(def_file).read().splitlines(keepends=True)
    tops = {}
    for start, end, name in net_entries(lines):
        layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", "".join(lines[start:end]))]
        tops[name.replace("\\", "")] = max(layers, default=0)
    return tops


def read_placement(def_file):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


class Simulator:
    """Bit-parallel values of nets: the variables exhaustively, all else at random."""

    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.random = np.random.default_rng(13)
        index = np.arange(WORDS * 64, dtype=np.uint64)
        self.variables = {}
        for bit, (name, net) in enumerate(variables):
            # flops of the kit have only QN
            value = pack(((index >> np.uint64(bit)) & np.uint64(1)).astype(bool))
            self.variables[name] = value
            self.values[net] = ~value
        self.overrides = {}

    def value(self, net):
        if net in self.overrides:
            return self.overrides[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or SEQUENTIAL.match(self.netlist.cells[driver[0]][0]):
                self.values[current] = self.random.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) \
                    + self.random.integers(0, 2, WORDS, dtype=np.uint64)
                stack.pop()
                continue
            cell, pin = driver
            master, connections = self.netlist.cells[cell]
            inputs = [net_in for name, net_in in connections.items()
                      if self.netlist.driver.get(net_in) != (cell, name) and name not in ("VDD", "VSS")]
            missing = [net_in for net_in in inputs if net_in not in self.values and net_in not in self.overrides]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(master, pin, connections)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pin, connections, inputs=None):
        function = self.functions.get((master, pin))
        if function is None:
            sys.exit(f"spare patch: no function for {master}/{pin}")
        scope = {"ZERO": np.zeros(WORDS, np.uint64), "ONE": ~np.zeros(WORDS, np.uint64)}
        for name, net in connections.items():
            if name == pin or (net is not None and self.netlist.driver.get(net, (None, None))[1] == name):
                continue
            scope[name] = inputs[name] if inputs and name in inputs else self.value(net)
        return eval(python_expression(function), {}, scope)  # noqa: S307

    def cone_value(self, net, changed_pins):
        """The value of net with some input pins (cell, pin) on other values, evaluated afresh."""
        memo = {}

        def walk(current):
            if current in memo:
                return memo[current]
            driver = self.netlist.driver.get(current)
            if driver is None or SEQUENTIAL.match(self.netlist.cells[driver[0]][0]):
                return self.value(current)
            cell, pin = driver
            master, connections = self.netlist.cells[cell]
            inputs = {}
            for name, net_in in connections.items():
                if self.netlist.driver.get(net_in) == (cell, name) or name in ("VDD", "VSS"):
                    continue
                inputs[name] = changed_pins[(cell, name)] if (cell, name) in changed_pins else walk(net_in)
            memo[current] = self.evaluate(master, pin, connections, inputs)
            return memo[current]

        return walk(net)


def pack(bits):
    return np.packbits(bits.reshape(-1, 64), axis=1, bitorder="little").view(np.uint64).reshape(-1)


def forward_nets(netlist, start_nets, depth):
    """Nets in the combinational fan-out of start_nets, up to depth cells."""
    found = set(start_nets)
    frontier = set(start_nets)
    for _ in range(depth):
        following = set()
        for net in frontier:
            for cell, _pin in netlist.loads.get(net, []):
                master, connections = netlist.cells[cell]
                if SEQUENTIAL.match(master):
                    continue
                for pin, out in connections.items():
                    if netlist.driver.get(out) == (cell, pin) and out not in found:
                        following.add(out)
        found |= following
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", type=int, default=4)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.lef))
    functions = read_functions(args.liberty)
    places = read_placement(args.def_file)
    top_layers = read_top_layers(args.def_file)
    report = []

    def say(line=""):
        report.append(line)

    # Variables
    registers = {}
    for name, (master, connections) in netlist.cells.items():
        if SEQUENTIAL.match(master) and "QN" in connections:
            registers[name.split("$")[0]] = (name, connections["QN"])
    names = [f"u_ctl.addr_q[{bit}]" for bit in range(12)] + ["u_ctl.we_q", "u_ctl.state[0]", "u_ctl.state[1]",
                                                              "u_reset_sync.rst_sync_n"]
    missing = [name for name in names if name not in registers]
    if missing:
        sys.exit("spare patch: registers not found: " + " ".join(missing))
    simulator = Simulator(netlist, functions, [(name, registers[name][1]) for name in names])
    var = simulator.variables
    ones = ~np.zeros(WORDS, np.uint64)

    def address_is(value):
        result = ones.copy()
        for bit in range(12):
            result &= var[f"u_ctl.addr_q[{bit}]"] if (value >> bit) & 1 else ~var[f"u_ctl.addr_q[{bit}]"]
        return result

    def address_bits(value, bits):
        result = ones.copy()
        for bit in bits:
            result &= var[f"u_ctl.addr_q[{bit}]"] if (value >> bit) & 1 else ~var[f"u_ctl.addr_q[{bit}]"]
        return result

    reset_n = var["u_reset_sync.rst_sync_n"]
    decode = var["u_ctl.state[0]"] & ~var["u_ctl.state[1]"]
    is_write = decode & var["u_ctl.we_q"]
    is_read = decode & ~var["u_ctl.we_q"]
    clear_counters = is_write & address_is(0x20B)
    targets = {
        "reset": ~reset_n,
        "reset_n": reset_n,
        "is_write": is_write,
        "address_high": address_bits(0x200, range(4, 12)),
        "address[2]": var["u_ctl.addr_q[2]"],
        "not address[0]": ~var["u_ctl.addr_q[0]"],
        "not address[1]": ~var["u_ctl.addr_q[1]"],
        "not address[3]": ~var["u_ctl.addr_q[3]"],
        "id_read": reset_n & is_read & address_is(0x200),
        "decode": decode,
        "write_enable": var["u_ctl.we_q"],
    }

    # Existing nets by function
    region = forward_nets(netlist, [registers[name][1] for name in names], 6)
    candidates = sorted(region, key=lambda net: (not net.startswith("_"), net))
    found = {}
    for label, target in targets.items():
        matches = [net for net in candidates if np.array_equal(simulator.value(net), target)]
        if not matches:
            sys.exit(f"spare patch: no net computes {label}")
        found[label] = matches
    # Among equal nets, one whose wires stay on the patch's layers is taken,
    # since it is routed again whole when it gains a pin.
    for label, matches in found.items():
        order = {net: index for index, net in enumerate(matches)}
        matches.sort(key=lambda net: (top_layers.get(net, 0) > args.top_layer, order[net]))
    say("Nets found by function")
    say("======================")
    say()
    for label, matches in found.items():
        say(f"{label}: {', '.join(matches[:6])}{' ...' if len(matches) > 6 else ''}")
    say()
    say(f"Nets that gain a pin are routed again whole, so of each line a net whose wires stay on")
    say(f"M{args.top_layer} and below is taken, the one whose driver is nearest the gate's other pins.")
    say()

    # Cells whose pins change
    # The seven counters' clears are the gates whose output is reset or a
    # write to the counter's own address. Each takes the new clear on the pin
    # that now carries the reset.
    counters = {0x204: "REQUESTS", 0x205: "RESPONSES", 0x206: "L2_REQUESTS", 0x207: "FILLS_DROPPED",
                0x208: "FLUSH_FULL", 0x209: "FLUSH_TIMEOUT", 0x20A: "FLUSH_FORCED"}
    reset_nets = set(found["reset"])
    clear_pins = []
    for address, counter in counters.items():
        target = ~reset_n | (is_write & address_is(address))
        # buffered copies of a clear have no reset pin
        gates_found = []
        for net in candidates:
            if not np.array_equal(simulator.value(net), target):
                continue
            cell, out_pin = netlist.driver[net]
            master, connections = netlist.cells[cell]
            pins = [pin for pin, net_in in connections.items() if pin != out_pin and net_in in reset_nets]
            if len(pins) == 1:
                gates_found.append((counter, address, cell, master, pins[0], connections[pins[0]], net))
        if len(gates_found) != 1:
            sys.exit(f"spare patch: {len(gates_found)} gates merge reset and the clear of {counter}")
        clear_pins.append(gates_found[0])

    # The ID's bit 0 loses its term. The pin is the one in the read register's
    # data cone that, held at 0, leaves the bit as before at every address but
    # the ID's.
    id_select = address_is(0x200)
    bit0_name, bit0_connections = registers["u_ctl.rdata_q[0]"][0], netlist.cells[registers["u_ctl.rdata_q[0]"][0]][1]
    bit0_data = bit0_connections["D"]
    old_bit0 = simulator.value(bit0_data)
    new_bit0 = old_bit0 & ~(id_select & reset_n & is_read)
    tie_pin = None
    cone = []
    frontier = [bit0_data]
    for _ in range(4):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or SEQUENTIAL.match(netlist.cells[driver[0]][0]):
                continue
            cell, out_pin = driver
            for pin, net_in in netlist.cells[cell][1].items():
                if pin != out_pin:
                    cone.append((cell, pin, net_in))
                    following.append(net_in)
        frontier = following
    zero = np.zeros(WORDS, np.uint64)
    for cell, pin, net_in in cone:
        if not np.array_equal(simulator.value(net_in) & ~id_select, zero):
            continue
        if np.array_equal(simulator.cone_value(bit0_data, {(cell, pin): zero}), new_bit0):
            tie_pin = (cell, pin, net_in)
            break
    if tie_pin is None:
        sys.exit("spare patch: no pin of the ID's bit 0 can be tied")

    bit1_name = registers["u_ctl.rdata_q[1]"][0]
    bit1_data = netlist.cells[bit1_name][1]["D"]

    # Gates of the patch
    # A write to 0x20B is a write with address[11:4] = 0x20 and address[3:0] =
    # 1011. The reset gate of the seven clears becomes reset or that write.
    # Where each net of the write flag has wires above the patch's layers, the
    # flag is made again from the request state and the write enable.
    gates = [
        ("clear_low_a", "NOR2", ["not address[3]", "not address[1]"]),
        ("clear_low_b", "NOR2", ["not address[0]", "address[2]"]),
        ("clear_low_n", "NAND2", ["clear_low_a", "clear_low_b"]),
    ]
    if top_layers.get(found["is_write"][0], 0) > args.top_layer:
        gates.append(("is_write", "AND2", ["decode", "write_enable"]))
    gates += [
        ("clear_high_n", "NAND2", ["is_write", "address_high"]),
        ("clear_or_reset", "OAI21", ["clear_low_n", "clear_high_n", "reset_n"]),
        ("id_bit1", "OR2", [bit1_data, "id_read"]),
    ]
    loads = {"clear_or_reset": [(cell, pin) for _c, _a, cell, _m, pin, _n, _o in clear_pins],
             "id_bit1": [(bit1_name, "D")]}

    # Spares
    spares = {}
    for name, (master, connections) in netlist.cells.items():
        match = re.match(r"^spare_(\d+)_(\w+?)_(\d+)$", name)
        if match and not master.startswith("SDF"):
            spares[name] = (master, int(match.group(1)), connections)

    def place_of_net(net):
        points = []
        driver = netlist.driver.get(net)
        if driver:
            points.append(places[driver[0]])
        for cell, _pin in netlist.loads.get(net, []):
            points.append(places[cell])
        return points

    chosen = {}
    net_of = {}
    for label, matches in found.items():
        net_of[label] = matches[0]
    built = {name for name, _kind, _inputs in gates}
    for label in built:
        net_of.pop(label, None)
    # a net that the patch builds is named after its gate
    say("Gates on spares")
    say("===============")
    say()
    edits = []
    for name, kind, inputs in gates:
        # Of the nets that compute an input and stay on the patch's layers,
        # the one whose driver is nearest the gate's other pins is taken.
        anchors = [places[chosen[item]] for item in inputs if item in chosen]
        anchors += [places[cell] for cell, _pin in loads.get(name, [])]
        input_nets = []
        for item in inputs:
            if item in chosen or item not in found:
                input_nets.append(net_of.get(item, item))
                continue
            options = [net for net in found[item] if top_layers.get(net, 0) <= args.top_layer] or found[item][:1]
            if anchors:
                ax = sum(point[0] for point in anchors) / len(anchors)
                ay = sum(point[1] for point in anchors) / len(anchors)
                options.sort(key=lambda net: abs(places[netlist.driver[net][0]][0] - ax)
                             + abs(places[netlist.driver[net][0]][1] - ay) if net in netlist.driver else 1e9)
            net_of[item] = options[0]
            input_nets.append(options[0])
        points = list(anchors)
        for item, net in zip(inputs, input_nets):
            if item not in chosen and net in netlist.driver:
                points.append(place_of_net(net)[0])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = None
        for spare, (master, cluster, _connections) in spares.items():
            if spare in chosen.values():
                continue
            for serving, mapping in SERVES[kind]:
                if master.startswith(serving + "_"):
                    distance = abs(places[spare][0] - x) + abs(places[spare][1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, spare, master, mapping, cluster)
        if best is None:
            sys.exit(f"spare patch: no spare serves {name} ({kind})")
        distance, spare, master, mapping, cluster = best
        chosen[name] = spare
        net_of[name] = f"patch_{name}"
        # a spare of another type serves with inputs paired
        why = WHY[master.split("_")[0]] if len(set(mapping.values())) < len(mapping) else ""
        say(f"{name} ({kind} of {', '.join(inputs)}): {spare} ({master}, cluster {cluster}), "
            f"{distance:.1f} um from its pins' centre{'; ' + why if why else ''}")
        edits.append((name, spare, mapping, input_nets))
    say()

    # Check of the patch by simulation
    new_clear = {}
    for name, spare, mapping, input_nets in edits:
        values = {}
        for pin, index in mapping.items():
            net = input_nets[index]
            values[pin] = new_clear[net] if net in new_clear else simulator.value(net)
        master = spares[spare][0]
        new_clear[net_of[name]] = simulator.evaluate(master, "Y", {pin: None for pin in mapping} | {"Y": None}, values)
    if not np.array_equal(new_clear[net_of["clear_or_reset"]], ~reset_n | clear_counters):
        sys.exit("spare patch: the new clear does not compute reset or a write to CLEAR_COUNTERS")
    for counter, address, cell, master, pin, _net, out in clear_pins:
        value = simulator.cone_value(out, {(cell, pin): new_clear[net_of["clear_or_reset"]]})
        if not np.array_equal(value, ~reset_n | (is_write & (address_is(address) | address_is(0x20B)))):
            sys.exit(f"spare patch: the clear of {counter} is wrong after the patch")
    if not np.array_equal(new_clear[net_of["id_bit1"]], simulator.value(bit1_data) | targets["id_read"]):
        sys.exit("spare patch: bit 1 of the read data is wrong after the patch")
    say("The new clear computes reset or a write to 0x20B, each counter's clear gate then clears at its own")
    say("address and at 0x20B, the ID reads bit 0 as 0 and bit 1 as 1, by simulation of every value of")
    say("the variables with the other registers at random.")
    say()

    # Pins that change
    say("Pins that change")
    say("================")
    say()
    tie_cell, tie_pin_name, tie_old = tie_pin
    tie_place = places[tie_cell]
    # the spares' own tie cells, so that the tie does not hang on a cell that
    # a later change may take away
    ties = sorted((abs(places[cell][0] - tie_place[0]) + abs(places[cell][1] - tie_place[1]), connections["L"])
                  for cell, (master, connections) in netlist.cells.items()
                  if master.startswith("TIELO") and cell.startswith("spare_"))
    tie_net = ties[0][1]
    for counter, address, cell, master, pin, net, _out in clear_pins:
        say(f"{counter} (0x{address:03X}): {cell} ({master}) pin {pin} from {net} to {net_of['clear_or_reset']}")
    say(f"ID bit 0: {tie_cell} ({netlist.cells[tie_cell][0]}) pin {tie_pin_name} from {tie_old} to {tie_net} "
        f"(the nearest spare tie cell, {ties[0][0]:.1f} um)")
    say(f"ID bit 1: {bit1_name} pin D from {bit1_data} to {net_of['id_bit1']}")
    say()

    # Layout edits
    lines = ["# Generated by flow/txc_top/spare_patch.py from release 1.2's netlist: the edits of",
             "# release 1.3's metal-only patch", "", "set block [ord::get_db_block]", ""]

    def move(cell, pin, net):
        lines.append(f"set iterm [[$block findInst {{{cell}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {{{net}}}]")

    old_nets = sorted({net for _n, _s, _m, nets in edits for net in nets if net in netlist.driver}
                      | {net for *_rest, net, _out in clear_pins} | {tie_old, tie_net, bit1_data}
                      | {spares[spare][2][pin] for _n, spare, mapping, _i in edits for pin in mapping})
    lines.append("# dont_touch nets, such as the spares' tie nets, are opened for the edits")
    lines.append("set held_nets {}")
    lines.append("foreach name {" + " ".join("{" + net + "}" for net in old_nets) + "} {")
    lines.append("    set net [$block findNet $name]")
    lines.append("    if {[$net isDoNotTouch]} {")
    lines.append("        lappend held_nets $net")
    lines.append("        $net setDoNotTouch 0")
    lines.append("    }")
    lines.append("}")
    for name, spare, _mapping, _inputs in edits:
        lines.append(f"odb::dbNet_create $block {net_of[name]}")
    # the spares are dont_touch from release 1.2 on, against repair
    for name, spare, mapping, input_nets in edits:
        lines.append(f"# {name}")
        lines.append(f"[$block findInst {{{spare}}}] setDoNotTouch 0")
        for pin, index in mapping.items():
            move(spare, pin, input_nets[index])
        lines.append(f"[[$block findInst {{{spare}}}] findITerm Y] connect [$block findNet {net_of[name]}]")
        lines.append(f"[$block findInst {{{spare}}}] setDoNotTouch 1")
    for _counter, _address, cell, _master, pin, _net, _out in clear_pins:
        move(cell, pin, net_of["clear_or_reset"])
    move(tie_cell, tie_pin_name, tie_net)
    move(bit1_name, "D", net_of["id_bit1"])
    lines.append("foreach net $held_nets { $net setDoNotTouch 1 }")
    # Nets that gain a pin are routed again whole, and so are nets that lose
    # pins and stay on the patch's layers. A net that only loses pins and has
    # wires above them keeps its routes but for the wires to those pins
    # (trim_routes.py).
    new_nets = {net_of[name] for name, *_ in edits}
    gaining = {net for _n, _s, _m, nets in edits for net in nets} | {tie_net}
    lost_pins = [(net, cell, pin) for *_rest, cell, _master, pin, net, _out in clear_pins]
    lost_pins += [(tie_old, tie_cell, tie_pin_name), (bit1_data, bit1_name, "D")]
    lost_pins += [(spares[spare][2][pin], spare, pin) for _n, spare, mapping, _i in edits for pin in mapping]
    trimmed = [(net, cell, pin) for net, cell, pin in lost_pins
               if net not in gaining and top_layers.get(net, 0) > args.top_layer]
    rerouted = sorted(new_nets | gaining | {net for net, _cell, _pin in lost_pins} - {net for net, *_ in trimmed})
    lines.append("")
    lines.append("set patch_nets {" + " ".join("{" + net + "}" for net in rerouted) + "}")
    lines.append("set patch_spares {" + " ".join(spare for _n, spare, _m, _i in edits) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.tcl).with_name("patch_nets.txt").write_text("\n".join(rerouted) + "\n")
    Path(args.tcl).with_name("patch_trims.txt").write_text(
        "".join(f"{net} {cell} {pin}\n" for net, cell, pin in trimmed))
    say(f"{len(rerouted)} nets are routed again whole:")
    for net in rerouted:
        old = f", wires up to M{top_layers[net]} before" if net in top_layers and top_layers[net] else ""
        say(f"  {net}{old}")
    say()
    say(f"{len(trimmed)} pins are taken off nets that keep their other routes:")
    for net, cell, pin in trimmed:
        say(f"  {net}: {cell} pin {pin}")
    high = [net for net in rerouted if top_layers.get(net, 0) > args.top_layer]
    if high:
        say()
        say(f"Routed again although their wires reach above M{args.top_layer}: {', '.join(high)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
