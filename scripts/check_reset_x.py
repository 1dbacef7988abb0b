#!/usr/bin/env python3
"""Four-state power-up of txc_top: every control output known once reset has acted."""

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_latency import design_files, error_summary, run  # noqa: E402
from run_bench import ROOT, shown, simulator_command  # noqa: E402

BENCH = "tests/reset_x/txc_reset_x_tb.sv"
TOP = "txc_reset_x_tb"
RUN_SECONDS = 60
RUN_EDGES = 50

# rst_n falls at 0.1 ns, as an asynchronous clear sees it on silicon. A level
# held from time 0 gives the simulator no edge, so the synchronizer would only
# clear at E1 and the gated flops at E2, which no real reset shows.
MODES = {"edge": "+reset_edge"}

CONTROL = re.compile(r"^RESETX control (\w+) checked (\d+) unknown (\d+) first (\S+) trace((?: \S+@\S+)*)$")
DATA = re.compile(r"^RESETX data (\w+) checked (\d+) unknown (\d+) first (\S+)$")
START = re.compile(r"^RESETX start unknown (\d+) of (\d+)$")
RESET = re.compile(r"^RESETX reset (.+)$")
EDGES = re.compile(r"^RESETX edges (\d+)$")
RESULT = re.compile(r"^RESETX result (PASS|FAIL)$")
OUTPUT = re.compile(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$")


def top_outputs(files):
    """Output ports of txc_top, read from its ANSI port list."""
    top = [name for name in files if os.path.basename(name) == "txc_top.sv"]
    if len(top) != 1:
        sys.exit("FAIL reset-x: no single txc_top.sv among the design files")
    names = []
    with open(os.path.join(ROOT, top[0])) as handle:
        for line in handle:
            found = OUTPUT.match(line)
            if found:
                names.append(found.group(1))
            if line.strip().startswith(");"):
                break
    if not names:
        sys.exit(f"FAIL reset-x: no output ports found in {top[0]}")
    return names


def parse(lines):
    """Control and data rows, the single-line results and any line not understood."""
    controls = {}
    data = {}
    single = {}
    problems = []
    for line in lines:
        line = line.strip()
        if not line.startswith("RESETX"):
            continue
        control = CONTROL.match(line)
        if control:
            name, checked, unknown, first, trace = control.groups()
            controls[name] = (int(checked), int(unknown), first, trace.strip())
            continue
        found = DATA.match(line)
        if found:
            name, checked, unknown, first = found.groups()
            data[name] = (int(checked), int(unknown), first)
            continue
        for key, pattern in (("start", START), ("reset", RESET), ("edges", EDGES), ("result", RESULT)):
            found = pattern.match(line)
            if found:
                if key in single:
                    problems.append(f"repeated line: {line}")
                single[key] = found.groups()
                break
        else:
            problems.append(f"line not understood: {line}")
    return controls, data, single, problems


def judge(controls, data, single, outputs):
    """Problems with the parsed results, given the output ports of txc_top."""
    problems = []
    if "result" not in single:
        return ["no RESETX result line"]
    for key in ("start", "reset", "edges"):
        if key not in single:
            problems.append(f"no RESETX {key} line")
    if "start" in single:
        unknown, total = (int(value) for value in single["start"])
        if total == 0 or unknown != total:
            problems.append(f"only {unknown} of {total} probed flops were unknown at the start, "
                            "so the run did not start from X in four states")
    if "edges" in single and int(single["edges"][0]) < RUN_EDGES:
        problems.append(f"the run stopped after {single['edges'][0]} edges")
    missing = [name for name in outputs if name not in controls and name not in data]
    if missing:
        problems.append("outputs of txc_top that the bench does not check: " + " ".join(missing))
    for name, (checked, unknown, first, _) in controls.items():
        if checked < RUN_EDGES:
            problems.append(f"{name}: only {checked} samples")
        if unknown:
            problems.append(f"{name}: unknown in {unknown} of {checked} samples, first after {first}")
    for name, (checked, unknown, first) in data.items():
        if unknown:
            problems.append(f"{name}: unknown in {unknown} of {checked} valid cycles, first after {first}")
    if (single["result"][0] == "PASS") != (not problems):
        problems.append(f"the bench says {single['result'][0]}")
    return problems


def check(mode, files, outputs, build):
    """One run of the bench; returns its problems."""
    folder = os.path.join(build, mode)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.join(ROOT, name) for name in files) + "\n")
    command = shlex.split(simulator_command().format(files=file_list, top=TOP, args=MODES[mode]))
    lines, code, seconds = run(command, os.path.join(folder, "run.log"), RUN_SECONDS)

    problems = []
    if code != 0:
        problems.append(f"simulator run: exit {code}")
    errors = error_summary(lines)
    if errors:
        problems += ["the run printed errors:"] + errors
    controls, data, single, parse_problems = parse(lines)
    problems += parse_problems + judge(controls, data, single, outputs)

    reset = single.get("reset", ("?",))[0]
    print(f"{mode}: rst_n {reset}, exit {code}, {seconds:.1f} s, log in {shown(folder)}/run.log")
    for name, (checked, unknown, _, trace) in controls.items():
        print(f"  {name:13s} {checked:3d} samples, {unknown:2d} unknown, values after edges: {trace}")
    for name, (checked, unknown, _) in data.items():
        note = "no valid cycle" if checked == 0 else f"{checked} valid cycles, {unknown} unknown"
        print(f"  {name:13s} {note}")
    for problem in problems:
        print("  " + problem)
    print(f"  {'FAIL' if problems else 'pass'} {mode}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default="sim", help="name of the run; the command is SIM_CMD (default %(default)s)")
    parser.add_argument("--mode", choices=["both"] + list(MODES), default="both",
                        help="edge: rst_n high at time 0 and falling at 0.1 ns")
    parser.add_argument("--bench", default=BENCH, help="bench file (default %(default)s)")
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="use COPY in place of the design file ORIGINAL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset_x"), help="build folder")
    args = parser.parse_args()

    # Verilator has two states only, so it cannot show an unknown output.
    if args.sim == "verilator":
        sys.exit("FAIL reset-x: this check needs a four-state simulator, not Verilator")
    if not os.path.isfile(args.bench):
        sys.exit(f"FAIL reset-x: no bench {args.bench}")

    files = design_files(args.replace)
    outputs = top_outputs(files)
    files.append(os.path.abspath(args.bench))
    for replacement in args.replace:
        print(f"replaced: {replacement}")

    modes = list(MODES) if args.mode == "both" else [args.mode]
    failed = [mode for mode in modes
              if check(mode, files, outputs, os.path.join(os.path.abspath(args.build), args.sim))]
    if failed:
        print(f"FAIL reset-x ({args.sim}): {', '.join(failed)}")
        return 1
    print(f"PASS reset-x ({args.sim}): every control output known from E1 on, {' and '.join(modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
