# ============================================================================
# floorplan.py -- lag array stripes for nextpnr placement
# ============================================================================

# Each track's lag array is kept to one vertical stripe, so its chain of
# cells stays short from cell to cell. The DSPs and the other units are left
# to the placer. Stripes that also held the DSPs did not legalise.
STRIPES = [(0, 31), (32, 63), (64, 95), (96, 126)]

for track, (left, right) in enumerate(STRIPES):
    ctx.createRectangularRegion(f"track{track}", left, 0, right, 95)

for name, cell in ctx.cells:
    for track in range(len(STRIPES)):
        if name.startswith(f"track[{track}].correlator."):
            ctx.constrainCellToRegion(name, f"track{track}")
