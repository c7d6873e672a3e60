#!/usr/bin/env python3
"""Placement-based path estimate of a placed nextpnr-ecp5 netlist.

nextpnr reports critical paths only after routing. This script reads the netlist that
nextpnr writes with --write after placement (every cell carries NEXTPNR_BEL) and finds the
longest register-to-register paths of each clock, with the wire delay predicted from the
distance between cells and rough speed-8 cell delays. Its figures are an estimate for
finding the limiting paths, not a timing sign-off.
"""
import argparse
import collections
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")

# delays in ns: the wire follows nextpnr-ecp5's own placement-time prediction, the cells
# are rough speed-8 values
WIRE_BASE = 0.25
WIRE_PER_TILE = 0.10
LUT = 0.30
CARRY = 0.05
CARRY_SUM = 0.20
CLOCK_TO_Q = 0.45
SETUP = {"DI": 0.10, "CE": 0.20, "LSR": 0.30}
RAM_READ = 2.90
RAM_READ_REGISTERED = 0.90
LUTRAM_READ = 1.20
MULT = 3.50


def wire_delay(source, sink):
    if source is None or sink is None:
        return 0.5
    dx = abs(source[0] - sink[0])
    dy = abs(source[1] - sink[1])
    return WIRE_BASE + WIRE_PER_TILE * (dx + dy)


class Netlist:
    def __init__(self, design):
        top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        module = top[0] if top else next(iter(design["modules"].values()))
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name
        self.location = {}
        unplaced = 0
        for name, cell in self.cells.items():
            match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            self.location[name] = (int(match.group(1)), int(match.group(2))) if match else None
            if match is None and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
                unplaced += 1
        if unplaced:
            raise SystemExit(f"{unplaced} logic cells carry no NEXTPNR_BEL: not a placed netlist")
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                output = cell["port_directions"].get(port) == "output"
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if output:
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


def timing_graph(netlist):
    """start points, end points and combinational arcs; a clock is (net, inverted)"""
    starts, ends = {}, {}
    arcs = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        params = cell.get("parameters", {})
        ports = cell["connections"]
        directions = cell["port_directions"]
        if kind == "TRELLIS_FF":
            clock = (netlist.net(name, "CLK"), params.get("CLKMUX", "CLK") == "INV")
            starts[(name, "Q")] = (clock, CLOCK_TO_Q)
            for port, setup in SETUP.items():
                if port in ports:
                    ends[(name, port)] = (clock, setup)
        elif kind == "TRELLIS_COMB":
            lutram = params.get("MODE", "LOGIC") == "DPRAM"
            outputs = [port for port in ("F", "FCO", "OFX") if ports.get(port)]
            clock = (netlist.net(name, "WCK"), False)
            for port in ports:
                if directions.get(port) != "input" or port == "WCK":
                    continue
                if lutram and port in ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE", "DI0", "DI1"):
                    ends[(name, port)] = (clock, 0.2)
                    continue
                for output in outputs:
                    if port == "FCI":
                        delay = CARRY if output == "FCO" else CARRY_SUM
                    else:
                        delay = LUT
                    arcs[name].append((port, output, delay))
            if lutram:
                for output in outputs:
                    starts[(name, output)] = (clock, LUTRAM_READ)
        elif kind == "DP16KD":
            for side in "AB":
                clock = (netlist.net(name, "CLK" + side), False)
                registered = params.get("REGMODE_" + side, "NOREG") == "OUTREG"
                for port in ports:
                    if port.startswith("DO" + side):
                        starts[(name, port)] = (clock, RAM_READ_REGISTERED if registered else RAM_READ)
                    elif port[:3] in ("AD" + side, "DI" + side, "CE" + side, "WE" + side, "CS" + side) \
                            or port in ("OCE" + side, "RST" + side):
                        ends[(name, port)] = (clock, 0.2)
        elif kind in ("MULT18X18D", "ALU54B"):
            clocks = {f"CLK{i}": netlist.net(name, f"CLK{i}") for i in range(4)}

            def register_clock(param):
                return clocks.get(str(params.get(param, "NONE")).strip())

            input_a = register_clock("REG_INPUTA_CLK")
            input_b = register_clock("REG_INPUTB_CLK")
            pipeline = register_clock("REG_PIPELINE_CLK")
            output_clock = register_clock("REG_OUTPUT_CLK")
            any_clock = output_clock or pipeline or input_a or input_b
            outputs = [port for port in ports if directions.get(port) == "output"]
            for port in ports:
                if directions.get(port) != "input" or port.startswith("CLK"):
                    continue
                held = input_a if port.startswith("A") else input_b if port.startswith("B") else None
                if held is not None:
                    ends[(name, port)] = ((held, False), 0.2)
                elif any_clock is not None and port.startswith(("CE", "RST")):
                    ends[(name, port)] = ((any_clock, False), 0.2)
                elif output_clock is None:
                    for output in outputs:
                        arcs[name].append((port, output, MULT))
            for output in outputs:
                if output_clock is not None:
                    starts[(name, output)] = ((output_clock, False), 0.6)
                elif pipeline is not None:
                    starts[(name, output)] = ((pipeline, False), 2.0)
                elif input_a is not None or input_b is not None:
                    starts[(name, output)] = (((input_a or input_b), False), 3.2)
        elif kind == "IDDRX1F":
            clock = (netlist.net(name, "SCLK"), False)
            for port in ("Q0", "Q1"):
                if port in ports:
                    starts[(name, port)] = (clock, 0.4)
        elif kind == "ODDRX1F":
            clock = (netlist.net(name, "SCLK"), False)
            for port in ("D0", "D1"):
                if port in ports:
                    ends[(name, port)] = (clock, 0.2)
    return starts, ends, arcs


def topological_order(netlist, starts, arcs):
    inputs = {name: {arc[0] for arc in cell_arcs} for name, cell_arcs in arcs.items()}
    waiting = {}
    for name, ports in inputs.items():
        count = 0
        for port in ports:
            net = netlist.net(name, port)
            source = netlist.driver.get(net) if net is not None else None
            if source and source[0] in arcs and source not in starts:
                count += 1
        waiting[name] = count
    order = []
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for output in {arc[1] for arc in arcs[name]}:
            net = netlist.net(name, output)
            if net is None or (name, output) in starts:
                continue
            for sink, port in netlist.sinks.get(net, []):
                if sink in inputs and port in inputs[sink]:
                    waiting[sink] -= 1
                    if waiting[sink] == 0:
                        ready.append(sink)
    if len(order) != len(arcs):
        raise SystemExit(f"{len(arcs) - len(order)} combinational cells lie on loops")
    return order


def arc_wire(netlist, source, sink, port):
    if source is None:
        return 0.0
    if source[1] == "FCO" and port == "FCI":
        return 0.0
    if source[1] == "F" and port in ("FXA", "FXB"):
        return 0.0
    if source[1] == "F" and port == "DI" and netlist.location.get(source[0]) == netlist.location.get(sink):
        return 0.0
    return wire_delay(netlist.location.get(source[0]), netlist.location.get(sink))


def analyse(netlist, starts, ends, arcs, order, clock):
    arrival, previous = {}, {}
    for (cell, port), (start_clock, delay) in starts.items():
        if start_clock == clock:
            net = netlist.net(cell, port)
            if net is not None:
                arrival[net] = delay
                previous[net] = None
    for name in order:
        best = {}
        for port, output, delay in arcs[name]:
            net = netlist.net(name, port)
            if net is None or net not in arrival:
                continue
            wire = arc_wire(netlist, netlist.driver.get(net), name, port)
            time = arrival[net] + wire + delay
            if output not in best or time > best[output][0]:
                best[output] = (time, net, port, wire)
        for output, (time, net, port, wire) in best.items():
            out_net = netlist.net(name, output)
            if out_net is not None and (name, output) not in starts:
                arrival[out_net] = time
                previous[out_net] = (name, port, net, wire)
    results = []
    for (cell, port), (end_clock, setup) in ends.items():
        if end_clock != clock:
            continue
        net = netlist.net(cell, port)
        if net is None or net not in arrival:
            continue
        wire = arc_wire(netlist, netlist.driver.get(net), cell, port)
        results.append((arrival[net] + wire + setup, cell, port, net, wire))
    results.sort(reverse=True)
    return results, arrival, previous


def print_path(netlist, arrival, previous, net, out):
    hops = []
    while net is not None and previous.get(net) is not None:
        cell, port, in_net, wire = previous[net]
        hops.append((cell, port, wire, arrival[net]))
        net = in_net
    source = netlist.driver.get(net)
    where = netlist.location.get(source[0]) if source else None
    print(f"      {arrival.get(net, 0):6.2f}  {source[0] if source else '?'} {where}", file=out)
    for cell, port, wire, time in reversed(hops):
        print(f"      {time:6.2f}  {cell}.{port} {netlist.location.get(cell)} wire {wire:.2f}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="placed netlist written by nextpnr --write")
    parser.add_argument("--clock", default="", help="only clocks whose net name contains this")
    parser.add_argument("--paths", type=int, default=3, help="paths printed per clock")
    parser.add_argument("--over", type=float, default=0.0,
                        help="also count endpoints over this many ns by unit")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--lpf", help="count endpoints over each clock's period from its FREQUENCY")
    args = parser.parse_args()

    periods = {}
    if args.lpf:
        with open(args.lpf) as handle:
            for net, mhz in re.findall(r'FREQUENCY (?:NET|PORT) "(\w+)" ([\d.]+) MHZ;', handle.read()):
                periods[net] = 1000.0 / float(mhz)
        if not periods:
            raise SystemExit(f"no FREQUENCY constraint in {args.lpf}")

    with open(args.netlist) as handle:
        netlist = Netlist(json.load(handle))
    starts, ends, arcs = timing_graph(netlist)
    order = topological_order(netlist, starts, arcs)
    clocks = sorted({clock for clock, _ in starts.values() if clock[0] is not None},
                    key=lambda clock: netlist.names.get(clock[0], ""))
    if not clocks:
        raise SystemExit("no clocked start points found")
    out = sys.stdout
    for clock in clocks:
        name = netlist.names.get(clock[0], str(clock[0])) + (" falling" if clock[1] else "")
        if args.clock not in name:
            continue
        results, arrival, previous = analyse(netlist, starts, ends, arcs, order, clock)
        if not results:
            continue
        worst = results[0][0]
        print(f"{name}: worst {worst:.2f} ns ({1000 / worst:.1f} MHz), {len(results)} endpoints", file=out)
        plain = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace(" falling", "")
        over = periods.get(plain, args.over) if args.lpf else args.over
        if args.lpf and plain not in periods:
            print(f"  no FREQUENCY for {plain}", file=out)
        if over:
            units = collections.Counter(".".join(cell.split(".")[:args.depth])
                                        for time, cell, *_ in results if time > over)
            print(f"  {sum(units.values())} endpoints over {over:.2f} ns", file=out)
            for unit, count in units.most_common(12):
                print(f"    {count:6d}  {unit}", file=out)
        for time, cell, port, net, wire in results[:args.paths]:
            print(f"  {time:6.2f} ns to {cell}.{port}", file=out)
            print_path(netlist, arrival, previous, net, out)


if __name__ == "__main__":
    main()
