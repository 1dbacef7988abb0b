#!/usr/bin/env python3
"""Build the txc_top testbench and the bank's own testbench once each and run their tests."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "txc_tb"
RUN_SECONDS = 120
# TXC_DESIGN names another design file of the top, such as a probe's copy
DESIGN = os.environ.get("TXC_DESIGN", "designs/txc_top.json")
BANK_DESIGN = "designs/txc_bank.json"
BANK_SIGNOFF = "signoff/txc_bank_1200.toml"


def design_period(path):
    """Clock period of a design file, at which its benches run."""
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)["clocks"][0]["period_ns"]


PERIOD_NS = design_period(DESIGN)


def expand(patterns):
    """Globs in order, each file once."""
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern))) if any(c in pattern for c in "*?[") \
            else [os.path.join(ROOT, pattern)]
        if not matches:
            sys.exit(f"no file matches {pattern}")
        for path in matches:
            name = os.path.relpath(path, ROOT)
            if name not in files:
                files.append(name)
    return files


def all_files():
    """Design and bench files as designs/txc_top.json lists them, with the macro and cell models."""
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    models = sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    files = expand(design["files"]) + models + ["tb/cells/icg_asap7.sv"] + expand(design["bench"]["files"])
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        sys.exit("missing source files: " + " ".join(missing))
    return files, design["bench"].get("plusargs", [])


def bank_benches():
    """The bank's own benches as the bank's sign-off configuration lists them, each on
    the bank's RTL and the models of its macros: (top, files, plusargs)."""
    with open(os.path.join(ROOT, BANK_DESIGN)) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, BANK_SIGNOFF), "rb") as handle:
        config = tomllib.load(handle)
    models = [name for macro in config.get("macro", []) if macro["name"] in design["macros"]
              for name in macro.get("model", [])]
    benches = []
    for bench in config.get("extra_bench", []):
        files = expand(design["files"]) + expand(models) + expand(bench["files"])
        missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
        if missing:
            sys.exit("missing source files: " + " ".join(missing))
        benches.append((bench["top"], files, bench.get("plusargs", [])))
    if not benches:
        sys.exit(f"{BANK_SIGNOFF} lists no bench of the bank's own")
    return benches


def simulator_command():
    """SIM_CMD from the environment, else as tools/sim.mk sets it."""
    command = os.environ.get("SIM_CMD", "")
    if command:
        return command
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "-f", "-", "print-sim-cmd"],
        input="print-sim-cmd:\n\t@echo '$(SIM_CMD)'\n", text=True, capture_output=True, cwd=ROOT)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        sys.exit("SIM_CMD is not set and tools/sim.mk does not give it:\n" + result.stderr)
    return command


def verilator_build(files, build, jobs, top=TOP):
    obj = os.path.join(build, "verilator" if top == TOP else top)
    log_name = "build.log" if top == TOP else f"{top}.build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", obj, "-o", top, "-j", str(jobs)] + files
    start = time.time()
    with open(os.path.join(build, log_name), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    print(f"build of {top}: {time.time() - start:.1f} s, log in {shown(build)}/{log_name}")
    if result.returncode != 0:
        sys.exit("Verilator build failed")
    return os.path.join(obj, top)


def shown(path):
    """A path as the reader wants it: relative inside the project, else absolute."""
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def judge(returncode, lines):
    """A run passes only when it ends with BENCH PASS and printed no error."""
    text = [line.strip() for line in lines if line.strip()]
    if returncode != 0:
        return f"exit {returncode}"
    if any("BENCH FAIL" in line for line in text):
        return "BENCH FAIL"
    if any(re.search(r"^ERROR|%Error|\$error|[Aa]ssertion failed", line) for line in text):
        return "error printed"
    if not text or text[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return "pass"


def run(command, log_path):
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        returncode = f"timeout after {RUN_SECONDS} s"
    seconds = time.time() - start
    with open(log_path, "w") as log:
        log.write(output)
    lines = output.splitlines()
    if isinstance(returncode, str):
        verdict = returncode
    else:
        # The bench's own lines end before the simulator's closing report.
        bench_lines = [line for line in lines if not line.startswith("- ")]
        verdict = judge(returncode, bench_lines)
    return verdict, seconds, lines


def run_one(name, command, build):
    """One run, with its line of results."""
    verdict, seconds, lines = run(command, os.path.join(build, f"{name.replace(':', '-')}.log"))
    figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
    print(f"{name:12s} {verdict:24s} {seconds:6.1f} s  {'  '.join(figures)}", flush=True)
    if verdict != "pass":
        for line in [line for line in lines if line.startswith("ERROR")][:5]:
            print("    " + line)
    return name, verdict, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default="verilator",
                        help="verilator, or any other name to run the command in SIM_CMD")
    parser.add_argument("--tests", default="",
                        help="comma-separated test names, bank:NAME for the bank's bench (default: every run)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb"), help="build folder")
    parser.add_argument("--jobs", type=int, default=8, help="threads of the Verilator build")
    args = parser.parse_args()

    # each bench: top, files, runs, and the prefix of its run names
    files, runs = all_files()
    benches = [(TOP, files, runs, "")]
    benches += [(top, bank_files, bank_runs, "bank:") for top, bank_files, bank_runs in bank_benches()]
    if args.tests:
        wanted = [name for name in args.tests.split(",") if name]
        chosen = []
        for top, bench_files, _, prefix in benches:
            names = [name[len(prefix):] for name in wanted
                     if (name.startswith(prefix) if prefix else ":" not in name)]
            if names:
                # a design file whose bench reads its cases elsewhere names them in each run
                cases = sorted({word for entry in runs for word in entry.split() if word.startswith("+cases=")}) \
                    if top == TOP else []
                chosen.append((top, bench_files, [" ".join([f"+test={name}"] + cases) for name in names], prefix))
        benches = chosen
    build = os.path.join(os.path.abspath(args.build), args.sim)
    os.makedirs(build, exist_ok=True)
    if args.sim != "verilator":
        template = simulator_command()

    results = []
    for top, bench_files, bench_runs, prefix in benches:
        if args.sim == "verilator":
            binary = verilator_build(bench_files, build, args.jobs, top)
        else:
            file_list = os.path.join(build, "files.f" if top == TOP else f"{top}.files.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(os.path.join(ROOT, name) for name in bench_files) + "\n")
        for entry in bench_runs:
            plusargs = entry.split() + [f"+period_ns={PERIOD_NS}"]
            name = prefix + ",".join(arg.lstrip("+") for arg in entry.split()
                                     if not arg.startswith("+cases=")).replace("test=", "")
            if args.sim == "verilator":
                command = [binary] + plusargs
            else:
                command = shlex.split(template.format(files=file_list, top=top, args=" ".join(plusargs)))
            results.append(run_one(name, command, build))

    passed = sum(1 for _, verdict, _ in results if verdict == "pass")
    total_seconds = sum(seconds for _, _, seconds in results)
    print(f"runs: {total_seconds:.1f} s together, logs in {shown(build)}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
