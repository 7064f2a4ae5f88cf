# ============================================================================
# synth.ys -- synthesis of the image for the LFE5U-85F
# ============================================================================

# primitive library
read_verilog -lib -specify +/ecp5/cells_sim.v

# design, with the blackbox cells that carry PLL and oscillator parameters
read_slang -D SYNTHESIS -f build/synth/files.f --top irc_top

# mapping
synth_ecp5 -nowidelut -top irc_top -json build/synth/irc_top_yosys.json
tee -o build/synth/stat.txt stat
