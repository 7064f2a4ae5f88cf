# ============================================================================
# clocks.py -- nextpnr clock targets for the delay line shell
# ============================================================================

# corr_clk and sram_clk a third above their 120 MHz and 133.33 MHz
ctx.addClock("corr_clk", 160)
ctx.addClock("sram_clk", 178)
