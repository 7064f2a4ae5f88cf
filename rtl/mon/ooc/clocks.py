# ============================================================================
# clocks.py -- nextpnr clock targets for the monitor shells
# ============================================================================

# mon_clk a third above the oscillator's fast end (62 MHz + 25%), the
# others a third above their clocks in the image
ctx.addClock("mon_clk", 103)
ctx.addClock("fe_up_clk", 53)
ctx.addClock("fe_dn_clk", 53)
ctx.addClock("ref_10m", 13.3)
ctx.addClock("corr_clk", 160)
ctx.addClock("ctrl_clk", 80)
ctx.addClock("sram_clk", 178)
