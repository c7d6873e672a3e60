#!/usr/bin/env python3
"""LUT levels between registers in a flat Yosys JSON netlist of the ECP5 flow."""
import argparse
import json
import re
import sys
from collections import defaultdict

COPY = re.compile(r"(^|\.)copy[012]\.")
FLOP = "TRELLIS_FF"
FLOP_ENDS = ("DI", "CE", "LSR")
CARRY_DATA = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")


class NetlistError(Exception):
    pass


def load(path, top):
    try:
        with open(path) as f:
            modules = json.load(f)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if top not in modules:
        raise NetlistError(f"top module {top} not in {path}")
    module = modules[top]
    for name, cell in module["cells"].items():
        definition = modules.get(cell["type"])
        if definition is not None and not str(definition.get("attributes", {}).get("blackbox", "0")).strip("0"):
            raise NetlistError(f"{name} is an instance of {cell['type']}, flatten the netlist first")
    return module


def protected(name):
    return bool(COPY.search(name))


def levels(module):
    """Per endpoint: (levels, start) of its deepest path, the start a flop, an input or a constant.

    A LUT4 and the read port of a distributed RAM count one level each. A carry cell counts one
    level from its data inputs and none along the chain, because the ripple is fast beside a LUT
    and a route.
    """
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("input", name)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)

    memo = {}
    chosen = {}
    active = set()
    cells = module["cells"]

    def depth(bit):
        # a constant or an undriven net starts a path with no levels
        if isinstance(bit, str) or bit not in drivers:
            return 0, "constant"
        if bit in memo:
            return memo[bit]
        source, port = drivers[bit]
        if source == "input":
            result = (0, f"input {port}")
        else:
            cell = cells[source]
            kind = cell["type"]
            connections = cell["connections"]
            if kind == FLOP:
                result = (0, source)
            elif kind == "LUT4":
                result = step(source, [b for p in ("A", "B", "C", "D") for b in connections[p]], 1)
            elif kind == "CCU2C":
                data = step(source, [b for p in CARRY_DATA for b in connections[p]], 1)
                chain = step(source, connections["CIN"], 0)
                result = max(data, chain, key=lambda r: r[0])
            elif kind == "TRELLIS_DPR16X4":
                # the stored word starts a path, the read address adds a level
                result = max((0, source), step(source, connections["RAD"], 1), key=lambda r: r[0])
            elif kind.startswith("$scopeinfo"):
                result = (0, "constant")
            else:
                raise NetlistError(f"no timing rule for {kind} ({source})")
        memo[bit] = result
        chosen[bit] = (source, last_pick.get(source))
        return result

    last_pick = {}

    def step(cell_name, bits, cost):
        if cell_name in active:
            raise NetlistError(f"combinational loop through {cell_name}")
        active.add(cell_name)
        best = (0, "constant")
        pick = None
        for bit in bits:
            found = depth(bit)
            if found[0] > best[0] or best[1] == "constant":
                best = found
                pick = bit
        active.discard(cell_name)
        if cost or pick is not None and cell_name not in last_pick:
            last_pick[cell_name] = pick
        return best[0] + cost, best[1]

    sys.setrecursionlimit(100000)
    ends = {}
    for name, cell in cells.items():
        if cell["type"] == FLOP:
            for port in FLOP_ENDS:
                for bit in cell["connections"].get(port, []):
                    found = depth(bit)
                    if (name, port) not in ends or found[0] > ends[(name, port)][0]:
                        ends[(name, port)] = found
        elif cell["type"] == "TRELLIS_DPR16X4":
            for port in ("DI", "WAD", "WRE"):
                for bit in cell["connections"][port]:
                    found = depth(bit)
                    if (name, port) not in ends or found[0] > ends[(name, port)][0]:
                        ends[(name, port)] = found
    levels.chosen = chosen
    levels.inputs = {}
    for name, cell in cells.items():
        if cell["type"] == FLOP:
            levels.inputs[name] = cell["connections"]
    return ends


def trace(ends, endpoint):
    """Cells along the deepest path into one flop's data input, from the start."""
    connections = levels.inputs.get(endpoint)
    if connections is None:
        return [f"no flop {endpoint}"]
    bit = connections["DI"][0]
    path = [endpoint]
    while bit in levels.chosen:
        cell, bit = levels.chosen[bit]
        path.append(cell)
        if bit is None:
            break
    return list(reversed(path))


def paths_over(ends, protected_limit, plain_limit, include):
    """Endpoints deeper than their limit, the protected limit where either end is a protected copy."""
    over = []
    for (name, port), (count, start) in ends.items():
        if not include.search(name):
            continue
        limit = protected_limit if protected(name) or protected(start) else plain_limit
        if count > limit:
            over.append((count, limit, start, name, port))
    return sorted(over, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--protected-limit", type=int, default=4)
    parser.add_argument("--plain-limit", type=int, default=6)
    parser.add_argument("--include", default="", help="regular expression on the endpoint's name")
    parser.add_argument("--histogram", action="store_true")
    parser.add_argument("--trace", action="append", default=[], help="flop whose deepest input path is printed")
    args = parser.parse_args()

    try:
        ends = levels(load(args.netlist, args.top))
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if not ends:
        print("error: no register endpoints found", file=sys.stderr)
        return 2

    include = re.compile(args.include)
    chosen = {key: value for key, value in ends.items() if include.search(key[0])}
    if args.histogram:
        counts = defaultdict(int)
        for count, _ in chosen.values():
            counts[count] += 1
        for count in sorted(counts):
            print(f"levels {count}: {counts[count]} endpoints")
    deepest = max(chosen.values(), key=lambda r: r[0]) if chosen else (0, "none")
    print(f"endpoints {len(chosen)}, deepest {deepest[0]} levels")
    over = paths_over(ends, args.protected_limit, args.plain_limit, include)
    for count, limit, start, name, port in over:
        print(f"over {count} > {limit}: {start} -> {name} {port}")
    print(f"{len(over)} endpoints over the limits")
    for endpoint in args.trace:
        print("path " + " -> ".join(trace(ends, endpoint)))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
