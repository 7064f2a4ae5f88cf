# ============================================================================
# floorplan.py -- track stripes for the hard blocks, and the variants tried
# ============================================================================

# Each track's multipliers and block RAMs are kept to one quarter of the
# columns, so its rotator lanes sit together and no multiplier row takes the
# DSPs of all four tracks. A quarter holds 39 MULT18X18D and 52 EBR sites
# against the 18 and 26 a track uses. Only these blocks are constrained and
# the placer draws the logic around them. Stripes of whole tracks or of the
# lag arrays alone did not legalise at this fill.
#
# FLOORPLAN selects the plan (scripts/pnr.sh passes it through; nextpnr runs
# this file with --pre-place). "1" or "columns" is the image's plan. The
# other values are the variants recorded in runs/pnr-3/record.md, kept so
# that those runs can be repeated:
#   low   the stripes start at row 30, below the SRAM delay line and host
#   mid   the stripes of tracks 1 and 2 start at row 30
#   quad  track t's hard blocks in one quadrant of the device
#   dsp   the columns plan, and each track's DSP logic in its stripe too
#   host  the columns plan, and the host register file in the lower right
#   sram  the columns plan, and the SRAM controller and queues by their pins
#   lag   the columns plan, and the four lag arrays below row 24
#   full  every unit in a region: each track's logic and hard blocks in its
#         column below the SRAM strip, the delay line in the strip along the
#         top-edge pins, the host beside its pins on the right edge and each
#         front end's capture beside its pins
#   wide  with full, each track's logic may spread WIDE_MARGIN columns into
#         its neighbours' columns
#   units with columns, the delay line, host and capture regions of full
#         and each track's hard blocks only
#   free  with full or units, carry chains are left unconstrained
# Variants join with "+" (sram+host).
import os

HARD_BLOCKS = ("MULT18X18D", "DP16KD")
PLAN = set(os.environ.get("FLOORPLAN", "1").replace("1", "columns").split("+"))
if not PLAN <= {"columns", "low", "mid", "quad", "dsp", "host", "sram", "lag", "full", "wide", "units", "free"}:
    raise ValueError(f"floorplan.py: unknown FLOORPLAN {os.environ.get('FLOORPLAN')!r}")

COLUMNS = [(0, 31), (32, 63), (64, 95), (96, 126)]

# full plan: rows 0 to FULL_STRIP hold the delay line along the SRAM pins.
# The first block RAM row is row 22 (multiplier rows 10, 34 and 58, block
# RAM rows 22, 46, 70 and 82), so the delay line's block RAMs may go down to
# it.
FULL_STRIP = 11
FULL_STRIP_RAM = 23
WIDE_MARGIN = 8
FULL_UNITS = {
    "delay_line.": ("sram_strip", (0, 0, 126, FULL_STRIP)),
    "host.": ("host_port", (102, 24, 126, 60)),
    "align.g_fe[0].": ("align_up", (0, 14, 12, 62)),
    "align.g_fe[1].": ("align_dn", (112, 44, 126, 94)),
}

if "quad" in PLAN:
    REGIONS = [(0, 0, 63, 47), (64, 0, 126, 47), (0, 48, 63, 95), (64, 48, 126, 95)]
else:
    REGIONS = []
    for track, (left, right) in enumerate(COLUMNS):
        top = 0
        if "low" in PLAN or ("mid" in PLAN and track in (1, 2)):
            top = 30
        if "full" in PLAN:
            top = FULL_STRIP + 1
        if "wide" in PLAN:
            left, right = max(0, left - WIDE_MARGIN), min(126, right + WIDE_MARGIN)
        REGIONS.append((left, top, right, 95))

for track, (x0, y0, x1, y1) in enumerate(REGIONS):
    ctx.createRectangularRegion(f"track{track}", x0, y0, x1, y1)

SRAM_UNITS = ("delay_line.core.controller.", "delay_line.core.read_queue.",
              "delay_line.core.write_queue.", "delay_line.core.response_queue.",
              "delay_line.pins.")
if "host" in PLAN:
    ctx.createRectangularRegion("host_regs", 64, 64, 126, 95)
if "sram" in PLAN:
    ctx.createRectangularRegion("sram_ctrl", 56, 0, 126, 23)
if "lag" in PLAN:
    ctx.createRectangularRegion("lag_arrays", 0, 24, 126, 95)
UNIT_PLAN = bool(PLAN & {"full", "units"})
if UNIT_PLAN:
    for region, box in FULL_UNITS.values():
        ctx.createRectangularRegion(region, *box)
    ctx.createRectangularRegion("sram_strip_ram", 0, 0, 126, FULL_STRIP_RAM)
IO_KINDS = ("TRELLIS_IO", "SIOLOGIC", "IOLOGIC")

def is_chain(cell):
    try:
        return str(cell.params["MODE"]) == "CCU2"
    except (KeyError, IndexError):
        return False


for name, cell in ctx.cells:
    kind = str(cell.type)
    if "free" in PLAN and is_chain(cell):
        continue
    for track in range(len(REGIONS)):
        prefix = f"track[{track}]."
        if name.startswith(prefix) and kind in HARD_BLOCKS:
            ctx.constrainCellToRegion(name, f"track{track}")
        elif "full" in PLAN and name.startswith(prefix):
            ctx.constrainCellToRegion(name, f"track{track}")
        elif "dsp" in PLAN and name.startswith(prefix + "dsp."):
            ctx.constrainCellToRegion(name, f"track{track}")
        elif "lag" in PLAN and name.startswith(prefix + "correlator.") and kind not in HARD_BLOCKS:
            ctx.constrainCellToRegion(name, "lag_arrays")
    if "host" in PLAN and name.startswith("host.registers."):
        ctx.constrainCellToRegion(name, "host_regs")
    if ("sram" in PLAN and name.startswith(SRAM_UNITS)
            and kind not in ("TRELLIS_IO", "SIOLOGIC", "IOLOGIC")):
        ctx.constrainCellToRegion(name, "sram_ctrl")
    if UNIT_PLAN and kind not in IO_KINDS:
        for prefix, (region, _) in FULL_UNITS.items():
            if name.startswith(prefix):
                if region == "sram_strip" and kind in HARD_BLOCKS:
                    region = "sram_strip_ram"
                ctx.constrainCellToRegion(name, region)
