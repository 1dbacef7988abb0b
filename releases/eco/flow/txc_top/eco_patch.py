#!/usr/bin/env python3
"""Functional patch of the routed top from the netlist of the changed RTL."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fake|txc_bank)")
REGISTER = re.compile(r"^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$")


def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                net = net.strip()
                if not net:
                    continue
                # a bus pin takes a concatenation, its first bit the highest
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, net.lstrip("\\").strip())]
                for pin_bit, net_bit in pairs:
                    connections[pin_bit] = net_bit
                    direction = directions.get((master, pin_bit))
                    if direction is None:
                        sys.exit(f"eco patch: no direction for pin {pin_bit} of {master}")
                    if direction == "OUTPUT":
                        self.driver[net_bit] = (name, pin_bit)
                    else:
                        self.loads[net_bit].append((name, pin_bit))
            self.cells[name] = (master, connections)

    def registers(self):
        return {base_name(name): name for name, (master, _) in self.cells.items() if master.startswith("DFF")}


def base_name(name):
    """The RTL register's name, without the suffix that names its flop type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cone(netlist, nets):
    """Combinational cells behind the nets, and the leaves where the walk stops."""
    cells = set()
    leaves = set()
    todo = list(nets)
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1") or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            leaves.add(("const", net))
            continue
        if net not in netlist.driver:
            if netlist.ports.get(net) == "input":
                leaves.add(("port", net))
                continue
            sys.exit(f"eco patch: net {net} has no driver")
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if SEQUENTIAL.match(master):
            leaves.add(("cell", cell, pin))
            continue
        cells.add(cell)
        for input_pin, input_net in connections.items():
            if (cell, input_pin) in netlist.loads.get(input_net, []):
                todo.append(input_net)
    return cells, leaves


def leaf_signature(netlist, leaves):
    out = set()
    for leaf in leaves:
        if leaf[0] == "cell":
            out.add(("cell", base_name(leaf[1]), leaf[2]))
        else:
            out.add(leaf)
    return frozenset(out)


def data_nets(netlist, name):
    master, connections = netlist.cells[name]
    return [net for pin, net in connections.items() if pin == "D"]


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    """An escaped Verilog name as the database holds it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    base_registers = base.registers()
    new_registers = new.registers()
    report = []

    # Points of the patch: new registers, and registers and outputs whose
    # cone now starts from other leaves
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    if removed:
        sys.exit(f"eco patch: registers gone from the new netlist: {removed[:5]}")
    # Registers that both netlists have keep their logic in the database.
    # Synthesis may have built some of them from other leaves, which the
    # report counts; the equivalence checks of the patched netlist decide.
    points = [("register", new_registers[register]) for register in added]
    rebuilt = 0
    for register in sorted(set(new_registers) & set(base_registers)):
        old = leaf_signature(base, cone(base, data_nets(base, base_registers[register]))[1])
        now = leaf_signature(new, cone(new, data_nets(new, new_registers[register]))[1])
        rebuilt += old != now
    report.append(f"registers of both netlists whose cones start from other leaves: {rebuilt} (kept)")
    for port, kind in sorted(new.ports.items()):
        if kind != "output":
            continue
        old = leaf_signature(base, cone(base, [port])[1])
        now = leaf_signature(new, cone(new, [port])[1])
        if old != now:
            points.append(("port", port))

    # Cells to copy: the cones of every point
    copy = set()
    new_flops = [name for kind, name in points if kind == "register"]
    ports = [name for kind, name in points if kind == "port"]
    for flop in new_flops:
        copy |= cone(new, data_nets(new, flop))[0]
    for port in ports:
        copy |= cone(new, [port])[0]

    # Nets: inside the copy a net gets a new name, a leaf maps to the
    # database by its register's base name, port or instance
    def net_ref(net):
        if net in ("1'b0", "1'b1"):
            sys.exit("eco patch: constant pin in the copied logic")
        if net in new.driver:
            cell, pin = new.driver[net]
            if cell in copy or cell in new_flops:
                return ["new", "eco_net_" + re.sub(r"[\[\]]", "_", net).strip("_")]
            base_register = base_registers.get(base_name(cell))
            if base_register:
                return ["pin", database_name(base_register), pin]
            if cell in base.cells and base.cells[cell][0] == new.cells[cell][0] and SEQUENTIAL.match(new.cells[cell][0]):
                return ["pin", database_name(cell), pin]
            sys.exit(f"eco patch: leaf {cell}/{pin} has no twin in the base netlist")
        if new.ports.get(net) == "input":
            return ["port", net]
        sys.exit(f"eco patch: net {net} has no driver")

    lines = ["# Generated by flow/txc_top/eco_patch.py from the netlists named below; do not edit",
             f"# base {args.base}", f"# new {args.new}", "set eco_cells {"]
    for name in sorted(copy) + sorted(new_flops):
        master, connections = new.cells[name]
        cell_name = database_name(name) if name in new_flops else "eco_" + name.strip("_")
        pins = []
        for pin, net in sorted(connections.items()):
            if name in new_flops and pin == "CLK":
                continue
            pins.append("{" + pin + " {" + " ".join(tcl_word(x) for x in net_ref(net)) + "}}")
        lines.append(f"    {{{tcl_word(cell_name)} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_ports {")
    for port in ports:
        lines.append(f"    {{{tcl_word(port)} {{{' '.join(tcl_word(x) for x in net_ref(port))}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for flop in new_flops:
        master, connections = new.cells[flop]
        clock = connections["CLK"]
        # The clock is named by a register of the base that shares it
        peers = [load for load, pin in new.loads[clock] if pin == "CLK" and base_name(load) in base_registers]
        if not peers:
            sys.exit(f"eco patch: no register of the base shares the clock of {flop}")
        lines.append(f"    {{{tcl_word(database_name(flop))} {tcl_word(database_name(base_registers[base_name(sorted(peers)[0])]))}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = Counter(new.cells[name][0] for name in copy)
    report.append(f"points: {len(new_flops)} new registers, {len(ports)} outputs ({', '.join(ports[:3])}{' ...' if len(ports) > 3 else ''})")
    report.append(f"copied: {len(copy)} logic cells and {len(new_flops)} registers")
    for master, count in sorted(masters.items()):
        report.append(f"    {master} {count}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:2]))


if __name__ == "__main__":
    main()
