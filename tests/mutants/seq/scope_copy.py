#!/usr/bin/env python3
"""Write the right and the mutated sources of a sequential mutant proof."""

import argparse
import re
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def read_sources(paths):
    texts = [Path(p).read_text() for p in paths]
    names = set()
    for text in texts:
        names.update(MODULE.findall(text))
    return texts, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--right", nargs="+", required=True, help="unmutated sources")
    parser.add_argument("--mutated", nargs="+", required=True, help="mutated sources")
    parser.add_argument("--suffix", default="_mutant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    right, _ = read_sources(args.right)
    (out / "right.sv").write_text("\n".join(right))

    # Every module of the mutated copy gets the suffix, so that both copies
    # can sit in one design.
    mutated, names = read_sources(args.mutated)
    if not names:
        raise SystemExit("scope_copy: no module in the mutated sources")
    rename = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    text = "\n".join(rename.sub(lambda m: m.group(1) + args.suffix, t) for t in mutated)
    (out / "mutated.sv").write_text(text)


if __name__ == "__main__":
    main()
