#!/usr/bin/env python3
"""Clock insertion and skew from the top's clk port to every register and SRAM of the flat design at SS."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import (BANKS, ROOT, Failure, clock_pins_tcl, constraints_tcl, design_tcl,  # noqa: E402
                               level_inputs, run_session, session_problems, shown)

CORNER = "SS"
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0

# Budgets of the clock tree plan, nominal, in ps. The top's share ends at
# the banks' clock pins. Its own registers are balanced on the banks'
# registers, so they may take both shares. The top's share and its skew were
# planned again at 220 and 30 ps for the 1.2 GHz grade (specification,
# section Partition budgets).
TOP_INSERTION = 220.0
BANK_INSERTION = 300.0
TOP_REGISTER_INSERTION = TOP_INSERTION + BANK_INSERTION
TOP_SKEW = 30.0
TOP_TO_BANK_SKEW = 15.0
BANK_SKEW = 25.0


def tree_tcl():
    return f"""\
foreach pin [sink_pins] {{
    puts "CLOCK sink [get_full_name $pin] [number [get_property $pin arrival_min_rise]] \\
        [number [get_property $pin arrival_max_rise]]"
}}
# Where the clock enters each bank: the loads of the clk net inside it
foreach bank {{{" ".join(BANKS)}}} {{
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {{
        if {{[get_property $pin direction] ne "input"}} continue
        puts "CLOCK entry $bank [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_max_rise]]"
    }}
}}
puts "FLAT done"
"""


def level_of(pin):
    for bank in BANKS:
        if pin.startswith(bank + "/"):
            return bank
    return "top"


def parse(lines):
    sinks, entries, problems = [], {}, []
    for line in lines:
        words = line.split()
        if words[:2] == ["CLOCK", "sink"]:
            if len(words) != 5:
                problems.append(f"{words[2] if len(words) > 2 else '?'} sees no clock")
                continue
            sinks.append((words[2], float(words[3]), float(words[4])))
        elif words[:2] == ["CLOCK", "entry"]:
            if len(words) != 5:
                problems.append(f"{words[2] if len(words) > 2 else '?'}: no clock arrival at its clk pin")
                continue
            entries.setdefault(words[2], []).append((float(words[3]), float(words[4])))
    return sinks, entries, problems


def spread(values):
    return max(values) - min(values)


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=os.path.join(ROOT, "build"),
                        help="folder with LEVEL/final.v and LEVEL/final.def of both levels (default build)")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build", "signoff", "txc_top"),
                        help="sign-off run of the top, whose parasitics/SS.spef is read")
    parser.add_argument("--bank-run", default=os.path.join(ROOT, "build", "signoff", "txc_bank"),
                        help="sign-off run of the bank")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "txc_top.func.sdc"),
                        help="constraints (default %(default)s)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "clock_tree"), help="build folder")
    parser.add_argument("--allow-stale", action="store_true", help="accept parasitics older than their layout")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    try:
        if not os.path.isfile(args.sdc):
            raise Failure(f"missing constraints {args.sdc}")
        inputs, notes = level_inputs(os.path.abspath(args.layouts), os.path.abspath(args.top_run),
                                     os.path.abspath(args.bank_run), [CORNER], args.allow_stale)
    except Failure as error:
        print(f"FAIL clock-tree: {error}")
        return 1
    for level, found in inputs.items():
        print(f"{level}: {shown(found['netlist'])} with {shown(found['spef'][CORNER])}")
    for note in notes:
        print(note)

    script = os.path.join(build, "clock_tree.tcl")
    with open(script, "w") as handle:
        handle.write(design_tcl(inputs, CORNER) + constraints_tcl(os.path.abspath(args.sdc)) + clock_pins_tcl()
                     + tree_tcl())
    log = os.path.join(build, "clock_tree.log")
    start = time.time()
    lines, status, seconds = run_session(script, log)
    problems = session_problems(lines, status, log)
    unannotated = [line for line in lines if line.startswith("FLAT unannotated")]
    if not unannotated or unannotated[0].split()[2] != "0":
        problems.append(f"loaded nets without parasitics ({unannotated[0] if unannotated else '?'})")
    sinks, entries, parse_problems = parse(lines)
    problems += parse_problems
    print(f"session: {seconds:.0f} s, log in {shown(log)}")

    groups = {"top": [], **{bank: [] for bank in BANKS}}
    for sink in sinks:
        groups[level_of(sink[0])].append(sink)
    for name, members in groups.items():
        if not members:
            problems.append(f"{name}: no clock sinks found")
    for bank in BANKS:
        if len(entries.get(bank, [])) != 1:
            problems.append(f"{bank}: {len(entries.get(bank, []))} clock entry pins, not 1")
    if problems:
        for problem in problems:
            print(problem)
        print("FAIL clock-tree")
        return 1

    # Flat figures, late arrivals at SS with the SDC's derates
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    skew = latest[2] - earliest[2]
    ocv = latest[2] - min(sink[1] for sink in sinks)
    print(f"flat, {len(sinks)} sinks at {CORNER} with 5% derates (late arrivals):")
    print(f"  insertion {latest[2]:.1f} ps at {latest[0]} (limit {INSERTION_LIMIT:.0f})")
    print(f"  skew {skew:.1f} ps, from {earliest[2]:.1f} at {earliest[0]} (limit {SKEW_LIMIT:.0f})")
    print(f"  latest late arrival less earliest early arrival: {ocv:.1f} ps (information)")
    if latest[2] > INSERTION_LIMIT:
        problems.append(f"flat insertion {latest[2]:.1f} ps at {latest[0]}, over {INSERTION_LIMIT:.0f} ps")
    if skew > SKEW_LIMIT:
        problems.append(f"flat skew {skew:.1f} ps, over {SKEW_LIMIT:.0f} ps")

    # Nominal figures per level: the midpoint of early and late, which the
    # symmetric 5% derates put at the underated delay
    nominal = {name: [(early + late) / 2 for _, early, late in members] for name, members in groups.items()}
    top_mean = mean(nominal["top"])
    print("per level, nominal (midway between early and late), against the clock tree plan (information):")
    print(f"  {'level':8s} {'sinks':>6s} {'insertion mean/max':>19s} {'budget':>7s} {'skew':>7s} {'budget':>7s}"
          f" {'to top':>7s} {'budget':>7s}")
    print(f"  {'top':8s} {len(nominal['top']):6d} {top_mean:9.1f}/{max(nominal['top']):<9.1f} {TOP_REGISTER_INSERTION:7.0f}"
          f" {spread(nominal['top']):7.1f} {TOP_SKEW:7.0f} {'':>7s} {'':>7s}")
    pins = [sum(entries[bank][0]) / 2 for bank in BANKS]
    print(f"  {'clk pins':8s} {len(pins):6d} {mean(pins):9.1f}/{max(pins):<9.1f} {TOP_INSERTION:7.0f}")
    notes = []
    if max(nominal["top"]) > TOP_REGISTER_INSERTION:
        notes.append(f"top insertion reaches {max(nominal['top']):.1f} ps, budget {TOP_REGISTER_INSERTION:.0f}")
    if max(pins) > TOP_INSERTION:
        notes.append(f"the banks' clock pins are reached at up to {max(pins):.1f} ps, budget {TOP_INSERTION:.0f}")
    if spread(nominal["top"]) > TOP_SKEW:
        notes.append(f"top skew {spread(nominal['top']):.1f} ps, budget {TOP_SKEW:.0f}")
    for bank in BANKS:
        early, late = entries[bank][0]
        entry = (early + late) / 2
        inside = [time - entry for time in nominal[bank]]
        offset = mean(nominal[bank]) - top_mean
        print(f"  {bank:8s} {len(inside):6d} {mean(inside):9.1f}/{max(inside):<9.1f} {BANK_INSERTION:7.0f}"
              f" {spread(inside):7.1f} {BANK_SKEW:7.0f} {offset:7.1f} {TOP_TO_BANK_SKEW:7.0f}")
        if max(inside) > BANK_INSERTION:
            notes.append(f"{bank} insertion from its clk pin reaches {max(inside):.1f} ps, budget {BANK_INSERTION:.0f}")
        if spread(inside) > BANK_SKEW:
            notes.append(f"{bank} skew {spread(inside):.1f} ps, budget {BANK_SKEW:.0f}")
        if abs(offset) > TOP_TO_BANK_SKEW:
            notes.append(f"{bank} mean arrival {offset:+.1f} ps from the top's, budget {TOP_TO_BANK_SKEW:.0f}")
    print("  'clk pins' are the banks' clock pins, the end of the top's share; bank insertion counts from there;")
    print("  'to top' is the bank's mean arrival less the top's")
    for note in notes:
        print(f"  over budget: {note}")
    print(f"{time.time() - start:.0f} s in all")

    if problems:
        for problem in problems:
            print(problem)
        print("FAIL clock-tree")
        return 1
    print(f"PASS clock-tree: insertion {latest[2]:.1f} ps, skew {skew:.1f} ps at {CORNER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
