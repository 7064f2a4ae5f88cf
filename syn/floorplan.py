# ============================================================================
# floorplan.py -- track stripes for the hard blocks
# ============================================================================

# Each track's multipliers and block RAMs are kept to one quarter of the
# columns, so its rotator lanes sit together and no multiplier row takes the
# DSPs of all four tracks. A quarter holds 39 MULT18X18D and 52 EBR sites
# against the 18 and 26 a track uses. Only these blocks are constrained and
# the placer draws the logic around them. Stripes of whole tracks or of the
# lag arrays alone did not legalise at this fill.
STRIPES = [(0, 31), (32, 63), (64, 95), (96, 126)]
HARD_BLOCKS = ("MULT18X18D", "DP16KD")

for track, (left, right) in enumerate(STRIPES):
    ctx.createRectangularRegion(f"track{track}", left, 0, right, 95)

for name, cell in ctx.cells:
    if str(cell.type) not in HARD_BLOCKS:
        continue
    for track in range(len(STRIPES)):
        if name.startswith(f"track[{track}]."):
            ctx.constrainCellToRegion(name, f"track{track}")
