# nextpnr pre-place script: the three copies of every protected register go to three separate regions
#
# The copies are placed by this script rather than constrained to regions, because nextpnr's
# annealer slows to a crawl on region-constrained cells (one unit took over 28 minutes to refine
# instead of 41 s). The first pass of flow/pnr.sh places the design with only the copies of the
# small clock domains fixed; the second pass reads that placement from PNA_FIRST_PLACEMENT and
# puts every other copy into its own stripe next to where the first pass put it.

import json
import os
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


logic_tiles = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        logic_tiles.add((loc.x, loc.y))
stripe_tiles = [sorted(tile for tile in logic_tiles if region_of_row(tile[1]) == copy) for copy in range(3)]

counts = [0, 0, 0]
for name, cell in ctx.cells:
    found = copy_pattern.findall(name)
    if found:
        if str(cell.type) != "TRELLIS_FF":
            raise RuntimeError("copy cell %s is a %s, not a flip-flop" % (name, cell.type))
        counts[int(found[-1])] += 1
print("protected copies:", counts)
if counts[0] != counts[1] or counts[1] != counts[2]:
    raise RuntimeError("copy cell counts differ between regions: %s" % counts)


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


def control_sets(cell):
    lsr = net_name(cell, "LSR")
    tile_set = (net_name(cell, "CLK"), param(cell, "CLKMUX", "CLK"), lsr,
                param(cell, "LSRMUX", "LSR") if lsr else "", param(cell, "SRMODE", "LSR_OVER_CE") if lsr else "")
    cemux = param(cell, "CEMUX", "1")
    slice_set = (net_name(cell, "CE") if cemux in ("CE", "INV") else "", cemux, param(cell, "GSR", "DISABLED"))
    return str(tile_set), str(slice_set)


used = set()
placed = 0


def place(cell, driver, x, y, slot, half):
    global placed
    site = "X%d/Y%d/SLICE%s" % (x, y, "ABCD"[slot])
    cell.setAttr("BEL", "%s.FF%d" % (site, half))
    if driver is not None:
        driver.setAttr("BEL", "%s.K%d" % (site, half))
    placed += 1


# a flip-flop packed with its LUT moves with it; one packed into a carry chain cannot be placed here
movable = {}
left = []
for name, cell in ctx.cells:
    if not copy_pattern.findall(name):
        continue
    driver = data_driver(cell)
    if driver is not None and (str(driver.type) != "TRELLIS_COMB" or "LOGIC" not in param(driver, "MODE", "LOGIC")):
        left.append(name)
        continue
    movable[name] = (cell, driver)

# Copies on the capture, SDRAM and Ethernet clocks go in whole tiles of their own beside the
# pins of their interface, in both passes. nextpnr-ecp5 gives the eight flip-flops of a tile one
# clock and one LSR net, and its legalizer cannot find such tiles for a small clock domain among
# the DSP logic near the pins.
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

groups = {}

# the small domains' own flip-flops also need tiles of their clock beside their pins
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or copy_pattern.findall(name):
        continue
    clock = clock_pattern.match(net_name(cell, "CLK") or "")
    if not clock:
        continue
    driver = data_driver(cell)
    if driver is not None and (str(driver.type) != "TRELLIS_COMB" or "LOGIC" not in param(driver, "MODE", "LOGIC")):
        continue
    movable[name] = (cell, driver)
    tile_set, slice_set = control_sets(cell)
    groups.setdefault((clock.group(1), 3), {}).setdefault(tile_set, {}).setdefault(slice_set, []).append(name)

for name, (cell, driver) in movable.items():
    if not copy_pattern.findall(name):
        continue
    capture = capture_pattern.match(name)
    clock = clock_pattern.match(net_name(cell, "CLK") or "")
    if capture:
        anchor = "adc" + capture.group(1)
    elif clock:
        anchor = clock.group(1)
    else:
        continue
    tile_set, slice_set = control_sets(cell)
    key = (anchor, int(copy_pattern.findall(name)[-1]))
    groups.setdefault(key, {}).setdefault(tile_set, {}).setdefault(slice_set, []).append(name)

anchored = set()
for (anchor, copy), tile_sets in sorted(groups.items()):
    anchor_x, anchor_y = ANCHORS[anchor]
    if copy < 3:
        rows = sorted({y for _, y in stripe_tiles[copy]}, key=lambda y: abs(y - anchor_y))[:STRIPE]
        tiles = [tile for tile in stripe_tiles[copy] if tile[1] in rows and tile not in used]
        tiles.sort(key=lambda tile: (abs(tile[0] - anchor_x), abs(tile[1] - anchor_y), tile[0]), reverse=True)
    else:
        tiles = [tile for tile in logic_tiles if tile not in used]
        tiles.sort(key=lambda tile: (abs(tile[0] - anchor_x) + abs(tile[1] - anchor_y), tile), reverse=True)
    for tile_set in sorted(tile_sets):
        pairs = []
        for slice_set in sorted(tile_sets[tile_set]):
            members = sorted(tile_sets[tile_set][slice_set])
            pairs += [members[start:start + 2] for start in range(0, len(members), 2)]
        while pairs:
            if not tiles:
                raise RuntimeError("no free tile left for the copy %d cells of %s" % (copy, anchor))
            x, y = tiles.pop()
            used.add((x, y))
            for slot in range(4):
                if not pairs:
                    break
                for half, name in enumerate(pairs.pop(0)):
                    place(movable[name][0], movable[name][1], x, y, slot, half)
                    anchored.add(name)
print("flip-flops placed beside their interfaces: %d" % len(anchored))

# second pass: every other copy into its stripe, next to its first-pass location
first = os.environ.get("PNA_FIRST_PLACEMENT")
if first:
    bel_pattern = re.compile(r"X(\d+)/Y(\d+)/")
    with open(first) as handle:
        design = json.load(handle)
    location = {}
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            match = bel_pattern.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match:
                location[name] = (int(match.group(1)), int(match.group(2)))

    groups = {}
    for name, (cell, driver) in movable.items():
        if name in anchored:
            continue
        if name not in location:
            raise RuntimeError("copy cell %s has no location in %s" % (name, first))
        tile_set, slice_set = control_sets(cell)
        copy = int(copy_pattern.findall(name)[-1])
        groups.setdefault((copy, tile_set), []).append((location[name], slice_set, name))

    free = [set(tile for tile in stripe_tiles[copy] if tile not in used) for copy in range(3)]
    moved = 0
    for (copy, tile_set), members in sorted(groups.items()):
        # open tiles of this control set: tile -> four slices of [slice set, count]
        open_tiles = {}
        for (x, y), slice_set, name in sorted(members):
            best = None
            for (tx, ty), slices in open_tiles.items():
                if best is not None and best[0] <= 1:
                    break
                for slot, (owner, count) in enumerate(slices):
                    if (owner == slice_set and count < 2) or owner is None:
                        distance = abs(tx - x) + abs(ty - y)
                        if best is None or distance < best[0]:
                            best = (distance, (tx, ty), slot)
                        break
            nearest = None
            if best is None or best[0] > 2:
                nearest = min(free[copy], key=lambda tile: abs(tile[0] - x) + abs(tile[1] - y), default=None)
            if nearest is not None and (best is None or abs(nearest[0] - x) + abs(nearest[1] - y) + 2 < best[0]):
                free[copy].discard(nearest)
                used.add(nearest)
                open_tiles[nearest] = [[None, 0] for _ in range(4)]
                best = (0, nearest, 0)
            if best is None:
                raise RuntimeError("no free tile left in the copy %d stripes" % copy)
            _, (tx, ty), slot = best
            entry = open_tiles[(tx, ty)][slot]
            entry[0] = slice_set
            place(movable[name][0], movable[name][1], tx, ty, slot, entry[1])
            entry[1] += 1
            moved += 1
    print("copies placed in their stripes from the first pass: %d flip-flops" % moved)

# what this script cannot place keeps a region constraint
names = ["tmr_copy0", "tmr_copy1", "tmr_copy2"]
if left:
    created = [False, False, False]
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        region = region_of_row(loc.y)
        if region is None:
            continue
        if not created[region]:
            ctx.createRectangularRegion(names[region], loc.x, loc.y, loc.x, loc.y)
            created[region] = True
        ctx.addBelToRegion(names[region], bel)
    for name in left:
        ctx.constrainCellToRegion(name, names[int(copy_pattern.findall(name)[-1])])
print("placed by this script: %d flip-flops in %d tiles, %d left to the placer in their regions" % (placed, len(used), len(left)))
