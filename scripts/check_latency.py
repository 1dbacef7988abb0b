#!/usr/bin/env python3
"""Flush-to-response latency of txc_top on a warm cache, against its limit."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_bench import DESIGN, ROOT, expand, judge, shown, simulator_command  # noqa: E402

BENCH = "tests/latency/txc_latency_tb.sv"
TOP = "txc_latency_tb"
LIMIT = 13
BANKS = 4
SLOTS = 32
RUN_SECONDS = 60
BUILD_SECONDS = 300

ROW = re.compile(r"^LATENCY bank (\d+) slot (\d+) count (\d+) min (\d+) max (\d+)$")
MAX = re.compile(r"^LATENCY max (\d+)$")
ENTRIES = re.compile(r"^LATENCY entries (\d+)$")
STAGES = re.compile(r"^ROUTE_STAGES (\d+)$")


def design_files(replacements):
    """RTL of txc_top as designs/txc_top.json lists it, with the macro and cell models.

    Each replacement ORIGINAL=COPY puts COPY in the place of ORIGINAL.
    """
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    models = sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    files = expand(design["files"]) + models + ["tb/cells/icg_asap7.sv"]
    for replacement in replacements:
        original, _, copy = replacement.partition("=")
        if original not in files or not copy:
            sys.exit(f"replacement {replacement}: {original} is not a design file")
        if not os.path.isfile(copy):
            sys.exit(f"replacement {replacement}: {copy} does not exist")
        files[files.index(original)] = os.path.abspath(copy)
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        sys.exit("missing source files: " + " ".join(missing))
    return files


def run(command, log_path, seconds, cwd=ROOT):
    """Output lines and exit code of a command, or a time-out as the code."""
    start = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = f"timeout after {seconds} s"
    except OSError as error:
        output = str(error)
        code = f"cannot start: {error}"
    with open(log_path, "w") as log:
        log.write(output)
    return output.splitlines(), code, time.time() - start


def simulate(sim, files, top, build, jobs):
    """Build and run the bench in Verilator or in the simulator; returns lines, verdict, seconds."""
    os.makedirs(build, exist_ok=True)
    if sim == "verilator":
        obj = os.path.join(build, "obj")
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "-Mdir", obj, "-o", top, "-j", str(jobs)] + files
        lines, code, seconds = run(command, os.path.join(build, "build.log"), BUILD_SECONDS)
        print(f"build: {seconds:.1f} s, log in {shown(build)}/build.log")
        if code != 0:
            print("\n".join("    " + line for line in lines[-15:]))
            return [], f"Verilator build failed ({code})", seconds
        command = [os.path.join(obj, top)]
    else:
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.join(ROOT, name) for name in files) + "\n")
        command = shlex.split(simulator_command().format(files=file_list, top=top, args=""))

    lines, code, seconds = run(command, os.path.join(build, "run.log"), RUN_SECONDS)
    if isinstance(code, str):
        return lines, code, seconds
    # Verilator's closing report lines begin with "- ".
    return lines, judge(code, [line for line in lines if not line.startswith("- ")]), seconds


def error_summary(lines, shown_groups=6):
    """Error lines of a run, alike ones counted together, each with the indented line after it."""
    groups = {}
    for index, line in enumerate(lines):
        if not re.search(r"^ERROR|%Error", line):
            continue
        detail = lines[index + 1].strip() if index + 1 < len(lines) and lines[index + 1][:1].isspace() else ""
        key = line.strip()
        if key not in groups:
            groups[key] = [0, detail]
        groups[key][0] += 1
    summary = [f"    {count} x {key}" + (f" (first: {detail})" if detail else "")
               for key, (count, detail) in list(groups.items())[:shown_groups]]
    if len(groups) > shown_groups:
        summary.append(f"    ... {len(groups)} kinds of error line in all")
    return summary


def wrapper(build, route_stages):
    """A top that sets the bench's ROUTE_STAGES, so no simulator option is needed."""
    path = os.path.join(build, "txc_latency_top.sv")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n"
                     "module txc_latency_top;\n"
                     f"  {TOP} #(.ROUTE_STAGES({route_stages})) bench ();\n"
                     "endmodule\n")
    return path, "txc_latency_top"


def parse(lines):
    """Latency rows, the bench's own maximum and count, ROUTE_STAGES and any line not understood."""
    rows = {}
    reported = {}
    problems = []
    for line in lines:
        line = line.strip()
        if not line.startswith(("LATENCY", "ROUTE_STAGES")):
            continue
        row = ROW.match(line)
        if row:
            bank, slot, count, low, high = (int(group) for group in row.groups())
            if bank >= BANKS or slot >= SLOTS or (bank, slot) in rows:
                problems.append(f"unexpected row: {line}")
            rows[(bank, slot)] = (count, low, high)
            continue
        for name, pattern in (("max", MAX), ("entries", ENTRIES), ("stages", STAGES)):
            found = pattern.match(line)
            if found:
                if name in reported:
                    problems.append(f"repeated line: {line}")
                reported[name] = int(found.group(1))
                break
        else:
            problems.append(f"line not understood: {line}")
    return rows, reported, problems


def judge_latency(rows, reported, limit, route_stages):
    problems = []
    if not rows:
        return ["no latency rows"]
    absent = [f"{bank}/{slot}" for bank in range(BANKS) for slot in range(SLOTS) if (bank, slot) not in rows]
    if absent:
        problems.append(f"{len(absent)} bank/slot positions without entries: {' '.join(absent[:8])}")
    if any(count < 1 or low > high for count, low, high in rows.values()):
        problems.append("a row with no entries or min above max")
    worst = max(high for _, _, high in rows.values())
    total = sum(count for count, _, _ in rows.values())
    if reported.get("max") != worst:
        problems.append(f"LATENCY max line is {reported.get('max')}, rows give {worst}")
    if reported.get("entries") != total:
        problems.append(f"LATENCY entries line is {reported.get('entries')}, rows give {total}")
    if "stages" not in reported:
        problems.append("no ROUTE_STAGES line")
    elif route_stages is not None and reported["stages"] != route_stages:
        problems.append(f"bench ran with ROUTE_STAGES {reported.get('stages')}, not {route_stages}")
    over = sorted((bank, slot, high) for (bank, slot), (_, _, high) in rows.items() if high > limit)
    for bank, slot, high in over[:8]:
        problems.append(f"bank {bank} slot {slot}: {high} cycles, over the limit of {limit}")
    if len(over) > 8:
        problems.append(f"... {len(over)} positions over the limit in all")
    return problems


def summary(rows, lines):
    for bank in range(BANKS):
        mine = [rows[key] for key in rows if key[0] == bank]
        if mine:
            print(f"bank {bank}: {sum(r[0] for r in mine)} entries in {len(mine)} slots, "
                  f"{min(r[1] for r in mine)} to {max(r[2] for r in mine)} cycles")
    per_slot = []
    for slot in range(SLOTS):
        highs = [rows[(bank, slot)][2] for bank in range(BANKS) if (bank, slot) in rows]
        per_slot.append(str(max(highs)) if highs else "-")
    print("worst per slot 0 to 31: " + " ".join(per_slot))
    for line in lines:
        if line.startswith(("PHASE ", "STREAMS ", "LANES ")):
            print(line.strip().lower())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default="verilator",
                        help="verilator, or any other name to run the command in SIM_CMD")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cycles allowed (default %(default)s)")
    parser.add_argument("--route-stages", type=int, help="ROUTE_STAGES of the top (default: the bench's own, 1)")
    parser.add_argument("--bench", default=BENCH, help="bench file (default %(default)s)")
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="use COPY in place of the design file ORIGINAL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "latency"), help="build folder")
    parser.add_argument("--jobs", type=int, default=8, help="threads of the Verilator build")
    args = parser.parse_args()

    build = os.path.join(os.path.abspath(args.build), args.sim)
    os.makedirs(build, exist_ok=True)
    if not os.path.isfile(args.bench):
        sys.exit(f"FAIL latency: no bench {args.bench}")
    files = design_files(args.replace) + [os.path.abspath(args.bench)]
    top = TOP
    if args.route_stages is not None:
        path, top = wrapper(build, args.route_stages)
        files.append(path)

    stages = args.route_stages if args.route_stages is not None else "default"
    print(f"latency: {args.sim}, ROUTE_STAGES {stages}, limit {args.limit} cycles")
    lines, verdict, seconds = simulate(args.sim, files, top, build, args.jobs)
    print(f"run: {verdict}, {seconds:.1f} s, log in {shown(build)}/run.log")

    rows, reported, problems = parse(lines)
    problems += judge_latency(rows, reported, args.limit, args.route_stages)
    if verdict != "pass":
        problems.insert(0, f"bench run: {verdict}")
        problems += error_summary(lines)
    if rows:
        summary(rows, lines)

    if problems:
        for problem in problems:
            print(problem)
        print(f"FAIL latency ({args.sim})")
        return 1
    print(f"PASS latency ({args.sim}): max {reported['max']} cycles over {reported['entries']} entries, "
          f"limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
