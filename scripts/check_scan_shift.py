#!/usr/bin/env python3
"""Scan shift through all twenty chains of the routed txc_top and its banks, at gate level."""

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_bench import ROOT, shown, simulator_command  # noqa: E402

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
BENCH = "tests/scan_shift/txc_scan_shift_tb.sv"
TOP = "txc_scan_shift_tb"
CHAINS = 20
BANK_CHAINS = 4
CHAIN_LIMIT = 2000
SHORTEST_WINDOW = 256
BUILD_SECONDS = 1200
RUN_SECONDS = 300

VTS = ("R", "L", "SL")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


class Failure(Exception):
    pass


# Cell models
# The kit's combinational models serve every threshold voltage. Its
# sequential models are written with UDP tables, which Verilator cannot
# read, so the flops, clock gates and the synchronizer's flop get plain
# models here with the same function. Physical cells are empty. Only output
# pins are traced when activity is recorded: the timer takes a load pin's
# activity from its driver, and tracing every pin and inner wire made the
# build of the whole design too slow.
TRACE_OFF = "/* verilator tracing_off */"
TRACE_ON = "/* verilator tracing_on */"

def sequential_models(vt):
    suffix = f"_ASAP7_75t_{vt}"
    models = []
    for drive in ("1", "2", "3", "4"):
        models.append(f"module SDFHx{drive}{suffix} (output reg QN, {TRACE_OFF} input D, SE, SI, CLK);\n"
                      f"  always @(posedge CLK) QN <= ~(SE ? SI : D);\n{TRACE_ON}\nendmodule")
    for drive in ("1", "2", "3"):
        models.append(f"module DFFHQNx{drive}{suffix} (output reg QN, {TRACE_OFF} input D, CLK);\n"
                      f"  always @(posedge CLK) QN <= ~D;\n{TRACE_ON}\nendmodule")
    models.append(f"module DFFASRHQNx1{suffix} (output reg QN, {TRACE_OFF} input D, RESETN, SETN, CLK);\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\n"
                  f"{TRACE_ON}\nendmodule")
    for drive in ("1", "2", "2p67DC", "3", "4", "4DC", "5", "5p33DC", "6p67DC", "8DC"):
        models.append(f"module ICGx{drive}{suffix} (output GCLK, {TRACE_OFF} input ENA, SE, CLK);\n  reg enable;\n"
                      "  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\n"
                      f"{TRACE_ON}\nendmodule")
    for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        models.append(f"module {cell}{suffix};\nendmodule")
    return models


def write_cell_models(path):
    """Models of every kit cell at every threshold voltage; returns the module names."""
    folder = os.path.join(PLATFORM, "verilog", "stdcell")
    models = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise Failure(f"no {group} cell models in {folder}")
        with open(found[0]) as handle:
            text = re.sub(r"specify.*?endspecify", "", handle.read(), flags=re.S)
        for module in re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M):
            if "altos_" in module:
                raise Failure(f"{found[0]}: a combinational model uses a UDP")
            # Tie cells have no inputs, and their outputs do not switch
            if "\n\tinput" in module:
                module = module.replace("\n\tinput", f"\n\t{TRACE_OFF}\n\tinput", 1)
                module = module.replace("\nendmodule", f"\n{TRACE_ON}\nendmodule")
            for vt in VTS:
                models.append(module.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ", 1))
    for vt in VTS:
        models += sequential_models(vt)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    return {re.match(r"module (\w+)", model).group(1) for model in models}


# Netlists
def read_netlist(path, module):
    """Instances (name: master, pins) and assigns of one module of a netlist."""
    if not os.path.isfile(path):
        raise Failure(f"missing netlist {shown(path)}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^module {module}\b", text, re.M):
        raise Failure(f"{shown(path)}: no module {module}")
    instances = {}
    for master, name, body in STATEMENT.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # A bus as a concatenation, most significant bit first
                bits = [item.strip() for item in net.strip("{}").split(",")]
                pins.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
            else:
                pins[pin] = net.strip()
        instances[name.strip().lstrip("\\")] = (master, pins)
    assigns = [(target.strip(), source.strip()) for target, source in ASSIGN.findall(text)]
    return instances, assigns


def masters_of(instances):
    return {master for master, _ in instances.values()}


def used_masters(bank_netlist, top_netlist):
    return masters_of(read_netlist(bank_netlist, "txc_bank")[0]) | masters_of(read_netlist(top_netlist, "txc_top")[0])


class Chains:
    """Scan chains of one module, traced over SI and QN through buffers, inverters and assigns."""

    def __init__(self, instances, assigns, blocks=None):
        self.instances = instances
        self.blocks = blocks or {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target))

    def endpoints(self, net):
        """Scan inputs reached from a net, each with the inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, flips = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current):
                found.append(("port", current, flips))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    queue.append((pin, flips))
                    continue
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, flips))
                elif master in self.blocks and pin.startswith("scan_in"):
                    found.append(("block", (name, pin), flips))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], flips))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], flips ^ 1))
        return found

    def trace(self, port):
        """Flops and inversions from a scan_in port to the scan_out port it reaches."""
        net, length, flips, visited = port, 0, 0, set()
        while True:
            found = self.endpoints(net)
            if len(found) != 1:
                raise Failure(f"the chain from {port} reaches {len(found)} scan inputs after {length} flops")
            kind, target, more = found[0]
            flips ^= more
            if kind == "port":
                return length, flips, target
            if kind == "block":
                name, pin = target
                master, pins = self.instances[name]
                inner_length, inner_flips = self.blocks[master][pin]
                length += inner_length
                flips ^= inner_flips
                net = pins.get(pin.replace("scan_in", "scan_out"))
                if net is None:
                    raise Failure(f"{name} has no {pin.replace('scan_in', 'scan_out')} connection")
                continue
            if target in visited:
                raise Failure(f"the chain from {port} comes back to {target}")
            visited.add(target)
            length += 1
            # A scan flop drives the complement of what it shifted in
            flips ^= 1
            net = self.instances[target][1].get("QN")
            if net is None:
                raise Failure(f"{target} has no QN connection")


def expected_chains(bank_netlist, top_netlist):
    """Length and inversion of each of the top's twenty chains, from both netlists."""
    bank = Chains(*read_netlist(bank_netlist, "txc_bank"))
    inside = {}
    for chain in range(BANK_CHAINS):
        length, flips, end = bank.trace(f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            raise Failure(f"bank chain {chain} ends at {end}")
        inside[f"scan_in[{chain}]"] = (length, flips)
    instances, assigns = read_netlist(top_netlist, "txc_top")
    top = Chains(instances, assigns, blocks={"txc_bank": inside})
    chains = {}
    for chain in range(CHAINS):
        length, flips, end = top.trace(f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            raise Failure(f"chain {chain} ends at {end}")
        chains[chain] = (length, flips)
    return chains, masters_of(bank.instances) | masters_of(instances)


# Simulation
def run(command, log_path, seconds):
    """Output lines, exit code (or the reason it has none) and time of a command.

    The command runs in a process group of its own, so that a time-out also
    ends the compilers that a Verilator build starts.
    """
    start = time.time()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        return [str(error)], f"cannot start: {error}", 0.0
    try:
        output, _ = process.communicate(timeout=seconds)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = f"timeout after {seconds} s"
    with open(log_path, "w") as log:
        log.write(output)
    return output.splitlines(), code, time.time() - start


def verilator_build(files, top, build, jobs, extra=()):
    """Build the bench in Verilator; returns the binary. The gate-level design takes minutes."""
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--top-module", top,
               "-Mdir", obj, "-o", top, "-j", str(jobs),
               # Light C++ optimization builds the large netlist several times faster
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", *extra] + files
    lines, code, seconds = run(command, os.path.join(build, "build.log"), BUILD_SECONDS)
    print(f"build: {seconds:.0f} s, log in {shown(build)}/build.log")
    if code != 0:
        print("\n".join("    " + line for line in lines[-10:]))
        raise Failure(f"Verilator build failed ({code})")
    return os.path.join(obj, top)


def simulate(sim, files, top, build, jobs, plusargs, extra=()):
    """Output lines of one run of a gate-level bench, in Verilator or in the simulator."""
    os.makedirs(build, exist_ok=True)
    if sim == "verilator":
        command = [verilator_build(files, top, build, jobs, extra), "+verilator+rand+reset+2", "+verilator+seed+7"]
        command += plusargs
    else:
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        command = shlex.split(simulator_command().format(files=file_list, top=top, args=" ".join(plusargs)))
    lines, code, seconds = run(command, os.path.join(build, "run.log"), RUN_SECONDS)
    print(f"run: exit {code}, {seconds:.1f} s, log in {shown(build)}/run.log")
    if code != 0:
        raise Failure(f"bench run: exit {code}")
    return lines


def gate_files(models, bank_netlist, top_netlist, bench):
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    return [os.path.join(ROOT, "rtl", "txc_pkg.sv"), models] + macros + [bank_netlist, top_netlist, bench]


def check_models(known, used):
    missing = sorted(master for master in used - known
                     if master not in {"txc_bank", "fakeram7_64x28", "fakeram_256x128", "fakeram_256x64",
                                       "fakeregfile_128x64"})
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:5])}")


# Results
def parse(lines):
    sent, seen, problems = {}, {}, []
    cycles = None
    done = False
    for line in lines:
        words = line.split()
        if not words or words[0] != "SCAN":
            continue
        if len(words) == 3 and words[1] == "cycles":
            cycles = int(words[2])
        elif len(words) == 4 and words[1] in ("sent", "seen"):
            (sent if words[1] == "sent" else seen)[int(words[2])] = words[3]
        elif words[1:] == ["done"]:
            done = True
        else:
            problems.append(f"line not understood: {line.strip()[:80]}")
    if not done or cycles is None:
        problems.append("the bench did not finish its report")
    for chain in range(CHAINS):
        for name, table in (("sent", sent), ("seen", seen)):
            if len(table.get(chain, "")) != (cycles or -1):
                problems.append(f"chain {chain}: no full {name} record")
    return sent, seen, problems


def delays(sent, seen, limit):
    """Every (delay, inversion) under which the chain's output repeats its input."""
    flipped = sent.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(0, min(limit, len(seen) - SHORTEST_WINDOW) + 1):
        window = seen[delay:]
        for flips, pattern in ((0, sent), (1, flipped)):
            if window == pattern[:len(window)]:
                found.append((delay, flips))
    return found


def owner(chain):
    return f"u_bank{chain // BANK_CHAINS} chain {chain % BANK_CHAINS}" if chain < 16 else "txc_top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default="verilator", help="verilator, or any other name to run SIM_CMD")
    parser.add_argument("--bank-netlist", default=os.path.join(ROOT, "build", "txc_bank", "final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "txc_top", "final.v"))
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT, help="longest chain allowed (default %(default)s)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_shift"), help="build folder")
    parser.add_argument("--jobs", type=int, default=8, help="threads of the Verilator build")
    args = parser.parse_args()

    build = os.path.join(os.path.abspath(args.build), args.sim)
    os.makedirs(build, exist_ok=True)
    bank_netlist, top_netlist = os.path.abspath(args.bank_netlist), os.path.abspath(args.top_netlist)
    print(f"netlists: {shown(bank_netlist)}, {shown(top_netlist)}")
    start = time.time()
    problems = []
    try:
        expected, used = {}, set()
        try:
            expected, used = expected_chains(bank_netlist, top_netlist)
        except Failure as error:
            problems.append(f"netlist trace: {error}")
            if not os.path.isfile(bank_netlist) or not os.path.isfile(top_netlist):
                raise
        models = os.path.join(build, "cells.v")
        known = write_cell_models(models)
        if used:
            check_models(known, used)
        lines = simulate(args.sim, gate_files(models, bank_netlist, top_netlist, os.path.join(ROOT, BENCH)),
                         TOP, build, args.jobs, [])
    except Failure as error:
        print(f"FAIL scan-shift: {error}")
        return 1

    sent, seen, parse_problems = parse(lines)
    problems += parse_problems
    print(f"{'chain':>5s}  {'owner':18s} {'traced':>7s} {'shifted':>8s}  result")
    for chain in range(CHAINS):
        if chain not in sent or chain not in seen:
            continue
        if "x" in seen[chain][args.limit:]:
            problems.append(f"chain {chain}: unknown values at scan_out after {args.limit} cycles")
        found = delays(sent[chain], seen[chain], args.limit)
        traced = expected.get(chain)
        if len(found) != 1:
            result = "the pattern does not come out" if not found else f"{len(found)} delays fit"
            problems.append(f"chain {chain}: {result}")
            shifted = "-"
        else:
            delay, flips = found[0]
            shifted = f"{delay}{'~' if flips else ''}"
            result = "pass"
            if traced is None:
                result = "no traced length"
            elif (delay, flips) != traced:
                result = f"traced {traced[0]} flops{' inverted' if traced[1] else ''}"
                problems.append(f"chain {chain}: shifted out after {delay} cycles, {result}")
            if delay > args.limit:
                problems.append(f"chain {chain}: {delay} flops, over {args.limit}")
        traced_text = f"{traced[0]}{'~' if traced[1] else ''}" if traced else "-"
        print(f"{chain:5d}  {owner(chain):18s} {traced_text:>7s} {shifted:>8s}  {result}")
    print(f"~ marks a chain whose output is the complement of its input; {time.time() - start:.0f} s in all")

    if problems:
        for problem in problems:
            print(problem)
        print(f"FAIL scan-shift ({args.sim})")
        return 1
    longest = max(length for length, _ in expected.values())
    print(f"PASS scan-shift ({args.sim}): {CHAINS} chains shift their pattern through, longest {longest} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
