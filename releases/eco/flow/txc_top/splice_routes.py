#!/usr/bin/env python3
"""Put the routes of the patch's nets from the scratch session into the patched layout's DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """(start, end, name) of each entry of the NETS section, end exclusive."""
    entries = []
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries.append((start, index + 1, name))
            start = None
    return entries


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    routes = {}
    for start, end, name in net_entries(routed):
        plain = name.replace("\\", "")
        if plain in wanted:
            routes[plain] = routed[start:end]
    missing = [name for name in wanted if name not in routes]
    if missing:
        sys.exit("splice: not routed in the scratch session: " + " ".join(missing))

    output = []
    last = 0
    spliced = 0
    for start, end, name in net_entries(patched):
        plain = name.replace("\\", "")
        if plain not in routes:
            continue
        old = "".join(patched[start:end])
        if "ROUTED" in old:
            sys.exit(f"splice: {plain} still has wires in the patched layout")
        new = "".join(routes[plain])
        if pins(old) != pins(new):
            sys.exit(f"splice: the pins of {plain} differ between the two layouts")
        output.extend(patched[last:start])
        output.extend(routes[plain])
        last = end
        spliced += 1
    output.extend(patched[last:])
    if spliced != len(wanted):
        sys.exit(f"splice: {spliced} of {len(wanted)} nets found in the patched layout")
    open(args.output, "w").write("".join(output))
    print(f"splice: routes of {spliced} nets put in")


if __name__ == "__main__":
    main()
