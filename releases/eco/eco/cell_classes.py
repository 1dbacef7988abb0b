#!/usr/bin/env python3
"""Cells that the ECO added to the routed top, by class, from the start's and the final DEF."""

import argparse
import re
from collections import Counter

CLASSES = [
    ("spare cells", r"^spare_"),
    ("counter logic copied from the new netlist", r"^eco_\d+$"),
    ("counter registers", r"^u_(bin|ctl)\."),
    ("feed buffers from start nets", r"^eco_tap_"),
    ("scan feed and scan enable buffers", r"^eco_scan_"),
    ("clock leaf copies", r"^eco_clock_"),
    ("hold repair", r"^hold\d+$"),
    ("slew, load and timing repair", r"."),
]


def components(path):
    text = open(path).read()
    text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    fill = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    added = {name: master for name, master in final.items() if name not in start and not fill.match(master)}
    removed = [name for name, master in start.items() if name not in final and not fill.match(master)]
    counts = Counter()
    for name in added:
        for label, pattern in CLASSES:
            if re.search(pattern, name):
                counts[label] += 1
                break
    for label, _ in CLASSES:
        print(f"{counts[label]:6d}  {label}")
    print(f"{len(added):6d}  added in all, fill and taps aside")
    print(f"{len(removed):6d}  start cells taken off")


if __name__ == "__main__":
    main()
