#!/usr/bin/env python3
"""Check that a module loads some input ports only into registers enabled by another port."""

import argparse
import json
import sys

ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist of the flattened module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--data", nargs="+", required=True, help="input ports that must be loaded only under the enable")
    parser.add_argument("--enable", required=True, help="input port that enables their registers")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    ports = module["ports"]
    enable_bits = ports[args.enable]["bits"]
    if len(enable_bits) != 1:
        sys.exit(f"port_loads: {args.enable} is not one bit")
    data_bits = {}
    for name in args.data:
        for index, bit in enumerate(ports[name]["bits"]):
            data_bits[bit] = f"{name}[{index}]"

    errors = []
    loaded = set()
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                if bit not in data_bits:
                    continue
                if cell["type"] not in ENABLED or pin != "D":
                    errors.append(f"{data_bits[bit]} reaches {cell['type']} {cell_name} at {pin}")
                    continue
                polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
                if cell["connections"]["EN"] != enable_bits or polarity != 1:
                    errors.append(f"{data_bits[bit]} reaches {cell_name}, which {args.enable} does not enable")
                    continue
                loaded.add(bit)

    # Output ports that carry a data bit straight through are loads as well.
    for name, port in ports.items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if bit in data_bits:
                    errors.append(f"{data_bits[bit]} drives output {name}")

    for line in errors:
        print(f"port_loads: {line}")
    print(f"port_loads: {len(loaded)} of {len(data_bits)} bits loaded under {args.enable}, {len(errors)} other loads")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
