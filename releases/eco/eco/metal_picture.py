#!/usr/bin/env python3
"""Picture of the metal-only patch: the spares it took and the wires it drew, near the patch."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "txc_top"))
from splice_routes import net_entries  # noqa: E402

CELL = (120, 120, 120)
SPARE = (0, 190, 220)
TAKEN = (255, 210, 0)
LAYERS = {"M1": (90, 90, 255), "M2": (60, 200, 60), "M3": (230, 60, 60), "M4": (230, 140, 0)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final")
    parser.add_argument("nets", help="the nets that the patch routed")
    parser.add_argument("spares", help="the patch's edits, which name the spares taken")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, default=[124.0, 106.0, 162.0, 128.0])
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    lines = open(args.final).read().splitlines(keepends=True)
    taken = set(re.findall(r"set patch_spares \{([^}]*)\}", open(args.spares).read())[0].split())
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    image = np.full((height, width, 3), 255, np.uint8)

    def box(left, bottom, right, top, colour, fill=True):
        a = int((left - x0) * args.scale)
        b = int((right - x0) * args.scale)
        c = height - int((top - y0) * args.scale)
        d = height - int((bottom - y0) * args.scale)
        a, b = max(a, 0), min(b, width)
        c, d = max(c, 0), min(d, height)
        if a >= b or c >= d:
            return
        if fill:
            image[c:d, a:b] = colour
        else:
            image[c:d, a] = colour
            image[c:d, b - 1] = colour
            image[c, a:b] = colour
            image[d - 1, a:b] = colour

    # Cells
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if not match or match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            name = match.group(1).replace("\\", "")
            cell_width, cell_height = sizes.get(match.group(2), (0.0, 0.0))
            left, bottom = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            colour = TAKEN if name in taken else SPARE if name.startswith("spare_") else CELL
            box(left + 0.02, bottom + 0.02, left + cell_width - 0.02, bottom + cell_height - 0.02, colour,
                fill=colour != CELL)

    # Wires of the patch's nets
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    half = 0.03
    for start, end, name in net_entries(lines):
        if name.replace("\\", "") not in wanted:
            continue
        text = "".join(lines[start:end])
        for layer, xa, ya, xb, yb in re.findall(
                r"(M[1-4]) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = (int(value) / 1000 for value in (xa, ya, xb, yb))
            box(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, LAYERS[layer])
    write_png(args.png, image)


if __name__ == "__main__":
    main()
