#!/usr/bin/env python3
"""Write the generated tables of the integration notes from the final layouts, the views and the checks' logs."""

import argparse
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_tree import parse as parse_clock  # noqa: E402
from check_flat_timing import BANKS, judge_budgets, judge_slack, port_group  # noqa: E402
from check_scan_shift import CHAIN_LIMIT, expected_chains, owner  # noqa: E402
from pin_order import edge_of, ordered, read_pins, rst_table  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOC = os.path.join(ROOT, "doc", "integration.rst")
CORNERS = ("SS", "TT", "FF")
EDGES = ("north", "west", "south", "east")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)\[get_ports \{([^}]*)\}\]$")


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def need(path, newer_than=None):
    """A file that exists, and was written after the layout it describes."""
    if not os.path.isfile(path):
        raise Failure(f"missing {shown(path)}")
    if newer_than and os.path.getmtime(path) < os.path.getmtime(newer_than):
        raise Failure(f"{shown(path)} is older than {shown(newer_than)}")
    return path


def lines_of(path, newer_than=None):
    with open(need(path, newer_than), errors="replace") as handle:
        return handle.read().splitlines()


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def bus_groups(names):
    """Port names folded into buses, in their order: ('req0_data', 112) or ('clk', 0)."""
    groups = []
    for name in names:
        base = port_group(name)
        width = 1 if base != name else 0
        if groups and groups[-1][0] == base and width:
            groups[-1][1] += 1
        else:
            groups.append([base, width])
    return groups


def shown_group(base, width):
    return f"``{base}[{width - 1}:0]``" if width > 1 else f"``{base}``"


# Outline and pins of the top
def top_outline(layouts):
    def_path = need(os.path.join(layouts, "txc_top", "final.def"))
    pins, die = read_pins(def_path)
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(map(int, found)) for found in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)",
                                                              text, re.M)]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, (max(row[1] for row in rows) + row_height) / units)
    outline = table("Outline of txc_top (generated)", ["box", "from (um)", "to (um)", "size (um)"], [
        ["die", f"{die[0]:.3f}, {die[1]:.3f}", f"{die[2]:.3f}, {die[3]:.3f}",
         f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}"],
        ["core", f"{core[0]:.3f}, {core[1]:.3f}", f"{core[2]:.3f}, {core[3]:.3f}",
         f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"]])

    rows = []
    for edge in EDGES:
        found = ordered(pins, die, edge)
        if not found:
            continue
        position = 3 if edge in ("east", "west") else 2
        groups = ", ".join(shown_group(base, width) for base, width in bus_groups([pin[0] for pin in found]))
        layers = " and ".join(sorted({pin[1] for pin in found}))
        low, high = sorted((found[0][position], found[-1][position]))
        along = "y" if edge in ("east", "west") else "x"
        rows.append([edge, str(len(found)), layers, f"{along} {low:.3f} to {high:.3f}", groups])
    order = "north to south on the west edge, west to east on the north and south edges"
    pins_table = table("Signal pins of txc_top by edge (generated)", ["edge", "pins", "layers", "span (um)",
                       f"ports, {order}"], rows, widths=[8, 6, 10, 18, 58])
    return outline + "\n" + pins_table


def supply_pins(layouts):
    path = need(os.path.join(layouts, "txc_top", "txc_top.lef"), os.path.join(layouts, "txc_top", "final.def"))
    with open(path) as handle:
        text = handle.read()
    rows = []
    for net in ("VDD", "VSS"):
        body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.S | re.M)
        if not body:
            raise Failure(f"{shown(path)}: no pin {net}")
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", body.group(1))))
        boxes = [tuple(map(float, found)) for found in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body.group(1))]
        upright = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        centres = sorted((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2 for box in boxes)
        width = boxes[0][2] - boxes[0][0] if upright else boxes[0][3] - boxes[0][1]
        pitch = min(b - a for a, b in zip(centres, centres[1:]))
        axis = "x" if upright else "y"
        rows.append([f"``{net}``", ", ".join(layers), f"{len(boxes)} {'upright' if upright else 'level'} straps",
                     f"{width:.2f}", f"{pitch:.2f}", f"{axis} {centres[0]:.2f} to {centres[-1]:.2f}"])
    return table("Supply pins of txc_top (generated)", ["net", "layer", "shapes", "width (um)", "pitch (um)",
                                                         "centres (um)"], rows)


def bump_plan():
    path = need(os.path.join(ROOT, "signoff", "txc_top_1200.toml"))
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    rows = []
    for net in ("VDD", "VSS"):
        points = sorted((x, y) for _, x, y in sources[net])
        layers = sorted({layer for layer, _, _ in sources[net]})
        # The feed points of one bump lie on one strap, within its pad
        pads = []
        for x, y in points:
            if pads and pads[-1][0] == x and y - pads[-1][1][0] < 16.0:
                pads[-1][1].append(y)
            else:
                pads.append((x, [y]))
        columns = sorted({x for x, _ in pads})
        centres = sorted({round((ys[0] + ys[-1]) / 2, 2) for _, ys in pads})
        per_pad = sorted({len(ys) for _, ys in pads})
        rows.append([f"``{net}``", str(len(pads)), ", ".join(f"{x:.2f}" for x in columns),
                     ", ".join(f"{y:.2f}" for y in centres), " or ".join(str(count) for count in per_pad),
                     ", ".join(layers)])
    return table("Bump plan of txc_top (generated)", ["net", "bumps", "x of the bump columns (um)",
                                                      "y of the bump rows (um)", "feed points per bump", "layer"],
                 rows, widths=[8, 8, 28, 28, 14, 8])


# Port budgets of the top
def delays(path):
    """{port: {(direction, side): (value, referenced)}} of an SDC as the timer wrote it."""
    found = {}
    for line in lines_of(path):
        match = DELAY.match(line)
        if not match:
            continue
        command, value, options, port = match.groups()
        direction = "input" if command == "set_input_delay" else "output"
        sides = [side for side in ("-max", "-min") if side in options.split()] or ["-max", "-min"]
        for side in sides:
            found.setdefault(port, {})[(direction, side)] = (float(value), "-reference_pin" in options)
    return found


def common_value(found, members, side, digits):
    """The one value that every bit of a port has, as text."""
    values = set()
    for name in members:
        for (direction, each), (value, _) in found.get(name, {}).items():
            if each == side:
                values.add(value)
    return f"{values.pop():.{digits}f}" if len(values) == 1 else "?"


def top_ports(layouts):
    folder = os.path.join(layouts, "txc_top")
    layout = os.path.join(folder, "final.def")
    budgets = delays(need(os.path.join(folder, "sdc", "func.SS.sdc"), layout))
    shift = delays(need(os.path.join(folder, "sdc", "shift.SS.sdc"), layout))
    resolved = delays(need(os.path.join(folder, "txc_top.func.sdc"), layout))
    period = next(float(found.group(1)) for line in lines_of(os.path.join(folder, "sdc", "func.SS.sdc"))
                  for found in [re.match(r"^create_clock .*-period (\S+)", line)] if found)
    pins, die = read_pins(layout)
    placed = {pin[0]: pin for pin in pins}

    rows = []
    names = sorted(placed, key=lambda name: (EDGES.index(edge_of(placed[name], die)), port_group(name),
                                             int(re.sub(r"^.*\[(\d+)\]$", r"\1", name)) if "[" in name else 0))
    for base, width in bus_groups(names):
        members = [name for name in names if port_group(name) == base]
        edge = edge_of(placed[members[0]], die)
        layers = " and ".join(sorted({placed[name][1] for name in members}))
        if base == "clk":
            rows.append([shown_group(base, width), "in", edge, layers, f"clock, {period:.0f} ps", "", "", ""])
            continue
        direction = next(iter(budgets[members[0]]))[0]
        budget = common_value(budgets, members, "-max", 0)
        if not any(referenced for _, referenced in budgets[members[0]].values()):
            budget += " from the clk port"
        rows.append([shown_group(base, width), "in" if direction == "input" else "out", edge, layers, budget,
                     common_value(resolved, members, "-max", 1), common_value(resolved, members, "-min", 1),
                     common_value(shift, members, "-max", 0)])
    return table("Ports of txc_top and their budgets (generated)",
                 ["port", "dir", "edge", "layers", "budget (ps)", "SDC -max (ps)", "SDC -min (ps)", "shift (ps)"],
                 rows, widths=[22, 6, 8, 10, 14, 12, 12, 10])


def mean_arrivals(layouts):
    rows = []
    for level in ("txc_bank", "txc_top"):
        layout = os.path.join(layouts, level, "final.def")
        values = []
        for corner in CORNERS:
            text = lines_of(os.path.join(layouts, level, "sdc", f"func.{corner}.arrival"), layout)
            values.append(f"{float(text[0]):.1f}")
        rows.append([f"``{level}``"] + values)
    return table("Mean clock arrival at the registers (generated)", ["level", "SS (ps)", "TT (ps)", "FF (ps)"], rows)


# Bank partition
def bank_pins(layouts):
    def_path = need(os.path.join(layouts, "txc_bank", "final.def"))
    pins, die = read_pins(def_path)
    found = ordered(pins, die, "east")
    if len(found) != len(pins):
        raise Failure(f"{len(pins) - len(found)} pins of txc_bank are off its east edge")
    top_def = need(os.path.join(layouts, "txc_top", "final.def"), def_path)
    with open(top_def) as handle:
        text = handle.read()
    placed = dict(re.findall(r"^    - (u_bank\d) txc_bank \+ \S+ \( -?\d+ -?\d+ \) (\S+) ;", text, re.M))
    if sorted(placed) != BANKS:
        raise Failure(f"{shown(top_def)}: banks placed {sorted(placed)}")
    # N and FN (mirrored about the vertical axis) keep y, and so the order
    kept = all(orientation in ("N", "FN") for orientation in placed.values())
    orientations = ", ".join(f"``{bank}`` {placed[bank]}" for bank in BANKS)
    note = textwrap.fill(f"In the top the banks are placed as {orientations} (DEF orientations), "
                         f"which {'keep' if kept else 'do not keep'} this order from north to south.", 76) + "\n"
    return rst_table(found, "east", f"Pins of txc_bank along its east edge, from north to south "
                                    f"({len(found)} pins, generated)") + "\n" + note


def bank_budgets(layouts):
    folder = os.path.join(layouts, "txc_bank")
    layout = os.path.join(folder, "final.def")
    rows = []
    for mode in ("func", "shift"):
        written = delays(need(os.path.join(folder, "sdc", f"{mode}.SS.sdc"), layout))
        for direction, label in (("input", "input delay"), ("output", "output delay")):
            sides = {(values[(direction, "-max")][0], values[(direction, "-min")][0])
                     for values in written.values() if (direction, "-max") in values}
            if len(sides) != 1:
                raise Failure(f"txc_bank {mode}: {len(sides)} sets of {direction} budgets, not one")
            high, low = sides.pop()
            rows.append([mode, label, f"{high:.0f}", f"{low:.0f}"])
    return table("Port budgets of every txc_bank instance (generated)", ["mode", "constraint", "-max (ps)", "-min (ps)"],
                 rows)


def flat_budgets(layouts, checks):
    layout = os.path.join(layouts, "txc_top", "final.def")
    lines = lines_of(os.path.join(checks, "flat_timing", "func_SS.log"), layout)
    if not any(line == "FLAT done" for line in lines):
        raise Failure("the flat timing check's func SS session did not end")
    rows, means, problems = judge_budgets(lines)
    groups = sorted({key[1:] for key in rows}, key=lambda key: (key[1], key[0]))
    header = ["port", "dir"] + [f"``{bank}``" for bank in BANKS]
    body = [["mean clock arrival", ""] + [f"{float(means[bank]):.1f}" for bank in BANKS]]
    for group, direction in groups:
        cells = []
        for bank in BANKS:
            row = rows.get((bank, group, direction))
            if group in ("scan_en", "scan_in", "scan_out"):
                cells.append("not judged")
            elif not row or not row["top"]:
                cells.append("-")
            else:
                top, inside = row["top"][0], row["bank"][0]
                top_text = f"**{top:.1f}**" if top > 500 else f"{top:.1f}"
                inside_text = f"**{inside:.1f}**" if inside > 306 else f"{inside:.1f}"
                cells.append(f"{top_text} / {inside_text}")
        body.append([f"``{group}``", direction[:3] if direction == "output" else "in"] + cells)
    summary = []
    for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        session = lines_of(os.path.join(checks, "flat_timing", f"{mode}_{corner}.log"), layout)
        failed, found = judge_slack(session, mode, corner)
        if "setup" not in found or "hold" not in found:
            raise Failure(f"no slack in the flat timing check's {mode} {corner} session")
        summary.append([mode, corner, f"{found['setup']:.1f}", f"{found['hold']:.1f}"])
    over = [problem for problem in problems if "over" in problem]
    text = table("Flat timing against the bank budgets, top side / bank side in ps, func SS (generated)",
                 header, body, widths=[18, 6, 19, 19, 19, 19])
    text += "\n" + table("Flat timing of both levels (generated)", ["mode", "corner", "setup slack (ps)",
                                                                    "hold slack (ps)"], summary)
    if over:
        text += "\n" + textwrap.fill("Over budget: " + "; ".join(problem.replace(", over", " against")
                                                                   for problem in over) + ".", 76) + "\n"
    return text


# Clock
def clock_budget(layouts, checks):
    layout = os.path.join(layouts, "txc_top", "final.def")
    lines = lines_of(os.path.join(checks, "clock_tree", "clock_tree.log"), layout)
    sinks, entries, problems = parse_clock(lines)
    if problems or not sinks or sorted(entries) != BANKS:
        raise Failure(f"the clock tree check's log is not complete: {problems[:1]}")
    groups = {"top": [], **{bank: [] for bank in BANKS}}
    for name, early, late in sinks:
        level = next((bank for bank in BANKS if name.startswith(bank + "/")), "top")
        groups[level].append((early + late) / 2)
    late_times = [late for _, _, late in sinks]
    top_mean = sum(groups["top"]) / len(groups["top"])
    rows = [["top registers", str(len(groups["top"])), f"{top_mean:.1f}", f"{max(groups['top']):.1f}",
             f"{max(groups['top']) - min(groups['top']):.1f}", ""]]
    for bank in BANKS:
        entry = sum(entries[bank][0]) / 2
        inside = [time - entry for time in groups[bank]]
        offset = sum(groups[bank]) / len(groups[bank]) - top_mean
        rows.append([f"``{bank}`` from its clk pin ({entry:.1f})", str(len(inside)), f"{sum(inside) / len(inside):.1f}",
                     f"{max(inside):.1f}", f"{max(inside) - min(inside):.1f}", f"{offset:+.1f}"])
    rows.append(["both levels, late arrivals", str(len(sinks)), "", f"{max(late_times):.1f}",
                 f"{max(late_times) - min(late_times):.1f}", ""])
    return table("Clock insertion and skew as built, SS (generated)",
                 ["sinks", "count", "mean (ps)", "insertion (ps)", "skew (ps)", "bank mean less top mean (ps)"],
                 rows, widths=[30, 10, 12, 14, 12, 22])


# Scan
def scan_chains(layouts):
    bank_netlist = need(os.path.join(layouts, "txc_bank", "final.v"))
    top_netlist = need(os.path.join(layouts, "txc_top", "final.v"))
    chains, _ = expected_chains(bank_netlist, top_netlist)
    rows = [[str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``",
             owner(chain) + (", then txc_top" if chain < 16 else ""), str(length),
             "yes" if flips else "no"] for chain, (length, flips) in sorted(chains.items())]
    text = table(f"Scan chains of txc_top, traced in the final netlists ({len(chains)} chains, generated)",
                 ["chain", "input", "output", "flip-flops of", "length", "inverted"], rows)
    over = [str(chain) for chain, (length, _) in sorted(chains.items()) if length > CHAIN_LIMIT]
    if over:
        text += "\n" + textwrap.fill(f"Chains {', '.join(over)} are longer than the {CHAIN_LIMIT:,} flip-flops "
                                     "that the interface specification allows.", 76) + "\n"
    return text


# Parasitics
def spef_totals(path):
    names, totals = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                totals[names.get(name, name)] = float(total)
            elif re.match(r"^\*\d+ \S+$", line):
                key, value = line.split()
                names[key] = value
    return totals


def spef_compare(layouts, runs):
    rows = []
    for level, run in (("txc_bank", runs["txc_bank"]), ("txc_top", runs["txc_top"])):
        layout = os.path.join(layouts, level, "final.def")
        ours = spef_totals(need(os.path.join(layouts, level, f"{level}.SS.spef"), layout))
        theirs = spef_totals(need(os.path.join(run, "parasitics", "SS.spef"), layout))
        common = set(ours) & set(theirs)
        if len(common) < 0.99 * len(theirs):
            raise Failure(f"{level}: the two SPEF share only {len(common)} of {len(theirs)} nets")
        total_ours = sum(ours[name] for name in common)
        total_theirs = sum(theirs[name] for name in common)
        rows.append([f"``{level}``", str(len(common)), f"{total_ours:.2f}", f"{total_theirs:.2f}",
                     f"{100 * (total_ours / total_theirs - 1):+.1f}%"])
    return table("Net capacitance of the views' SPEF against the sign-off extraction (generated)",
                 ["level", "nets", "views (pF)", "sign-off (pF)", "difference"], rows)


BLOCKS = {
    "top-outline": lambda args: top_outline(args.layouts),
    "top-supply": lambda args: supply_pins(args.layouts) + "\n" + bump_plan(),
    "top-ports": lambda args: top_ports(args.layouts),
    "mean-arrival": lambda args: mean_arrivals(args.layouts),
    "spef": lambda args: spef_compare(args.layouts, {"txc_bank": args.bank_run, "txc_top": args.top_run}),
    "bank-pins": lambda args: bank_pins(args.layouts),
    "bank-budgets": lambda args: bank_budgets(args.layouts),
    "flat-budgets": lambda args: flat_budgets(args.layouts, args.checks),
    "clock": lambda args: clock_budget(args.layouts, args.checks),
    "scan": lambda args: scan_chains(args.layouts),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=os.path.join(ROOT, "build"), help="folder with both levels' views")
    parser.add_argument("--checks", default=os.path.join(ROOT, "build", "checks"), help="the checks' build folder")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build", "signoff", "txc_top"))
    parser.add_argument("--bank-run", default=os.path.join(ROOT, "build", "signoff", "txc_bank"))
    parser.add_argument("--doc", default=DOC)
    args = parser.parse_args()
    args.layouts, args.checks = os.path.abspath(args.layouts), os.path.abspath(args.checks)

    with open(args.doc) as handle:
        text = handle.read()
    for name, make in BLOCKS.items():
        begin, end = f".. begin generated {name}\n", f".. end generated {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1:
            print(f"FAIL integration-tables: {shown(args.doc)} needs exactly one block {name}")
            return 1
        try:
            body = make(args)
        except Failure as error:
            print(f"FAIL integration-tables: {name}: {error}")
            return 1
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = f"{head}{begin}\n{body}\n{end}{tail}"
        print(f"{name}: written")
    with open(args.doc, "w") as handle:
        handle.write(text)
    print(f"PASS integration-tables: {len(BLOCKS)} blocks of {shown(args.doc)} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
