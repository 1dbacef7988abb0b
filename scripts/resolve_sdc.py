#!/usr/bin/env python3
"""Standalone constraints of one mode, with every port delay a plain number."""

import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


class Failure(Exception):
    pass


def read_written(stem):
    """Lines of the timer's SDC and the mean clock arrival of one session."""
    try:
        with open(stem + ".sdc") as handle:
            lines = handle.read().splitlines()
        with open(stem + ".arrival") as handle:
            arrival = float(handle.read().strip())
    except (OSError, ValueError) as error:
        raise Failure(f"{stem}: {error}")
    return lines, arrival


def unreferenced(lines):
    return [REFERENCE.sub("", line) for line in lines if not line.startswith("#")]


def resolve(line, slow, fast):
    """A port delay with its reference pin replaced by the mean arrival."""
    found = DELAY.match(line)
    if not found or not REFERENCE.search(line):
        return line
    command, value, rest = found.groups()
    words = rest.split()
    if ("-max" in words) == ("-min" in words):
        raise Failure(f"a delay with a reference pin for both -max and -min: {line}")
    arrival = slow if "-max" in words else fast
    # An input arrives after the registers' clock edge, and an output is
    # needed before it
    shift = arrival if command == "set_input_delay" else -arrival
    return f"{command} {float(value) + shift:.3f} {REFERENCE.sub('', rest)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="SDC and arrival of the slow corner's session, without suffix")
    parser.add_argument("--typical", required=True, help="the same of the typical corner's session")
    parser.add_argument("--fast", required=True, help="the same of the fast corner's session")
    parser.add_argument("--title", required=True, help="first comment line")
    parser.add_argument("--budgets", required=True, help="the constraints whose budgets these are")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        slow_lines, slow = read_written(args.slow)
        typical_lines, typical = read_written(args.typical)
        fast_lines, fast = read_written(args.fast)
        for stem, lines in ((args.typical, typical_lines), (args.fast, fast_lines)):
            if unreferenced(lines) != unreferenced(slow_lines):
                raise Failure(f"{args.slow}.sdc and {stem}.sdc differ beyond their reference pins")
        body = [resolve(line, slow, fast) for line in slow_lines if not line.startswith("#")]
    except Failure as error:
        print(f"resolve_sdc: {error}")
        return 1
    left = [line for line in body if REFERENCE.search(line)]
    if left:
        print(f"resolve_sdc: {len(left)} lines keep a reference pin, first: {left[0]}")
        return 1

    header = [
        f"# {args.title}",
        "# Port delays count from the clock edge at the clk port. An input delay is",
        f"# the budget of {args.budgets} plus the mean clock arrival at the",
        "# registers, and an output delay the budget minus it. The mean is taken at",
        f"# SS for -max ({slow:.3f} ps) and at FF for -min ({fast:.3f} ps), so that setup",
        "# is timed as budgeted at SS and hold at FF. Other corners need their own mean",
        f"# (TT {typical:.3f} ps).",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    resolved = sum(1 for before, after in zip([line for line in slow_lines if not line.startswith("#")], body)
                   if before != after)
    print(f"resolve_sdc: {args.output}, {resolved} port delays resolved "
          f"(mean arrival {slow:.1f} ps at SS, {typical:.1f} ps at TT, {fast:.1f} ps at FF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
