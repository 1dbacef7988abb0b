#!/usr/bin/env python3
"""Take the wires to the pins that a net has lost off its routes, up to M4.

A net of the start that only loses pins keeps its routes, so that the
layers above the patch stay as they are. From each lost pin the wires are
followed back to the first branch point, kept pin or wire above M4, and
what lies on that way is taken off. A wire above M4 that then ends in
nothing is left as it is, joined to the net at its other end.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice_routes import net_entries  # noqa: E402

TOP_TRIMMED = 4
ORIENTATIONS = {"N", "S", "FN", "FS"}


def read_pins(lef_files):
    """M1 rectangles and size of each pin of each macro, in microns."""
    macros = {}
    for path in lef_files:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and layer == "M1":
                macros[macro]["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def read_components(lines):
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return components


def pin_boxes(components, macros, instance, pin, dbu):
    master, x, y, orient = components[instance]
    if orient not in ORIENTATIONS:
        sys.exit(f"trim: orientation {orient} of {instance} is not handled")
    width, height = macros[master]["size"]
    boxes = []
    for x0, y0, x1, y1 in macros[master]["pins"][pin]:
        if orient in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orient in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        boxes.append((x + round(x0 * dbu), y + round(y0 * dbu), x + round(x1 * dbu), y + round(y1 * dbu)))
    return boxes


def parse_routes(text):
    """Elements of a net's routes: (kind, layer or via, points, text)."""
    body = text.split("+ ROUTED", 1)
    if len(body) == 1:
        return []
    items = re.split(r"\bNEW\b", body[1].rstrip().rstrip(";"))
    elements = []
    for item in items:
        item = item.strip()
        match = re.fullmatch(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", item)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            elements.append(["wire", layer, [(int(x0), int(y0)), (int(x1), int(y1))], item])
            continue
        match = re.fullmatch(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA(\d)(\d))", item)
        if match:
            elements.append(["via", match.group(4), [(int(match.group(2)), int(match.group(3)))], item])
            continue
        match = re.fullmatch(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(.*\)", item)
        if match:
            elements.append(["patch", match.group(1), [(int(match.group(2)), int(match.group(3)))], item])
            continue
        sys.exit(f"trim: route element not handled: {item}")
    return elements


def layers_of(element):
    if element[0] == "via":
        return [f"M{element[1][3]}", f"M{element[1][4]}"]
    return [element[1]]


def trim(text, lost_boxes, kept_boxes):
    elements = parse_routes(text)

    # split wires where another element meets them
    points = defaultdict(set)
    for element in elements:
        for layer in layers_of(element):
            for point in element[2]:
                points[layer].add(point)
    split = []
    for element in elements:
        if element[0] != "wire":
            split.append(element)
            continue
        (x0, y0), (x1, y1) = element[2]
        inner = sorted(p for p in points[element[1]] if p not in element[2]
                       and min(x0, x1) <= p[0] <= max(x0, x1) and min(y0, y1) <= p[1] <= max(y0, y1)
                       and (x0 == x1 == p[0] or y0 == y1 == p[1]))
        if not inner:
            split.append(element)
            continue
        chain = sorted([element[2][0], *inner, element[2][1]])
        for start, end in zip(chain, chain[1:]):
            split.append(["wire", element[1], [start, end],
                          f"{element[1]} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"])
    elements = split

    nodes = defaultdict(list)
    for index, element in enumerate(elements):
        if element[0] == "patch":
            continue
        for layer in layers_of(element):
            for point in element[2]:
                nodes[(layer, point)].append(index)

    def inside(node, boxes):
        layer, (x, y) = node
        return layer == "M1" and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

    removed = set()
    starts = [node for node in nodes if inside(node, lost_boxes)]
    if not starts:
        return None, 0
    for start in starts:
        node = start
        while True:
            left = [index for index in nodes[node] if index not in removed]
            if node != start and (len(left) != 1 or inside(node, kept_boxes)):
                break
            if not left:
                break
            index = left[0]
            element = elements[index]
            if any(int(layer[1:]) > TOP_TRIMMED for layer in layers_of(element)):
                break
            # a wire that meets one above the trimmed layers stays, so that
            # the via there keeps the metal that the minimum area asks for
            ends = [(layer, point) for layer in layers_of(element) for point in element[2]]
            if any(int(layer[1:]) > TOP_TRIMMED for end in ends if end != node
                   for other in nodes[end] if other != index for layer in layers_of(elements[other])):
                break
            removed.add(index)
            ends = [(layer, point) for layer in layers_of(element) for point in element[2]]
            following = [end for end in ends if end != node]
            if not following:
                break
            node = following[0]

    # patches on points that no wire reaches any more
    for index, element in enumerate(elements):
        if element[0] == "patch":
            node = (element[1], element[2][0])
            if all(other in removed for other in nodes.get(node, [])):
                removed.add(index)
    kept = [element[3] for index, element in enumerate(elements) if index not in removed]
    head = text.split("+ ROUTED", 1)[0]
    routes = "\n      NEW ".join(kept)
    return f"{head}+ ROUTED {routes} ;\n", len(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("trims", help="lines of NET INSTANCE PIN for each pin taken off a net")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    lines = open(args.patched).read().splitlines(keepends=True)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100])).group(1))
    macros = read_pins(args.lef)
    components = read_components(lines)
    lost = defaultdict(list)
    for line in open(args.trims):
        if line.strip():
            net, instance, pin = line.split()
            lost[net].append((instance, pin))

    output = []
    last = 0
    done = set()
    for start, end, name in net_entries(lines):
        plain = name.replace("\\", "")
        if plain not in lost:
            continue
        text = "".join(lines[start:end])
        lost_boxes = [box for instance, pin in lost[plain]
                      for box in pin_boxes(components, macros, instance.replace("\\", ""), pin, dbu)]
        kept = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        kept_boxes = [box for instance, pin in kept if instance != "PIN"
                      for box in pin_boxes(components, macros, instance.replace("\\", ""), pin, dbu)]
        trimmed, count = trim(text, lost_boxes, kept_boxes)
        if trimmed is None:
            sys.exit(f"trim: no wire of {plain} reaches its lost pins")
        print(f"trim: {plain}: {count} route elements taken off for {len(lost[plain])} pins")
        output.extend(lines[last:start])
        output.append(trimmed)
        last = end
        done.add(plain)
    output.extend(lines[last:])
    missing = set(lost) - done
    if missing:
        sys.exit("trim: nets not found: " + " ".join(sorted(missing)))
    open(args.output, "w").write("".join(output))


if __name__ == "__main__":
    main()
