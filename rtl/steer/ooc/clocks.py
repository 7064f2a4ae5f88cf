# ============================================================================
# clocks.py -- nextpnr clock targets for the steering shell
# ============================================================================

# corr_clk and ctrl_clk a third above their 120 MHz and 60 MHz
ctx.addClock("corr_clk", 160)
ctx.addClock("ctrl_clk", 80)
