"""Picture of the global route's congestion from the gcell tables of the router.

Each gcell takes the colour of its fullest routing layer: blue when empty,
through green and yellow to red at capacity, and white where it overflows.
Tracks that a route of no nets already finds taken (macros, banks, supply
straps) are left out of both usage and capacity. Gcells where M2 has no free
track (macros and banks) are drawn at half brightness.
"""

import csv
import struct
import sys
import zlib

import numpy as np


def read_usage(path):
    usage = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (int(row["x0"]), int(row["y0"]), row["layer"])
            usage[key] = float(row["usage"])
    return usage


def read_table(path, blocked):
    cells = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]))
            taken = blocked.get((key[0], key[1], row["layer"]), 0.0)
            capacity = float(row["capacity"]) - taken
            usage = float(row["usage"]) - taken
            entry = cells.setdefault(key, {"ratio": 0.0, "low_blocked": False})
            if capacity > 0:
                entry["ratio"] = max(entry["ratio"], usage / capacity)
            elif usage > 0:
                entry["ratio"] = max(entry["ratio"], 2.0)
            if row["layer"] == "M2" and capacity == 0:
                entry["low_blocked"] = True
    return cells


def colour(ratio, blocked):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            mixed = [int(a + share * (b - a)) for a, b in zip(low_colour, high_colour)]
            if blocked:
                mixed = [value // 2 for value in mixed]
            return tuple(mixed)
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, blocked_table, picture = sys.argv[1:4]
    scale = int(sys.argv[4]) if len(sys.argv) > 4 else 2
    cells = read_table(table, read_usage(blocked_table))
    xs = sorted({key[0] for key in cells})
    ys = sorted({key[1] for key in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    image = np.zeros((len(ys), len(xs), 3), dtype=np.uint8)
    for key, entry in cells.items():
        image[len(ys) - 1 - row[key[1]], column[key[0]]] = colour(entry["ratio"], entry["low_blocked"])
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    write_png(picture, image)
    full = sum(1 for entry in cells.values() if entry["ratio"] >= 1.0)
    over = sum(1 for entry in cells.values() if entry["ratio"] > 1.0)
    print(f"congestion_map: {len(xs)} x {len(ys)} gcells, {full} full, {over} over capacity, wrote {picture}")


if __name__ == "__main__":
    main()
