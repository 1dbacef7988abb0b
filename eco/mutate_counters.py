#!/usr/bin/env python3
"""Mutants of the flush cause counters, run against the ECO's top-level bench.

Every mutant of the lines that the RTL patch of the ECO adds to txc_bin and
txc_ctl goes into one copy of the patched RTL, selected at run time by
+mutant=N, so the bench is built once and each mutant costs only its runs.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
os.environ.setdefault("TXC_DESIGN", "designs/txc_top_eco.json")

import run_bench  # noqa: E402

# The patched copy of rtl/, tb/ and tests/ (make eco-src) and the RTL patch
SOURCE = "build/eco/src"
PATCH = "eco/patches/01-rtl.patch"
CASES = f"+cases={SOURCE}/tests/cases/"

FILES = ["rtl/txc_bin.sv", "rtl/txc_ctl.sv"]

# Registers of the new logic and their widths at the default parameters
REGISTERS = {
    "rtl/txc_bin.sv": {"was_open": 16, "timed_out": 16},
    "rtl/txc_ctl.sv": {"full_event": 2, "timeout_event": 5, "forced_event": 1, "cause_low": 48,
                       "cause_high": 48, "cause_carry": 3, "cause_rdata_q": 32},
}

# Widths of the signals that the new lines assign '0
ZERO_WIDTHS = {"was_open": 16, "timed_out": 16, "full_event": 2, "timeout_event": 5, "closed_full": 2,
               "closed_timeout": 5, "cause_low[i]": 16, "cause_high[i]": 16,
               "cause_rdata_q": 32}

# Fastest runs first, since a mutant stops at its first failing run
RUNS = ["smoke", "timeout", "sustained", "split", "idle", "bins", "rsp", "random",
        "miss", "reset", "ctl"]

# Mutants that the bench cannot catch, by the text of their change. The
# first group changes nothing at the ports, the second needs more bins of
# one cause than a run reaches: FLUSH_FULL passes 2^16 in split, and
# FLUSH_TIMEOUT 2^17 and FLUSH_FORCED 2^16 in ctl.
EXPECTED = [
    (r"txc_bin.sv:\d+ (condition '!rst_n' stuck at 0|reset of (was_open|timed_out) lost"
     r"|reset or start value of (was_open|timed_out) bit)",
     "the flags count only with a closed bin, and every bin is free for two cycles after a reset"),
    (r"txc_ctl.sv:280 condition|reset of (full|timeout|forced)_event lost"
     r"|reset or start value of (full|timeout)_event|txc_ctl.sv:283 '1'b0' to",
     "the counters hold 0 while rst_n is low, and the event registers are 0 again when it rises"),
    (r"txc_ctl.sv:31[78] (condition|reset)|reset of cause_rdata_q lost",
     "cause_rdata_q is loaded in every cycle and read only in an ack, at R5 at the earliest"),
    (r"cause_high bit ([1-9]|1[0-5]|1[89]|2\d|3[0-1]|3[3-9]|4\d) stuck at 0",
     "needs 2^17 or more bins of one cause, 2^18 for FLUSH_TIMEOUT"),
    (r"cause_rdata_q bit (1[89]|2\d|3[01]) stuck at 0", "needs a count of 2^18 or more"),
    (r"reset of cause_carry instance \d lost", "needs a reset in the cycle after 2^16 bins"),
    (r"txc_ctl.sv:301 '\+' to '-'", "needs a read in the cycle after 2^16 bins"),
]

OPERATORS = [("||", "&&"), ("&&", "||"), (">=", ">"), ("==", "!="), ("&", "|"),
             ("|", "&"), ("+", "-")]


def changed_lines(path):
    """Numbers of the lines that the RTL patch adds to the file, in the patched file."""
    with open(os.path.join(ROOT, PATCH)) as handle:
        text = handle.read()
    lines = set()
    section = re.search(r"^\+\+\+ b/" + re.escape(path) + r"\n(.*?)(?=^diff |\Z)", text, re.M | re.S)
    if not section:
        sys.exit(f"{PATCH} does not change {path}")
    number = 0
    for line in section.group(1).split("\n"):
        hunk = re.match(r"@@ -\S+ \+(\d+)", line)
        if hunk:
            number = int(hunk.group(1))
        elif line.startswith("+"):
            lines.add(number)
            number += 1
        elif line.startswith(" "):
            number += 1
    return lines


def operator_spots(text):
    """(position, old, new) for each binary or unary operator of an expression."""
    spots = []
    skip = set()
    for old, new in OPERATORS:
        for match in re.finditer(re.escape(old), text):
            at = match.start()
            if any(k in skip for k in range(at, at + len(old))):
                continue
            after = text[at + 1] if at + 1 < len(text) else ""
            before = text[at - 1] if at > 0 else ""
            if old in ("&", "|") and (after and after in "&|=" or before and before in "&|<>"):
                continue
            if old == ">=" and at > 0 and text[at - 1] == ">":
                continue
            prefix = text[:at].rstrip()
            unary = old in ("&", "|") and (prefix == "" or prefix[-1] in "(=,{&|~!")
            if unary:
                spots.append((at, old, "&" if old == "|" else "|"))
            else:
                spots.append((at, old, new))
            skip.update(range(at, at + len(old)))
    for match in re.finditer(r"[~!](?!=)", text):
        spots.append((match.start(), match.group(), ""))
    return spots


def constant_spots(text):
    """(position, old, new) flipping each bit of each sized literal."""
    spots = []
    for match in re.finditer(r"(\d+)'([bdh])([0-9A-Fa-f]+)", text):
        width, base, digits = int(match.group(1)), match.group(2), match.group(3)
        value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
        for bit in range(width):
            spots.append((match.start(), match.group(), f"{width}'d{value ^ (1 << bit)}"))
    return spots


class Mutator:
    def __init__(self):
        self.mutants = []

    def add(self, path, line, what):
        self.mutants.append(f"{os.path.basename(path)}:{line} {what}")
        return len(self.mutants) - 1

    def expression(self, path, line, text):
        """The expression with each of its mutants selected by the mutant number."""
        variants = []
        for at, old, new in operator_spots(text) + constant_spots(text):
            changed = text[:at] + new + text[at + len(old):]
            what = f"'{old}' to '{new}'" if new else f"'{old}' removed"
            variants.append((self.add(path, line, what), changed))
        result = f"({text})"
        for number, changed in reversed(variants):
            result = f"(mutant == {number} ? ({changed}) : {result})"
        return result

    def condition(self, path, line, text):
        numbers = [self.add(path, line, f"condition '{text}' {how}")
                   for how in ("stuck at 1", "stuck at 0", "inverted")]
        inner = self.expression(path, line, text)
        return (f"(mutant == {numbers[0]} ? 1'b1 : mutant == {numbers[1]} ? 1'b0 : "
                f"mutant == {numbers[2]} ? !({text}) : {inner})")

    def zero(self, path, line, target):
        width = ZERO_WIDTHS[target]
        first = len(self.mutants)
        for bit in range(width):
            self.add(path, line, f"reset or start value of {target} bit {bit} inverted")
        return f"(mutant >= {first} && mutant < {first + width} ? {width}'(1) << (mutant - {first}) : '0)"


def mutate_file(mutator, path, text, lines):
    registers = REGISTERS[path]
    source = text.split("\n")
    out = []
    in_reset = False
    k = 0
    while k < len(source):
        line = source[k]
        number = k + 1
        k += 1
        stripped = line.strip()
        # Assertions are left out, as the design is read for synthesis.
        if stripped.startswith("assert"):
            out.append("")
            continue
        if number not in lines or not stripped or stripped.startswith("//") \
                or stripped.startswith("logic") \
                or stripped.startswith("input") or stripped.startswith("output") \
                or stripped.startswith("localparam") and "ADDR_FLUSH_FULL" not in stripped:
            out.append(line)
            continue
        # statements that run on over lines
        while not re.search(r"(;|begin|end|begin : \w+)$", line.rstrip()) and k < len(source):
            line = line.rstrip() + " " + source[k].strip()
            k += 1
        indent = line[:len(line) - len(line.lstrip())]
        body = line.strip()

        match = re.match(r"localparam logic \[11:0\] (ADDR_FLUSH_FULL) = (12'h208);", body)
        if match:
            out.append(f"{indent}logic [11:0] {match.group(1)};")
            out.append(f"{indent}assign {match.group(1)} = {mutator.expression(path, number, match.group(2))};")
            continue
        match = re.match(r"(end else )?if \((.*)\) begin$", body)
        if match:
            in_reset = "rst_n" in match.group(2)
            out.append(f"{indent}{match.group(1) or ''}if ({mutator.condition(path, number, match.group(2))}) begin")
            continue
        if body.startswith("end else begin") or body == "end":
            in_reset = False if body.startswith("end else") else in_reset
            out.append(line)
            continue
        match = re.match(r"(assign )?([\w\[\]]+)\s*(<=|=)\s*(.*);$", body)
        if not match:
            out.append(line)
            continue
        keyword, target, assign, value = match.groups()
        base = target.split("[")[0]
        if base in registers and assign == "<=":
            target = target.replace(base, base + "_q", 1)
        if value.strip() == "'0":
            mutated = mutator.zero(path, number, match.group(2))
        else:
            mutated = mutator.expression(path, number, value)
        if in_reset and base in registers:
            # a lost reset leaves the register as it is while rst_n is low
            if "cause_clear" in source[number - 2] or any("cause_clear" in s for s in source[number - 4:number - 1]):
                lost = [mutator.add(path, number, f"reset of {base} instance {i} lost") for i in range(3)]
                keep = " || ".join(f"(mutant == {n} && i == {i} && !cause_clear[i])" for i, n in enumerate(lost))
            else:
                lost = mutator.add(path, number, f"reset of {base} lost")
                keep = f"mutant == {lost}"
            out.append(f"{indent}if (!({keep})) {target} {assign} {mutated};")
        else:
            out.append(f"{indent}{keyword or ''}{target} {assign} {mutated};")

    result = "\n".join(out)
    # register bits stuck or inverted, on the value that every reader sees
    selects = []
    for name, width in registers.items():
        first = len(mutator.mutants)
        for how in ("stuck at 0", "stuck at 1", "inverted"):
            for bit in range(width):
                mutator.add(path, 0, f"{name} bit {bit} {how}")
        mask = lambda k: (f"(mutant >= {first + k * width} && mutant < {first + (k + 1) * width} ? "
                          f"{width}'(1) << (mutant - {first + k * width}) : {width}'(0))")
        declared = re.search(r"logic\s+((?:\[[^\]]+\])*)\s*" + name + r"\s*;", text)
        dims = declared.group(1) + " " if declared.group(1) else ""
        selects.append(f"  logic {dims}{name}_q;\n"
                       f"  assign {name} = ({name}_q & ~{mask(0)} | {mask(1)}) ^ {mask(2)};\n")
    head = ("  int mutant;\n  initial begin\n    if (!$value$plusargs(\"mutant=%d\", mutant)) begin\n"
            "      mutant = -1;\n    end\n  end\n")
    # after the module's port list
    at = result.index(");\n", result.index("module ")) + 3
    return result[:at] + "\n" + head + "".join(selects) + result[at:]


def build(workdir):
    mutator = Mutator()
    for path in FILES:
        with open(os.path.join(ROOT, SOURCE, path)) as handle:
            text = handle.read()
        mutated = mutate_file(mutator, path, text, changed_lines(path))
        with open(os.path.join(workdir, SOURCE, path), "w") as handle:
            handle.write(mutated)
    return mutator.mutants


def run_mutant(binary, number, runs, workdir):
    for name in runs:
        command = [binary, f"+test={name}", f"+period_ns={run_bench.PERIOD_NS}", f"+mutant={number}", CASES]
        try:
            result = subprocess.run(command, cwd=workdir, capture_output=True, text=True, timeout=60)
            lines = [line for line in (result.stdout + result.stderr).splitlines()
                     if not line.startswith("- ")]
            verdict = run_bench.judge(result.returncode, lines)
        except subprocess.TimeoutExpired:
            verdict = "hang"
        if verdict != "pass":
            return number, name
    return number, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", default="", help="take tb/ and tests/cases/ from this folder, such as . for the frozen bench")
    parser.add_argument("--work", default="", help="work folder (default: a temporary one)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="mutant numbers, comma-separated")
    args = parser.parse_args()

    if not os.path.isdir(os.path.join(ROOT, SOURCE)):
        sys.exit(f"{SOURCE} is missing: make eco-src")
    workdir = args.work or tempfile.mkdtemp(prefix="mutants-")
    for folder in ("tb", "tests", "designs"):
        shutil.rmtree(os.path.join(workdir, folder), ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(workdir, folder))
    shutil.rmtree(os.path.join(workdir, SOURCE), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, SOURCE), os.path.join(workdir, SOURCE))
    if args.bench:
        for folder in ("tb", "tests/cases"):
            shutil.rmtree(os.path.join(workdir, SOURCE, folder))
            shutil.copytree(os.path.join(ROOT, args.bench, folder), os.path.join(workdir, SOURCE, folder))

    mutants = build(workdir)
    files, _ = run_bench.all_files()
    obj = os.path.join(workdir, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", run_bench.TOP, "-Mdir", obj, "-o", run_bench.TOP,
               "-j", str(args.jobs)] + files
    result = subprocess.run(command, cwd=workdir, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return 1
    binary = os.path.join(obj, run_bench.TOP)
    print(f"{len(mutants)} mutants of {PATCH}, bench from {args.bench or SOURCE}")

    _, baseline = run_mutant(binary, -1, RUNS, workdir)
    if baseline:
        print(f"the bench fails with no mutant on, in run {baseline}")
        return 1

    chosen = [int(n) for n in args.only.split(",") if n] or range(len(mutants))
    survivors = []
    killed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, run in pool.map(lambda n: run_mutant(binary, n, RUNS, workdir), chosen):
            if run:
                killed += 1
            else:
                survivors.append(number)

    unexpected = 0
    for number in survivors:
        reason = next((why for pattern, why in EXPECTED if re.search(pattern, mutants[number])), None)
        unexpected += reason is None
        print(f"survived {number:4d} {mutants[number]}" + (f" ({reason})" if reason else ""))
    print(f"{len(chosen)} mutants, {killed} killed, {len(survivors)} survived, "
          f"{unexpected} of them not out of the bench's reach")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
