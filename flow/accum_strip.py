# nextpnr pre-place script for flow/ooc.sh: the accumulator unit in the middle-column strip of
# the floorplan, 18 EBR columns in each of the four EBR rows (x 40 to 80)

STRIP_X0 = 38
STRIP_X1 = 82

ctx.createRectangularRegion("accum_strip", STRIP_X0, 0, STRIP_X1, 95)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, "accum_strip")
