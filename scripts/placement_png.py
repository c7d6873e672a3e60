#!/usr/bin/env python3
"""Draw a placed nextpnr-ecp5 design as a small PNG, one colour per unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# unit prefixes and colours, first match wins
UNITS = [
    ("protected copy", re.compile(r"(?:^|\.)(?:copy|chain)[012]\."), (255, 40, 40)),
    ("ADC capture", re.compile(r"^capture\["), (255, 160, 0)),
    ("DDC", re.compile(r"^chain\.channel\["), (0, 140, 255)),
    ("CORDIC", re.compile(r"^chain\.vector\."), (0, 200, 200)),
    ("alignment", re.compile(r"^chain\.aligner\["), (140, 80, 255)),
    ("band decimation", re.compile(r"^chain\.(?:decimator\[|scheduler\.)"), (0, 190, 60)),
    ("FFT", re.compile(r"^chain\.transform"), (230, 200, 0)),
    ("accumulators", re.compile(r"^chain\.accumulator\."), (255, 90, 200)),
    ("control", re.compile(r"^(?:control|supervisor|sequencer)\."), (120, 120, 120)),
    ("Ethernet", re.compile(r"^ethernet\."), (150, 90, 40)),
    ("SDRAM capture", re.compile(r"^store\."), (90, 160, 120)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def unit_of(name):
    name = name.lstrip("\\")
    for label, pattern, colour in UNITS:
        if pattern.search(name):
            return label, colour
    return "other", OTHER


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"expected one top module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    tiles = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"cannot read the location of {name}: {bel}")
        label, colour = unit_of(name)
        tiles[(int(match.group(1)), int(match.group(2)))][(label, colour)] += 1
        counts[label] += 1
    if not tiles:
        sys.exit("no placed cell found")
    if unplaced:
        sys.exit(f"{unplaced} cells have no location")

    width = (max(x for x, _ in tiles) + 1) * args.scale
    height = (max(y for _, y in tiles) + 1) * args.scale
    pixels = bytearray(EMPTY * (width * height))
    for (x, y), found in tiles.items():
        (_, colour), number = found.most_common(1)[0]
        # a tile holds 8 logic cells and 8 flip-flops; fainter means emptier
        weight = min(1.0, 0.35 + sum(found.values()) / 16.0)
        shade = bytes(int(255 - (255 - c) * weight) for c in colour)
        for dy in range(args.scale - 1):
            row = (y * args.scale + dy) * width
            for dx in range(args.scale - 1):
                offset = (row + x * args.scale + dx) * 3
                pixels[offset:offset + 3] = shade
    write_png(args.png, pixels, width, height)

    for label, _, colour in UNITS + [("other", None, OTHER)]:
        colour = colour or OTHER
        print(f"{label:16s} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} {counts[label]:7d} cells")


if __name__ == "__main__":
    main()
