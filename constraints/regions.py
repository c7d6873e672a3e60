# nextpnr pre-place script: the three copies of every protected register go to three separate regions

import re

PERIOD = 30
STRIPE = 8
GAP = 2
FIRST_ROW = 2
LAST_ROW = 91

copy_pattern = re.compile(r"(?:^|\.)(?:copy|chain)([012])\.")


def region_of_row(y):
    if y < FIRST_ROW or y > LAST_ROW:
        return None
    offset = (y - FIRST_ROW) % PERIOD
    index = offset // (STRIPE + GAP)
    if offset % (STRIPE + GAP) >= STRIPE:
        return None
    return index


# regions as interleaved horizontal stripes
names = ["tmr_copy0", "tmr_copy1", "tmr_copy2"]
created = [False, False, False]
logic_tiles = set()
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        logic_tiles.add((loc.x, loc.y))
    region = region_of_row(loc.y)
    if region is None:
        continue
    if not created[region]:
        ctx.createRectangularRegion(names[region], loc.x, loc.y, loc.x, loc.y)
        created[region] = True
    ctx.addBelToRegion(names[region], bel)

# constrain every cell inside a copy instance
counts = [0, 0, 0]
for name, cell in ctx.cells:
    found = copy_pattern.findall(name)
    if not found:
        continue
    copy = int(found[-1])
    ctx.constrainCellToRegion(name, names[copy])
    counts[copy] += 1

print("protected copies constrained:", counts)
if counts[0] != counts[1] or counts[1] != counts[2]:
    raise RuntimeError("copy cell counts differ between regions: %s" % counts)

# Copies on the capture, SDRAM and Ethernet clocks are placed here, in tiles of
# their own beside the pins of their interface. nextpnr-ecp5 gives the eight
# flip-flops of a tile one clock and one LSR net, and its legalizer cannot find
# such tiles for a small clock domain among the DSP logic near the pins.
TOP = 0
ANCHORS = {
    "adc0": (2, 32),
    "adc1": (124, 32),
    "adc2": (2, 65),
    "adc3": (124, 65),
    "clk_sdram": (68, TOP),
    "clk_eth_tx": (9, TOP),
    "eth_rxc": (62, TOP),
}
capture_pattern = re.compile(r"^(?:capture|cap_reset|cap_activity)\[(\d)\]\.")
clock_pattern = re.compile(r"^\$glbnet\$(adc\d|clk_sdram|clk_eth_tx|eth_rxc)(?:_dco)?(?:\$TRELLIS_IO_IN)?$")


def param(cell, key, default):
    try:
        return str(cell.params[key]).strip()
    except Exception:
        return default


def net_name(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net.name if port.net is not None else None
    return None


def data_driver(cell):
    for name, port in cell.ports:
        if name == "DI" and port.net is not None:
            return port.net.driver.cell
    return None


# group by anchor and copy, then by tile control set, then by slice clock enable
groups = {}
left = 0
for name, cell in ctx.cells:
    found = copy_pattern.findall(name)
    if str(cell.type) != "TRELLIS_FF" or not found:
        continue
    capture = capture_pattern.match(name)
    clock = clock_pattern.match(net_name(cell, "CLK") or "")
    if capture:
        anchor = "adc" + capture.group(1)
    elif clock:
        anchor = clock.group(1)
    else:
        continue

    # a flip-flop packed with its LUT moves with it, one packed into a carry chain stays with the placer
    driver = data_driver(cell)
    if driver is not None and (str(driver.type) != "TRELLIS_COMB" or "LOGIC" not in param(driver, "MODE", "LOGIC")):
        left += 1
        continue

    lsr = net_name(cell, "LSR")
    tile_set = (net_name(cell, "CLK"), param(cell, "CLKMUX", "CLK"), lsr,
                param(cell, "LSRMUX", "LSR") if lsr else "", param(cell, "SRMODE", "LSR_OVER_CE") if lsr else "")
    cemux = param(cell, "CEMUX", "1")
    slice_set = (net_name(cell, "CE") if cemux in ("CE", "INV") else "", cemux, param(cell, "GSR", "DISABLED"))
    key = (anchor, int(found[-1]))
    groups.setdefault(key, {}).setdefault(tile_set, {}).setdefault(slice_set, []).append((cell, driver))

# fill whole tiles of the copy's stripe, nearest the anchor first
used = set()
placed = 0
for (anchor, copy), tile_sets in sorted(groups.items()):
    anchor_x, anchor_y = ANCHORS[anchor]
    rows = [y for y in range(FIRST_ROW, LAST_ROW + 1) if region_of_row(y) == copy]
    rows = sorted(rows, key=lambda y: abs(y - anchor_y))[:STRIPE]
    tiles = [(x, y) for (x, y) in logic_tiles if y in rows and (x, y) not in used]
    tiles.sort(key=lambda tile: (abs(tile[0] - anchor_x), abs(tile[1] - anchor_y), tile[0]), reverse=True)

    for tile_set, slice_sets in sorted(groups[(anchor, copy)].items(), key=lambda item: str(item[0])):
        pairs = []
        for slice_set, members in sorted(slice_sets.items(), key=lambda item: str(item[0])):
            pairs += [members[start:start + 2] for start in range(0, len(members), 2)]
        while pairs:
            if not tiles:
                raise RuntimeError("no free tile left for the copy %d cells of %s" % (copy, anchor))
            x, y = tiles.pop()
            used.add((x, y))
            for slot in "ABCD":
                if not pairs:
                    break
                for half, (cell, driver) in enumerate(pairs.pop(0)):
                    site = "X%d/Y%d/SLICE%s" % (x, y, slot)
                    cell.setAttr("BEL", "%s.FF%d" % (site, half))
                    if driver is not None:
                        driver.setAttr("BEL", "%s.K%d" % (site, half))
                    placed += 1

print("copies placed beside their interfaces: %d flip-flops in %d tiles, %d left to the placer" % (placed, len(used), left))
