#!/usr/bin/env python3
"""Pin order of a partition along one edge of its final layout, from its DEF."""

import argparse
import csv
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(def_path):
    """Signal pins as (name, layer, x, y) in um, and the die box in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units
           for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        if "SPECIAL" in body:
            continue
        layer = re.search(r"\+ LAYER (\S+)", body).group(1)
        x, y = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body).groups()
        pins.append((name.replace("\\", ""), layer, int(x) / units, int(y) / units))
    return pins, die


def edge_of(pin, die):
    _, _, x, y = pin
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def ordered(pins, die, edge):
    """Pins of one edge, north to south on an upright edge, west to east otherwise."""
    found = [pin for pin in pins if edge_of(pin, die) == edge]
    if edge in ("east", "west"):
        return sorted(found, key=lambda pin: -pin[3])
    return sorted(found, key=lambda pin: pin[2])


def continues(group, name, layer):
    """Whether a pin is the next bit of a run, one further in the same direction on the other layer."""
    bit = BIT.match(name)
    if not bit or group["bus"] != bit.group(1):
        return False
    bits = group["bits"]
    step = int(bit.group(2)) - bits[-1]
    if abs(step) != 1 or (len(bits) > 1 and step != bits[-1] - bits[-2]):
        return False
    return layer != group["pins"][-1][1]


def runs(pins):
    """Consecutive pins grouped into runs of bus bits, or single pins."""
    groups = []
    for pin in pins:
        name, layer = pin[0], pin[1]
        if groups and continues(groups[-1], name, layer):
            groups[-1]["bits"].append(int(BIT.match(name).group(2)))
            groups[-1]["pins"].append(pin)
            continue
        bit = BIT.match(name)
        groups.append({"bus": bit.group(1) if bit else None, "bits": [int(bit.group(2))] if bit else [],
                       "pins": [pin]})
    return groups


def describe(group):
    pins = group["pins"]
    if len(pins) == 1:
        return pins[0][0], pins[0][1]
    first, last = pins[0][0], pins[-1][0]
    return f"``{first}`` to ``{last}`` ({len(pins)})", f"{pins[0][1]} and {pins[1][1]} alternating, from {pins[0][1]}"


def rst_table(pins, edge, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - order", "     - pins", "     - layers",
             f"     - {'y' if edge in ('east', 'west') else 'x'} (um)"]
    position = 3 if edge in ("east", "west") else 2
    index = 1
    for group in runs(pins):
        count = len(group["pins"])
        name, layers = describe(group)
        if count == 1:
            name = f"``{name}``"
        order = str(index) if count == 1 else f"{index} to {index + count - 1}"
        span = f"{group['pins'][0][position]:.3f}"
        if count > 1:
            span += f" to {group['pins'][-1][position]:.3f}"
        lines += [f"   * - {order}", f"     - {name}", f"     - {layers}", f"     - {span}"]
        index += count
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the partition")
    parser.add_argument("--edge", default="east", choices=("north", "south", "east", "west"))
    parser.add_argument("--csv", help="write every pin, in order, with its layer and place")
    parser.add_argument("--title", default="Pin order (generated)")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    found = ordered(pins, die, args.edge)
    if len(found) != len(pins):
        print(f"pin_order: {len(pins) - len(found)} pins are not on the {args.edge} edge", file=sys.stderr)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["order", "pin", "layer", "x_um", "y_um"])
            for index, (name, layer, x, y) in enumerate(found, 1):
                writer.writerow([index, name, layer, f"{x:.3f}", f"{y:.3f}"])
    print(rst_table(found, args.edge, args.title), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
