#!/usr/bin/env python3
"""Idle over full-load standard-cell power of the routed design at SS, TT and FF, from one gate-level activity."""

import argparse
import json
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import Failure as TimingFailure  # noqa: E402
from check_flat_timing import constraints_tcl, design_tcl, level_inputs, liberty_files, run_session  # noqa: E402
from check_scan_shift import (Failure, check_models, gate_files, read_netlist, run, used_masters,  # noqa: E402
                              verilator_build, write_cell_models)
from run_bench import DESIGN, PERIOD_NS, ROOT, expand, judge, shown  # noqa: E402

LIMIT = 0.15
TOP = "txc_idle_top"
WRAPPER = "tests/idle/txc_idle_top.sv"
SCOPE = "txc_idle_top/bench/dut"
CORNERS = ["SS", "TT", "FF"]
LEAST_ANNOTATED = 0.95
RUN_SECONDS = 600

IDLE_START = re.compile(r"^FIGURE idle_start_ns ([\d.]+)$")
IDLE_END = re.compile(r"^FIGURE idle_end_ns ([\d.]+)$")
SUSTAINED = re.compile(r"^sustained window: cycles (\d+) to (\d+),")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE \d+\s*\w+\)$")
NET_LINE = re.compile(r"^(\s*\((?:\\.|[^\s(])+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def bench_files():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, name) for name in expand(design["bench"]["files"])]


def case_plusargs():
    """The design file's own +cases=, where its bench reads its cases elsewhere."""
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    words = " ".join(design["bench"].get("plusargs", [])).split()
    return sorted({word for word in words if word.startswith("+cases=")})


def tracing_rules(build):
    """Verilator rule that leaves the package's constants out of the recording.

    The package would be a second top-level scope in the SAIF, which the
    power session's reader refuses. Rules on the bench and netlist files
    took every net of the design out of the recording too, so there are none.
    """
    path = os.path.join(build, "tracing.vlt")
    with open(path, "w") as handle:
        handle.write("`verilator_config\n" + f'tracing_off -file "{os.path.join(ROOT, "rtl", "txc_pkg.sv")}"\n')
    return path


def window(test, lines):
    """Start and end of a test's steady window in ns, from the bench's own lines."""
    text = [line.strip() for line in lines]
    if test == "idle":
        starts = [float(m.group(1)) for m in map(IDLE_START.match, text) if m]
        ends = [float(m.group(1)) for m in map(IDLE_END.match, text) if m]
        if len(starts) != 1 or len(ends) != 1:
            raise Failure("idle: no single idle_start_ns and idle_end_ns")
        return starts[0], ends[0]
    found = [m.groups() for m in map(SUSTAINED.match, text) if m]
    if len(found) != 1:
        raise Failure("sustained: no single 'sustained window' line")
    # The bench's cycle c begins at its rising edge, a low phase after time c x period
    first, last = (int(value) for value in found[0])
    low_ns = PERIOD_NS - math.floor(PERIOD_NS * 500 + 0.5) / 1000
    return first * PERIOD_NS + low_ns, last * PERIOD_NS + low_ns


def difference(early_path, late_path, out_path, start_ns, end_ns):
    """SAIF of the time between two recordings that both start at time 0.

    Both files come from the same binary, so their lines pair up. Verilator
    counts the value at the start of a recording as a transition and takes
    the time before it as low. Both errors are the same in the two files and
    cancel in the difference. Its SAIF may lack a TIMESCALE line, so the unit
    is found from the late recording's duration.
    """
    nets = 0
    with open(early_path) as early, open(late_path) as late, open(out_path, "w") as out:
        for number, (first, second) in enumerate(zip(early, late), 1):
            first, second = first.rstrip("\n"), second.rstrip("\n")
            a, b = NET_LINE.match(first), NET_LINE.match(second)
            if a and b and a.group(1) == b.group(1):
                values = [int(y) - int(x) for x, y in zip(a.groups()[1:], b.groups()[1:])]
                if min(values) < 0:
                    raise Failure(f"{late_path}:{number}: counts fall between the two recordings")
                t0, t1, tz, tx, tb, tc = values
                out.write(f"{b.group(1)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
                nets += 1
            elif DURATION.match(first) and DURATION.match(second):
                units = {"ps": 1000, "ns": 1}
                ticks = int(DURATION.match(second).group(1))
                unit = next((name for name, scale in units.items() if abs(ticks - end_ns * scale) <= scale), None)
                if unit is None:
                    raise Failure(f"{late_path}: duration {ticks} fits no unit for {end_ns:.3f} ns")
                out.write(f"(TIMESCALE 1{unit})\n(DURATION {round((end_ns - start_ns) * units[unit])})\n")
            elif TIMESCALE.match(second):
                continue
            elif first == second and not a and not b:
                out.write(second + "\n")
            else:
                raise Failure(f"{late_path}:{number}: the two recordings differ in structure")
        if early.readline() or late.readline():
            raise Failure(f"{early_path} and {late_path} differ in length")
    return nets


def saif_name(net):
    """A netlist net name as the recording writes it."""
    return net.lstrip("\\").strip().replace("[", "\\[").replace("]", "\\]")


def cell_pins(top_netlist, bank_netlist):
    """Pins of every instance and the net on each, by module: txc_top's and txc_bank's."""
    return {module: {name: pins for name, (_, pins) in read_netlist(path, module)[0].items()}
            for module, path in (("txc_top", top_netlist), ("txc_bank", bank_netlist))}


def expand_pins(path, pins):
    """Gives every cell pin of the window SAIF the activity of its net.

    The recording holds each module's nets and the cells' outputs, but not
    the cells' inputs, which the power session would take as idle. Each cell
    block gets a line for every pin that it lacks, from the net on that pin
    in the scope of the cell's module. Returns the pins added.
    """
    with open(path) as handle:
        lines = handle.read().split("\n")
    nets = {}
    scope = []
    for line in lines:
        text = line.strip()
        found = re.match(r"^\(INSTANCE (.+)$", text)
        if found:
            scope.append(found.group(1))
        elif text == ")" and scope and line.startswith(" " * len(scope)) and len(line) - len(line.lstrip()) == len(scope):
            scope.pop()
        else:
            net = NET_LINE.match(line)
            if net:
                nets.setdefault(tuple(scope), {})[net.group(1).strip().lstrip("(")] = line[len(net.group(1)):]
    module_scopes = {}
    for key in nets:
        if key[-1] == "dut":
            module_scopes[key] = "txc_top"
        elif len(key) >= 2 and key[-2] == "dut" and key[-1] in {f"u_bank{index}" for index in range(4)}:
            module_scopes[key] = "txc_bank"
    if len(module_scopes) != 5:
        raise Failure(f"{shown(path)}: found {len(module_scopes)} module scopes with nets, not 5")
    out = []
    scope = []
    added = 0
    for line in lines:
        out.append(line)
        text = line.strip()
        found = re.match(r"^\(INSTANCE (.+)$", text)
        if found:
            scope.append(found.group(1))
            continue
        if text == ")" and scope and len(line) - len(line.lstrip()) == len(scope):
            scope.pop()
            continue
        if text == "(NET" and len(scope) >= 2 and tuple(scope[:-1]) in module_scopes:
            parent = tuple(scope[:-1])
            cell = pins[module_scopes[parent]].get(scope[-1])
            if cell is None:
                continue
            have = nets.get(tuple(scope), {})
            indent = " " * (len(scope) + 2)
            for pin, net in sorted(cell.items()):
                values = nets[parent].get(saif_name(net))
                if saif_name(pin) not in have and values is not None:
                    out.append(f"{indent}({saif_name(pin)}{values}")
                    added += 1
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    return added


def clock_toggles(path):
    """Transitions of the design's clk port in a SAIF."""
    with open(path) as handle:
        for line in handle:
            found = NET_LINE.match(line.rstrip("\n"))
            if found and found.group(1).strip() == "(clk":
                return int(found.group(7))
    return None


def record(binary, test, until_ns, path, folder):
    plusargs = [f"+test={test}", f"+period_ns={PERIOD_NS}", f"+activity={path}", f"+activity_until_ns={until_ns:.3f}"] + case_plusargs()
    lines, code, seconds = run([binary] + plusargs, os.path.join(folder, f"{os.path.basename(path)}.log"),
                               RUN_SECONDS)
    if code != 0 or not os.path.isfile(path):
        raise Failure(f"{test}: recording until {until_ns:.3f} ns: exit {code}")
    return seconds


def activity(binary, test, folder, pins):
    """Verdict, window and window SAIF of one test."""
    plusargs = [f"+test={test}", f"+period_ns={PERIOD_NS}"] + case_plusargs()
    lines, code, seconds = run([binary] + plusargs, os.path.join(folder, f"{test}.log"), RUN_SECONDS)
    verdict = judge(code, [line for line in lines if not line.startswith("- ")]) if not isinstance(code, str) else code
    if verdict != "pass":
        raise Failure(f"{test}: gate-level run: {verdict}, see {shown(folder)}/{test}.log")
    start, end = window(test, lines)
    early, late = (os.path.join(folder, f"{test}.{name}.saif") for name in ("start", "end"))
    spent = seconds + record(binary, test, start, early, folder) + record(binary, test, end, late, folder)
    out = os.path.join(folder, f"{test}.window.saif")
    nets = difference(early, late, out, start, end)
    added = expand_pins(out, pins)
    toggles = clock_toggles(out)
    expected = 2 * (end - start) / PERIOD_NS
    if toggles is None or abs(toggles - expected) > 2:
        raise Failure(f"{test}: clk toggles {toggles} times in the window, not about {expected:.0f}")
    print(f"{test}: gate-level run passes, window {start:.3f} to {end:.3f} ns "
          f"({(end - start) / PERIOD_NS:.0f} cycles), {nets} nets recorded, {added} cell inputs given their net's "
          f"activity, {spent:.0f} s of simulation")
    return out


def power_script(inputs, corner, sdc, saif, path):
    with open(path, "w") as handle:
        handle.write(design_tcl(inputs, corner))
        handle.write(constraints_tcl(sdc))
        handle.write(f"""\
read_saif -scope {SCOPE} {saif}
report_activity_annotation
with_output_to_variable text {{ report_power -digits 6 }}
puts $text
puts "POWER done"
""")
    return path


def power_figures(lines):
    """Total and leakage power by group in W, and the pins by origin of their activity."""
    rows = {}
    leakage = {}
    origins = {}
    for line in lines:
        found = POWER_ROW.match(line.strip())
        if found:
            try:
                rows[found.group(1)] = float(found.group(5))
                leakage[found.group(1)] = float(found.group(4))
            except ValueError:
                pass
        found = re.match(r"^(saif|vcd|user|propagated|clock|constant|input|default|unannotated)\s+(\d+)$",
                         line.strip())
        if found and found.group(1) not in origins:
            origins[found.group(1)] = int(found.group(2))
    return rows, leakage, origins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=os.path.join(ROOT, "build"),
                        help="folder with LEVEL/final.v and LEVEL/final.def of both levels (default build)")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build", "signoff", "txc_top"),
                        help="sign-off run of the top, whose parasitics/TT.spef is read")
    parser.add_argument("--bank-run", default=os.path.join(ROOT, "build", "signoff", "txc_bank"),
                        help="sign-off run of the bank")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest ratio (default %(default)s)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "idle_ratio"), help="build folder")
    parser.add_argument("--jobs", type=int, default=8,
                        help="threads of the Verilator build, and of the power sessions, two to a session")
    parser.add_argument("--allow-stale", action="store_true", help="accept parasitics older than their layout")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()
    try:
        inputs, notes = level_inputs(os.path.abspath(args.layouts), os.path.abspath(args.top_run),
                                     os.path.abspath(args.bank_run), CORNERS, args.allow_stale)
        for corner in CORNERS:
            liberty_files(corner)
        for note in notes:
            print(note)
        bank_netlist, top_netlist = inputs["txc_bank"]["netlist"], inputs["txc_top"]["netlist"]
        print(f"netlists: {shown(bank_netlist)}, {shown(top_netlist)}")
        for level, found in inputs.items():
            print(f"{level} parasitics: " + ", ".join(shown(found["spef"][corner]) for corner in CORNERS))
        models = os.path.join(build, "cells.v")
        known = write_cell_models(models)
        check_models(known, used_masters(bank_netlist, top_netlist))
        files = gate_files(models, bank_netlist, top_netlist, os.path.join(ROOT, WRAPPER))
        files[-1:-1] = bench_files()
        files.append(tracing_rules(build))
        binary = verilator_build(files, TOP, build, args.jobs, extra=["--trace-saif", "--trace-underscore"])
        pins = cell_pins(top_netlist, bank_netlist)
        saifs = {test: activity(binary, test, build, pins) for test in ("sustained", "idle")}
        sdc = os.path.join(ROOT, "constraints", "txc_top.func.sdc")
        sessions = [(corner, test) for corner in CORNERS for test in ("sustained", "idle")]
        scripts = {(corner, test): power_script(inputs, corner, sdc, saifs[test],
                                                os.path.join(build, f"power_{corner}_{test}.tcl"))
                   for corner, test in sessions}
    except (Failure, TimingFailure) as error:
        print(f"FAIL idle-ratio: {error}")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
        futures = {session: pool.submit(run_session, script, os.path.join(build, f"power_{session[0]}_{session[1]}.log"))
                   for session, script in scripts.items()}
        results = {session: future.result() for session, future in futures.items()}

    problems = []
    standard = {}
    print("standard-cell power (mW), macros excluded")
    for corner, test in sessions:
        lines, status, seconds = results[(corner, test)]
        rows, leakage, origins = power_figures(lines)
        log = shown(os.path.join(build, f"power_{corner}_{test}.log"))
        if status != 0 or "POWER done" not in lines:
            problems.append(f"{corner} {test}: power session {status}, see {log}")
            continue
        unannotated = [line for line in lines if line.startswith("FLAT unannotated")]
        if not unannotated or unannotated[0].split()[2] != "0":
            problems.append(f"{corner} {test}: loaded nets without parasitics "
                            f"({unannotated[0] if unannotated else '?'})")
        missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in rows]
        if missing or not origins.get("saif"):
            problems.append(f"{corner} {test}: report not understood "
                            f"(no {', '.join(missing) or 'annotation count'}), see {log}")
            continue
        annotated, pins = origins["saif"], sum(origins.values())
        share = annotated / pins
        if share < LEAST_ANNOTATED:
            problems.append(f"{corner} {test}: activity for {share:.1%} of the cell pins only")
        standard[(corner, test)] = rows["Total"] - rows["Macro"] - rows.get("Pad", 0.0)
        leaking = leakage["Total"] - leakage["Macro"] - leakage.get("Pad", 0.0)
        print(f"  {corner} {test:9s} {standard[(corner, test)] * 1e3:8.3f}  (sequential {rows['Sequential'] * 1e3:.3f}, "
              f"combinational {rows['Combinational'] * 1e3:.3f}, clock {rows['Clock'] * 1e3:.3f}, "
              f"of which leakage {leaking * 1e3:.3f}; macros {rows['Macro'] * 1e3:.3f}), "
              f"activity on {annotated} of {pins} pins, {seconds:.0f} s")

    ratios = {}
    for corner in CORNERS:
        if (corner, "idle") not in standard or (corner, "sustained") not in standard:
            problems.append(f"{corner}: no ratio, since a power session gave no figure")
            continue
        ratios[corner] = standard[(corner, "idle")] / standard[(corner, "sustained")]
        print(f"{corner} idle over full load: {ratios[corner]:.1%} "
              f"({standard[(corner, 'idle')] * 1e3:.3f} mW over {standard[(corner, 'sustained')] * 1e3:.3f} mW, "
              f"limit {args.limit:.0%})")
        if ratios[corner] > args.limit:
            problems.append(f"{corner}: idle power is {ratios[corner]:.1%} of full load, over {args.limit:.0%}")
    print(f"{time.time() - start:.0f} s in all, files in {shown(build)}")
    if problems:
        for problem in problems:
            print(problem)
        print("FAIL idle-ratio")
        return 1
    summary = ", ".join(f"{corner} {ratios[corner]:.1%}" for corner in CORNERS)
    print(f"PASS idle-ratio: {summary} of full-load standard-cell power when idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
