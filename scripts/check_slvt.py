#!/usr/bin/env python3
"""Share of SLVT cells in the final netlists of the bank, the top and the whole design."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 0.32
BANKS = 4
MACROS = {"fakeram7_64x28", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Fill, decap and tap cells carry no logic and are counted apart
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


def read_netlist(path, top):
    """Instances by master in the module named top; any other module in the file is an error."""
    if not os.path.isfile(path):
        raise Failure(f"missing netlist {path}")
    masters = {}
    module = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                if module != top:
                    raise Failure(f"{path}:{number}: module {module}, but only {top} was expected")
                continue
            if module is None or line.lstrip().startswith(("//", ".", ")")):
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    if module != top:
        raise Failure(f"{path}: no module {top}")
    return masters


def tally(path, masters, allowed):
    """Logic cells, SLVT logic cells and physical cells of one level."""
    logic = slvt = physical = 0
    for master, count in masters.items():
        if master in allowed:
            continue
        if not KIT_CELL.match(master):
            raise Failure(f"{path}: instance of {master}, which is neither a kit cell nor a known macro")
        if PHYSICAL.match(master):
            physical += count
            continue
        logic += count
        if master.endswith("_ASAP7_75t_SL"):
            slvt += count
    if logic == 0:
        raise Failure(f"{path}: no logic cells")
    return logic, slvt, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default=os.path.join(ROOT, "build", "txc_bank", "final.v"), help="bank netlist")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "txc_top", "final.v"), help="top netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share (default %(default)s)")
    args = parser.parse_args()

    try:
        bank = read_netlist(args.bank, "txc_bank")
        top = read_netlist(args.top, "txc_top")
        if top.get("txc_bank", 0) != BANKS:
            raise Failure(f"{args.top}: {top.get('txc_bank', 0)} instances of txc_bank, not {BANKS}")
        levels = {"txc_bank": tally(args.bank, bank, MACROS),
                  "txc_top": tally(args.top, top, MACROS | {"txc_bank"})}
    except Failure as error:
        print(f"FAIL slvt: {error}")
        return 1

    logic = BANKS * levels["txc_bank"][0] + levels["txc_top"][0]
    slvt = BANKS * levels["txc_bank"][1] + levels["txc_top"][1]
    physical = BANKS * levels["txc_bank"][2] + levels["txc_top"][2]
    levels[f"whole ({BANKS} banks and top)"] = (logic, slvt, physical)

    print(f"{'level':26s} {'logic cells':>11s} {'SLVT':>7s} {'share':>7s} {'fill, decap, tap':>17s}")
    failed = []
    for name, (logic, slvt, physical) in levels.items():
        share = slvt / logic
        print(f"{name:26s} {logic:11d} {slvt:7d} {share:7.1%} {physical:17d}")
        if share > args.limit:
            failed.append(f"{name}: {share:.1%} SLVT, over the limit of {args.limit:.0%}")
    print(f"netlists: {os.path.relpath(args.bank, ROOT)}, {os.path.relpath(args.top, ROOT)}")

    if failed:
        for line in failed:
            print(line)
        print("FAIL slvt")
        return 1
    print(f"PASS slvt: every level at most {args.limit:.0%} SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
