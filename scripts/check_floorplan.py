#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of each level
TARGETS = {
    "txc_bank": {
        "utilization": (0.51, 0.53),
        # 45% at the floorplan, about 8% more cell area after port buffers and repair, 1.5 points either way
        "placed_utilization": (0.47, 0.50),
        "utilization_target": 0.52,
        "top_layer": "M6",
        "supply_layers": {"M6"},
        "chains": 4,
        "chain_limit": 2000,
    },
    "txc_top": {
        "utilization": None,
        "placed_utilization": None,
        "top_layer": "M7",
        "supply_layers": {"M9"},
        "chains": 4,
        "chain_limit": 2000,
        "bank_channel": 12.0,
    },
}

CHECKS = ["utilization", "keep_outs", "pin_sides", "macro_orientation", "bank_channels", "routing_layers",
          "scan_chains"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    for name in ("macro_halo", "core_margin", "signal_layers", "top_layer", "pin_side"):
        if name not in settings:
            raise Failure(f"{path}: no setting {name}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, blocks


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise Failure(f"{path}: no {name} section")
        return found.group(1)

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: unread component line: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][name] = {"master": master, "place": location,
                                      "status": place.group(1) if place else "UNPLACED"}

    for statement in section("PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layers or not place:
            raise Failure(f"{path}: pin {name} is not placed")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        shapes = [(layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
                  for layer, x1, y1, x2, y2 in layers]
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for statement in section("NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        design["nets"][name] = {"connections": connections, "layers": routed}

    for statement in section("SPECIALNETS").split(";"):
        words = statement.split()
        if not words:
            continue
        design["special"][words[1]] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def layer_index(layer):
    if layer not in LAYERS:
        raise Failure(f"unknown layer {layer}")
    return LAYERS.index(layer)


def box(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, level, stage, design, settings, sizes, blocks, block_chain=None):
        self.level = level
        self.stage = stage
        self.targets = TARGETS[level]
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.blocks = blocks
        self.block_chain = block_chain
        self.failures = []
        self.passes = []
        for name, component in design["components"].items():
            if component["master"] not in sizes:
                raise Failure(f"no LEF size for {component['master']} ({name})")
            if component["place"] is None:
                raise Failure(f"component {name} is not placed")

    def result(self, name, problems, detail):
        if problems:
            self.failures.append(name)
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        else:
            self.passes.append(name)
            print(f"pass {name}: {detail}")

    def macros(self, pattern=".*"):
        return sorted((name, component) for name, component in self.design["components"].items()
                      if component["master"] in self.blocks and re.match(pattern, component["master"]))

    def core(self):
        margin = float(self.settings["core_margin"])
        left, bottom, right, top = self.design["die"]
        return (left + margin, bottom + margin, right - margin, top - margin)

    # Utilization: standard cells with taps over the core less the macros,
    # with the fill and decap cells of a routed layout left out
    def utilization(self):
        left, bottom, right, top = self.core()
        macro_area = cell_area = 0.0
        for component in self.design["components"].values():
            width, height = self.sizes[component["master"]]
            if component["master"] in self.blocks:
                macro_area += width * height
            elif not component["master"].startswith(("FILLER", "DECAP")):
                cell_area += width * height
        free = (right - left) * (top - bottom) - macro_area
        share = cell_area / free
        band = self.targets["placed_utilization" if self.stage == "placed" else "utilization"]
        if band is None:
            limit = float(self.settings["place_density"])
            problems = [f"{share:.1%} is over the placement density {limit:.0%}"] if share > limit else []
            self.result("utilization", problems, f"{share:.1%} (cells {cell_area:.0f} um2, free {free:.0f} um2)")
        else:
            detail = (f"{share:.1%} (cells {cell_area:.0f} um2, free {free:.0f} um2), "
                      f"target {self.targets['utilization_target']:.0%}")
            problems = [] if band[0] <= share <= band[1] else \
                [f"{detail} is outside the {self.stage} band of {band[0]:.0%} to {band[1]:.0%}"]
            self.result("utilization", problems, detail)

    # Keep-outs: no standard cell within the halo of a macro, and no macro outside the core
    def keep_outs(self):
        halo = float(self.settings["macro_halo"])
        left, bottom, right, top = self.core()
        fences = []
        problems = []
        for name, component in self.macros():
            x1, y1, x2, y2 = box(component, self.sizes)
            if x1 < left - 1e-3 or y1 < bottom - 1e-3 or x2 > right + 1e-3 or y2 > top + 1e-3:
                problems.append(f"macro {name} leaves the core")
            fences.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        cells = 0
        for name, component in self.design["components"].items():
            if component["master"] in self.blocks:
                continue
            cells += 1
            cell = box(component, self.sizes)
            for macro, fence in fences:
                if overlaps(cell, fence):
                    problems.append(f"{name} lies within {halo} um of {macro}")
        self.result("keep_outs", problems, f"{cells} cells clear of {len(fences)} macros by {halo} um")

    # Pin sides and layers
    def pin_sides(self):
        left, bottom, right, top = self.design["die"]
        problems = []
        signal = {name: pin for name, pin in self.design["pins"].items() if pin["use"] == "SIGNAL"}
        if self.level == "txc_bank":
            rules = [(r".*", "east", {"M4", "M6"}, None)]
        else:
            low, high = self.channel_span()
            rules = [(r"(req|rsp)\d", "south", {"M5", "M7"}, None),
                     (r"l2_", "north", {"M5", "M7"}, None),
                     (r"(ctl_|scan_|clk$|rst_n$)", "west", {"M4", "M6"}, (low, high))]
        for name, pin in sorted(signal.items()):
            rule = next((rule for rule in rules if re.match(rule[0], name)), None)
            if rule is None:
                problems.append(f"pin {name} has no side")
                continue
            _, side, layers, span = rule
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                edge = {"east": abs(x2 - right), "west": abs(x1 - left),
                        "north": abs(y2 - top), "south": abs(y1 - bottom)}[side]
                if edge > 0.01:
                    problems.append(f"pin {name} is not on the {side} edge")
                if layer not in layers:
                    problems.append(f"pin {name} is on {layer}, not {sorted(layers)}")
                if span and not (span[0] <= (y1 + y2) / 2 <= span[1]):
                    problems.append(f"pin {name} is outside the channel between the west banks")
        if self.level == "txc_bank":
            problems += self.bank_pin_order(signal)
        self.result("pin_sides", problems, f"{len(signal)} signal pins on their edges and layers")

    def bank_pin_order(self, signal):
        groups = {"north": r"(fill_|miss_)", "middle": r"(clk|rst_n|inval_|busy|scan_)",
                  "south": r"(flush_|rsp_)"}
        spans = {}
        for group, pattern in groups.items():
            heights = [(shape[2] + shape[4]) / 2 for name, pin in signal.items()
                       if re.match(pattern, name) for shape in pin["shapes"]]
            if not heights:
                return [f"no pins of the {group} group"]
            spans[group] = (min(heights), max(heights))
        problems = []
        if not spans["south"][1] < spans["middle"][0]:
            problems.append("flush and response pins reach into the middle group")
        if not spans["middle"][1] < spans["north"][0]:
            problems.append("fill and miss pins reach into the middle group")
        return problems

    def channel_span(self):
        banks = {name: box(component, self.sizes) for name, component in self.macros("txc_bank$")}
        if "u_bank0" not in banks or "u_bank1" not in banks:
            raise Failure("u_bank0 and u_bank1 are not both in the layout")
        return banks["u_bank1"][3], banks["u_bank0"][1]

    # Macro orientation and arrangement
    def macro_orientation(self):
        problems = []
        macros = self.macros()
        for name, component in macros:
            if component["place"][2] in ROTATED:
                problems.append(f"{name} is turned ({component['place'][2]})")
            if component["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is not fixed")
        if self.level == "txc_bank":
            data = sorted(self.macros("fakeram_256x128$"), key=lambda item: item[1]["place"][0])
            wanted = ["FN", "N", "FN", "N"]
            if [component["place"][2] for _, component in data] != wanted:
                problems.append("the data SRAMs do not face each other in pairs (MY, R0, MY, R0 from the west)")
        else:
            wanted = {"u_bank0": ("N", "west", "north"), "u_bank1": ("N", "west", "south"),
                      "u_bank2": ("FN", "east", "north"), "u_bank3": ("FN", "east", "south")}
            banks = dict(self.macros("txc_bank$"))
            left, bottom, right, top = self.design["die"]
            for name, (orientation, side, half) in wanted.items():
                if name not in banks:
                    problems.append(f"no {name}")
                    continue
                x1, y1, x2, y2 = box(banks[name], self.sizes)
                if banks[name]["place"][2] != orientation:
                    problems.append(f"{name} is {banks[name]['place'][2]}, not {orientation}")
                if (side == "west") != ((x1 + x2) / 2 < (left + right) / 2):
                    problems.append(f"{name} is not on the {side} side")
                if (half == "north") != ((y1 + y2) / 2 > (bottom + top) / 2):
                    problems.append(f"{name} is not in the {half} half")
            columns = {round(box(component, self.sizes)[0], 3) for _, component in
                       self.macros("(fakeram_256x64|fakeregfile_128x64)$")}
            if len(columns) != 1:
                problems.append("the spine SRAMs do not stand in one column")
        self.result("macro_orientation", problems, f"{len(macros)} macros unturned and in their places")

    # Channels between the two banks of each side, from their boxes
    def bank_channels(self):
        banks = dict(self.macros("txc_bank$"))
        problems = []
        widths = []
        for north, south in (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")):
            if north not in banks or south not in banks:
                problems.append(f"{north} and {south} are not both in the layout")
                continue
            gap = box(banks[north], self.sizes)[1] - box(banks[south], self.sizes)[3]
            widths.append(f"{north}/{south} {gap:.2f} um")
            if gap > self.targets["bank_channel"] + 1e-3:
                problems.append(f"the channel between {north} and {south} is {gap:.2f} um, "
                                f"over {self.targets['bank_channel']} um")
            if gap < 0:
                problems.append(f"{north} and {south} overlap")
        self.result("bank_channels", problems, ", ".join(widths))

    # Routing layers
    def routing_layers(self):
        top_layer = self.targets["top_layer"]
        problems = []
        low, high = self.settings["signal_layers"].split("-")
        if layer_index(high) > layer_index(top_layer) or self.settings["top_layer"] != top_layer:
            problems.append(f"the flow routes signals up to {high}, above {top_layer}")
        for name, pin in self.design["pins"].items():
            for shape in pin["shapes"]:
                if pin["use"] == "SIGNAL" and layer_index(shape[0]) > layer_index(top_layer):
                    problems.append(f"pin {name} is on {shape[0]}")
                if pin["use"] in ("POWER", "GROUND") and shape[0] not in self.targets["supply_layers"]:
                    problems.append(f"supply pin {name} is on {shape[0]}")
        supplies = [name for name, pin in self.design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if sorted(supplies) != ["VDD", "VSS"]:
            problems.append(f"supply pins are {sorted(supplies)}, not VDD and VSS")
        for name, net in self.design["nets"].items():
            for layer in net["layers"]:
                if layer_index(layer) > layer_index(top_layer):
                    problems.append(f"net {name} is routed on {layer}")
        grid_top = "M9" if self.level == "txc_top" else top_layer
        for name, layers in self.design["special"].items():
            for layer in layers:
                if layer_index(layer) > layer_index(grid_top):
                    problems.append(f"supply net {name} has wires on {layer}")
        self.result("routing_layers", problems, f"signals up to {high}, supply pins on {sorted(self.targets['supply_layers'])}")

    # Scan chains
    def scan_chains(self, required):
        components = self.design["components"]
        flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
        if not flops:
            if required:
                self.result("scan_chains", ["no scan flops in the layout"], "")
            else:
                print("skip scan_chains: no scan flops yet")
            return
        loads = {}
        drivers = {}
        port_nets = {}
        for name, net in self.design["nets"].items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    port_nets[pin] = name
                loads.setdefault(name, []).append((instance, pin))
                if instance != "PIN" and pin in ("Y", "QN"):
                    drivers[(instance, pin)] = name
        pin_net = {(instance, pin): name for name, net in self.design["nets"].items()
                   for instance, pin in net["connections"]}

        def successors(net):
            found, queue, seen = [], [net], set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif instance in flops and pin == "SI":
                        found.append((instance, "SI"))
                    elif instance in components and components[instance]["master"] in self.blocks \
                            and pin.startswith("scan_in"):
                        found.append((instance, pin))
                    elif instance in components and BUFFER.match(components[instance]["master"]) and pin == "A":
                        if (instance, "Y") in drivers:
                            queue.append(drivers[(instance, "Y")])
            return found

        problems = []
        visited = set()
        lengths = []
        inputs = sorted((name for name in self.design["pins"] if name.startswith("scan_in")),
                        key=lambda name: int(re.search(r"\d+", name).group()))
        own = 0
        for port in inputs:
            net = port_nets.get(port)
            if net is None:
                problems.append(f"{port} has no net")
                continue
            following = successors(net)
            if len(following) != 1:
                problems.append(f"{port} leads to {len(following)} scan inputs")
                continue
            instance, pin = following[0]
            length = 0
            if instance != "PIN" and instance not in flops:
                # A partition's own chain, then this level's flops behind it up to the matching port
                back = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                following = successors(back) if back is not None else []
                if len(following) != 1:
                    problems.append(f"{port} runs through {instance} but does not come back out of it")
                    continue
                if self.block_chain is None:
                    problems.append(f"{port} runs through {instance}, whose chain length is not known")
                    continue
                length = self.block_chain
                instance, pin = following[0]
            else:
                own += 1
            while instance != "PIN":
                if instance in visited:
                    problems.append(f"{instance} is in two chains")
                    break
                visited.add(instance)
                length += 1
                following = successors(pin_net.get((instance, "QN")))
                if len(following) != 1:
                    problems.append(f"the chain from {port} forks or stops after {instance}")
                    break
                instance, pin = following[0]
            else:
                if pin != port.replace("scan_in", "scan_out"):
                    problems.append(f"the chain from {port} ends at {pin}")
            lengths.append(length)
            if length > self.targets["chain_limit"]:
                problems.append(f"the chain from {port} holds {length} flops, over {self.targets['chain_limit']}")
        if own != self.targets["chains"]:
            problems.append(f"{own} chains of this level's flops, not {self.targets['chains']}")
        missing = flops - visited
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        enable = port_nets.get("scan_en")
        reached, queue = set(), [enable]
        while queue:
            current = queue.pop()
            if current in reached or current is None:
                continue
            reached.add(current)
            for instance, pin in loads.get(current, []):
                if instance in components and BUFFER.match(components[instance]["master"]) and pin == "A":
                    queue.append(drivers.get((instance, "Y")))
        unreached = [flop for flop in flops if pin_net.get((flop, "SE")) not in reached]
        if unreached:
            problems.append(f"{len(unreached)} scan flops have SE off the scan_en tree, such as {sorted(unreached)[0]}")
        self.result("scan_chains", problems,
                    f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--stage", choices=["placed", "routed"], default="routed",
                        help="stage of the layout, which sets the utilization band (default %(default)s)")
    parser.add_argument("--settings", help="flow settings, by default flow/LEVEL/setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a partition's")
    parser.add_argument("--block-def", help="the partition's routed layout, for the length of its chains "
                        "(by default txc_bank/final.def beside the level's folder)")
    parser.add_argument("--before-scan", action="store_true", help="a floorplan, whose chains are not stitched yet")
    parser.add_argument("--checks", help=f"comma-separated checks to run (default all of {', '.join(CHECKS)})")
    args = parser.parse_args()
    chosen = args.checks.split(",") if args.checks else list(CHECKS)
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in
             ("fakeram7_64x28", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    lefs += [Path(path) for path in args.lef]
    if args.level == "txc_top" and not args.lef:
        lefs.append(Path(args.def_file).resolve().parent.parent / "txc_bank" / "txc_bank.lef")
    settings_file = Path(args.settings) if args.settings else ROOT / "flow" / args.level / "setup.tcl"

    try:
        for path in lefs + [settings_file, Path(args.def_file)]:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        settings = read_settings(settings_file)
        sizes, blocks = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        block_chain = None
        if args.level == "txc_top":
            block_def = Path(args.block_def) if args.block_def else \
                Path(args.def_file).resolve().parent.parent / "txc_bank" / "final.def"
            if not block_def.is_file():
                raise Failure(f"missing file {block_def}")
            block = read_def(str(block_def))
            block_flops = sum(1 for component in block["components"].values()
                              if SCAN_FLOP.match(component["master"]))
            block_chain = -(-block_flops // TARGETS["txc_bank"]["chains"])
        checker = Checker(args.level, args.stage, design, settings, sizes, blocks, block_chain)
        for name in chosen:
            if name == "bank_channels" and args.level != "txc_top":
                continue
            if name == "scan_chains":
                checker.scan_chains(required=not args.before_scan)
            else:
                getattr(checker, name)()
    except Failure as error:
        print(f"FAIL check_floorplan: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
