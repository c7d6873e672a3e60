#!/usr/bin/env python3
"""Flip-flop control sets of a synthesized ECP5 netlist and the logic tiles they need.

nextpnr-ecp5 requires the eight flip-flops of a logic tile to share clock,
LSR and their modes, and the two flip-flops of a slice to share the clock
enable and GSR mode, so a control set of one flip-flop still takes a tile.
"""

import argparse
import collections
import json
import re
import sys

TILES = 10455
SLICES_PER_TILE = 4
FF_PER_SLICE = 2


def flatten(modules, top):
    """Yield (path, cell) of every primitive cell with nets renamed to global ids."""
    stack = [(modules[top], "", None)]
    counter = [0]
    while stack:
        module, prefix, port_map = stack.pop()
        local = {}

        def net(bit, local=local, port_map=port_map):
            if isinstance(bit, str):
                return bit
            if port_map is not None and bit in port_map:
                return port_map[bit]
            if bit not in local:
                counter[0] += 1
                local[bit] = "%s#%d" % (prefix, bit)
            return local[bit]

        for name, cell in module["cells"].items():
            path = prefix + name
            if cell["type"] in modules and modules[cell["type"]].get("cells") and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
                child = modules[cell["type"]]
                child_map = {}
                for port, info in child["ports"].items():
                    bits = cell["connections"].get(port, [])
                    for child_bit, parent_bit in zip(info["bits"], bits):
                        child_map[child_bit] = net(parent_bit)
                stack.append((child, path + ".", child_map))
                continue
            connections = {port: [net(bit) for bit in bits] for port, bits in cell["connections"].items()}
            yield path, cell["type"], cell.get("parameters", {}), connections


def one(connections, port):
    bits = connections.get(port)
    if not bits:
        return None
    bit = bits[0]
    if bit in ("0", "x", "z"):
        return None
    return bit


def analyse(netlist):
    modules = netlist["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit("no single top module in the netlist")
    flip_flops = []
    lut_rams = 0
    for path, kind, params, connections in flatten(modules, tops[0]):
        if kind == "TRELLIS_DPR16X4":
            lut_rams += 1
        if kind != "TRELLIS_FF":
            continue
        cemux = params.get("CEMUX", "CE").strip()
        clkmux = params.get("CLKMUX", "CLK").strip()
        lsrmux = params.get("LSRMUX", "LSR").strip()
        lsr = one(connections, "LSR")
        ce = one(connections, "CE") if cemux in ("CE", "INV") else None
        tile_key = (
            one(connections, "CLK"),
            lsr,
            clkmux == "INV",
            lsrmux == "INV" and lsr is not None,
            params.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC" and lsr is not None,
        )
        slice_key = (ce, cemux in ("1", "0") or ce is None, cemux == "INV", params.get("GSR", "ENABLED").strip() == "ENABLED")
        flip_flops.append((path, tile_key, slice_key))
    return flip_flops, lut_rams


def unit_of(path, depth):
    parts = re.split(r"\.", path)
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in the unit table")
    parser.add_argument("--limit", type=float, default=None, help="fail above this share of the tiles")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    flip_flops, lut_rams = analyse(netlist)
    if not flip_flops:
        raise SystemExit("no TRELLIS_FF cells found")

    groups = collections.defaultdict(lambda: collections.Counter())
    members = collections.defaultdict(list)
    for path, tile_key, slice_key in flip_flops:
        groups[tile_key][slice_key] += 1
        members[tile_key].append(path)

    tiles = {}
    for tile_key, slices in groups.items():
        slice_count = sum(-(-count // FF_PER_SLICE) for count in slices.values())
        tiles[tile_key] = -(-slice_count // SLICES_PER_TILE)
    total_tiles = sum(tiles.values())
    ideal = -(-len(flip_flops) // (FF_PER_SLICE * SLICES_PER_TILE))
    small = [key for key in groups if sum(groups[key].values()) < 8]

    print("flip-flops                  %7d" % len(flip_flops))
    print("clock/LSR sets              %7d" % len(groups))
    print("clock/LSR sets under 8 FFs  %7d (%d flip-flops)" % (len(small), sum(sum(groups[k].values()) for k in small)))
    print("slice sets (clock enable)   %7d" % sum(len(s) for s in groups.values()))
    print("tiles at full packing       %7d" % ideal)
    print("tiles with the control sets %7d of %d (%.1f%%)" % (total_tiles, TILES, 100.0 * total_tiles / TILES))
    print("LUT RAM tiles (one each)    %7d" % lut_rams)

    waste = collections.Counter()
    ff_count = collections.Counter()
    for tile_key, paths in members.items():
        units = collections.Counter(unit_of(path, args.depth) for path in paths)
        share = tiles[tile_key] * 8 - len(paths)
        for unit, count in units.items():
            waste[unit] += share * count / len(paths)
            ff_count[unit] += count
    print()
    print("%-60s %7s %7s" % ("unit", "FF", "unused"))
    for unit, lost in waste.most_common(args.top):
        print("%-60s %7d %7.0f" % (unit, ff_count[unit], lost))

    if args.limit is not None and total_tiles > args.limit * TILES:
        print("control sets need %d tiles, above %.0f%% of the device" % (total_tiles, 100 * args.limit))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
