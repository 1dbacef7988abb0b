#!/usr/bin/env python3
"""Copy of a partition's Liberty whose clock tree path is its registers' mean insertion."""

# The tree builder balances a partition's clock pin by the view's
# max_clock_tree_path, its latest register with the late derate. Port
# budgets, at the top and in sign-off, count from the mean clock arrival over
# all registers, the partition's among them. A tree balanced to the latest
# register puts the partition's registers early of the top's mean: 22 ps at
# SS and 12 ps at FF on a trial layout, so that flat timing reads hold at the
# top's input ports that much shorter than the top alone does. The layout
# steps therefore read this copy, in which the min_clock_tree_path and
# max_clock_tree_path tables both hold their mean, rise and fall apart. Every
# other group stays as it is; sign-off reads the real views.

import argparse
import re
import sys

NUMBERS = re.compile(r'values\s*\(\s*"([^"]+)"\s*\)')


def table(text, kind, edge):
    """Span and numbers of one clock tree path table."""
    match = re.search(r'timing_type\s*:\s*' + kind + r'\s*;', text)
    if not match:
        raise SystemExit(f"tree view: no {kind} in the view")
    group = re.compile(edge + r'\(\w+\)\s*\{\s*values\("([^"]+)"\)')
    found = group.search(text, match.end())
    if not found:
        raise SystemExit(f"tree view: no {edge} table under {kind}")
    return found.span(1), [float(v) for v in found.group(1).split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.view).read()
    edits = []
    for edge in ("cell_rise", "cell_fall"):
        low_span, low = table(text, "min_clock_tree_path", edge)
        high_span, high = table(text, "max_clock_tree_path", edge)
        if len(low) != len(high):
            raise SystemExit(f"tree view: {edge} tables of unlike size")
        mean = ",".join(f"{(a + b) / 2:.2f}" for a, b in zip(low, high))
        edits += [(low_span, mean), (high_span, mean)]
        print(f"tree view: {edge} insertion {low[0]:.1f} to {high[0]:.1f} ps at the least slew, now {(low[0] + high[0]) / 2:.1f}")
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.output, "w") as handle:
        handle.write(f"/* Written by flow/tree_view.py from {args.view}: min_clock_tree_path and "
                     f"max_clock_tree_path both hold their mean. */\n")
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
