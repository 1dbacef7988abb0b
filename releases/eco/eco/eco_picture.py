#!/usr/bin/env python3
"""Picture of the cells that the ECO added to the routed top, from the start's and the final DEF."""

import argparse
import re
import struct
import zlib

import numpy as np

SIZES = {}
COLOURS = {
    "start": (150, 150, 150),
    "macro": (40, 40, 60),
    "new": (255, 210, 0),
    "spare": (0, 200, 230),
    "repair": (255, 90, 60),
}


def lef_sizes(paths):
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                SIZES[macro] = (float(words[1]), float(words[3]))


def components(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \)", text, re.M):
        cells[name] = (master, int(x) / 1000, int(y) / 1000)
    return cells, int(die.group(3)) / 1000, int(die.group(4)) / 1000


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()
    lef_sizes(args.lef)
    start, _, _ = components(args.start)
    final, width, height = components(args.final)
    image = np.zeros((int(height * args.scale) + 1, int(width * args.scale) + 1, 3), dtype=np.uint8)

    def draw(x, y, size, colour):
        x0, y0 = int(x * args.scale), int(y * args.scale)
        x1, y1 = max(x0 + 1, int((x + size[0]) * args.scale)), max(y0 + 1, int((y + size[1]) * args.scale))
        image[image.shape[0] - y1:image.shape[0] - y0, x0:x1] = colour

    layers = {"start": [], "macro": [], "new": [], "spare": [], "repair": []}
    for name, (master, x, y) in final.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        size = SIZES.get(master, (0.2, 0.27))
        if name in start:
            layers["macro" if size[1] > 1.0 else "start"].append((x, y, size))
        elif name.startswith("spare_"):
            layers["spare"].append((x, y, size))
        elif re.match(r"^(eco_|u_ctl\.|u_bin\.)", name):
            layers["new"].append((x, y, size))
        else:
            layers["repair"].append((x, y, size))
    for layer in ("macro", "start", "new", "repair", "spare"):
        for x, y, size in layers[layer]:
            draw(x, y, size, COLOURS[layer])
    write_png(args.png, image)
    print(", ".join(f"{layer} {len(items)}" for layer, items in layers.items()))


if __name__ == "__main__":
    main()
