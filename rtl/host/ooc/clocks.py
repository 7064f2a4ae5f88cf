# ============================================================================
# clocks.py -- nextpnr clock targets for the host port shell
# ============================================================================

# SCK a third above 50 MHz, ctrl_clk and corr_clk a third above 60 and 120 MHz
ctx.addClock("qspi_sck", 67)
ctx.addClock("ctrl_clk", 80)
ctx.addClock("corr_clk", 160)
