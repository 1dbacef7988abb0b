#!/usr/bin/env python3
"""Wire length and vias by layer of the nets whose routes differ between two DEFs of one top."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "txc_top"))
from splice_routes import net_entries  # noqa: E402


def routes(path):
    lines = open(path).read().splitlines(keepends=True)
    found = {}
    for start, end, name in net_entries(lines):
        text = "".join(lines[start:end])
        body = text.split("+ ROUTED", 1)
        items = [item.strip().rstrip(";").strip() for item in re.split(r"\bNEW\b", body[1])] if len(body) > 1 else []
        found[name.replace("\\", "")] = sorted(items)
    return found


def measure(items):
    length = Counter()
    vias = Counter()
    for item in items:
        match = re.fullmatch(r"(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", item)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000
            continue
        match = re.search(r"\b(VIA\d\d)$", item)
        if match:
            vias[match.group(1)] += 1
    return length, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    before = routes(args.start)
    after = routes(args.final)
    changed = sorted(name for name in set(before) | set(after) if before.get(name, []) != after.get(name, []))
    old_length, old_vias = Counter(), Counter()
    new_length, new_vias = Counter(), Counter()
    for name in changed:
        length, vias = measure(before.get(name, []))
        old_length.update(length)
        old_vias.update(vias)
        length, vias = measure(after.get(name, []))
        new_length.update(length)
        new_vias.update(vias)
    print(f"{len(changed)} nets with other routes")
    print(f"{'layer':8}{'before':>10}{'after':>10}{'added':>10}")
    for layer in sorted(set(old_length) | set(new_length) | set(old_vias) | set(new_vias)):
        if layer.startswith("M"):
            print(f"{layer:8}{old_length[layer]:>10.1f}{new_length[layer]:>10.1f}"
                  f"{new_length[layer] - old_length[layer]:>+10.1f}  um")
        else:
            print(f"{layer:8}{old_vias[layer]:>10}{new_vias[layer]:>10}{new_vias[layer] - old_vias[layer]:>+10}")
    total_old = sum(old_length.values())
    total_new = sum(new_length.values())
    print(f"{'wire':8}{total_old:>10.1f}{total_new:>10.1f}{total_new - total_old:>+10.1f}  um")


if __name__ == "__main__":
    main()
