#!/usr/bin/env python3
"""Budget view of a partition: its slow-corner Liberty with every port held to the partition budgets."""

# The top's layout steps read this view in place of the bank's own slow
# view, so that placement and repair hold the top's side of every bank port
# to its budget on their own. The bank's spare time can then no longer hide a
# long top-side path. Sign-off reads the real views.
#
# A bank input gets the setup time that leaves the top exactly its budget
# after the bank's mean clock insertion, and a bank output the clock to
# output delay that uses up exactly the bank's share. Hold, the clock pin,
# transitions and capacitances stay as the real view has them. The early
# groups (those with an sdf_cond) stay as well, since hold repair reads them.

import argparse
import fnmatch
import re
import sys

VALUES = re.compile(r'values\s*\(')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
NUMBER = re.compile(r'-?\d+(\.\d+)?([eE][-+]?\d+)?')


def insertion(text, slew):
    """Mean of the view's shortest and longest clock tree path at a clock slew, in ps."""
    total = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r';\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"', text)
        if not match:
            raise SystemExit(f"budget view: no {kind} in the view")
        template = re.search(r'lu_table_template\(' + match.group(1) + r'\)\s*\{[^}]*index_1\("([^"]+)"', text)
        if not template:
            raise SystemExit(f"budget view: no template {match.group(1)}")
        slews = [float(v) for v in template.group(1).split(",")]
        values = [float(v) for v in match.group(2).split(",")]
        index = max(i for i, s in enumerate(slews) if s <= slew)
        index = min(index, len(slews) - 2)
        share = min(1.0, max(0.0, (slew - slews[index]) / (slews[index + 1] - slews[index])))
        total.append(values[index] + share * (values[index + 1] - values[index]))
    return sum(total) / 2


def constant_values(block, value):
    """A values(...) group with every number replaced by one value."""
    start = VALUES.search(block).end()
    end = block.index(");", start)
    body = NUMBER.sub(f"{value:.2f}", block[start:end])
    return block[:start] + body + block[end:]


def rewrite(lines, setup, clock_to_output, kept):
    """Lines of the view with the late setup and clock to output tables replaced."""
    out = []
    counts = {"setup": 0, "output": 0}
    pin = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        named = PIN.match(line)
        if named:
            pin = named.group(1)
        if line.strip() != "timing() {" or any(fnmatch.fnmatchcase(pin, pattern) for pattern in kept):
            out.append(line)
            index += 1
            continue

        # One timing group, to its closing brace
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        text = "".join(group)
        kind = re.search(r'timing_type\s*:\s*(\w+)', text)
        early = "sdf_cond" in text
        kind = kind.group(1) if kind else ""
        if kind == "setup_rising" and not early:
            tables, value, key = ("rise_constraint", "fall_constraint"), setup, "setup"
        elif kind == "rising_edge" and not early:
            tables, value, key = ("cell_rise", "cell_fall"), clock_to_output, "output"
        else:
            out.extend(group)
            continue
        for table in tables:
            match = re.search(table + r'\(\w+\)\s*\{', text)
            if match:
                end = text.index("}", match.end())
                text = text[:match.start()] + constant_values(text[match.start():end], value) + text[end:]
        counts[key] += 1
        out.append(text)
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the partition's Liberty at the slow corner")
    parser.add_argument("output")
    parser.add_argument("--period", type=float, required=True, help="clock period, ps")
    parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ps")
    parser.add_argument("--top-budget", type=float, required=True, help="the top's side of each port, ps")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="clock slew at the partition's pin, ps")
    parser.add_argument("--keep", action="append", default=[], help="pins that keep their real timing (glob)")
    args = parser.parse_args()

    text = open(args.view).read()
    inner = insertion(text, args.clock_slew)
    bank_share = args.period - args.uncertainty - args.top_budget
    setup = bank_share - inner
    clock_to_output = inner + bank_share

    lines, counts = rewrite(text.splitlines(keepends=True), setup, clock_to_output, args.keep)
    if counts["setup"] == 0 or counts["output"] == 0:
        raise SystemExit(f"budget view: {counts['setup']} setup groups and {counts['output']} output groups found")
    library = re.compile(r'^library\s*\(\s*"?(\w+?)"?\s*\)')
    with open(args.output, "w") as handle:
        handle.write(f"/* Budget view written by flow/budget_view.py from {args.view}: setup {setup:.2f} ps at "
                     f"every input, clock to output {clock_to_output:.2f} ps at every output, clock insertion "
                     f"{inner:.2f} ps. */\n")
        for line in lines:
            handle.write(library.sub(lambda m: f"library ({m.group(1)}_budget)", line))
    print(f"budget view: insertion {inner:.1f} ps, setup {setup:.1f} ps on {counts['setup']} groups, "
          f"clock to output {clock_to_output:.1f} ps on {counts['output']} groups")


if __name__ == "__main__":
    sys.exit(main())
