# ============================================================================
# synth_hier.ys -- the image synthesized with its units kept apart
# ============================================================================

# A variant of synth.ys, kept to repeat the runs of runs/pnr-3/record.md:
# every unit instance keeps its own module, so synthesis cannot merge logic
# across units or tracks. Its placements stalled in nextpnr's legalisation.

read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -D SYNTHESIS -f build/synth_hier/files.f --top irc_top --keep-hierarchy
hierarchy -top irc_top
setattr -mod -set keep_hierarchy 1 lag_correlator$* track_dsp$* sram_delay$* steering$* beam_align$* host_port$* clock_monitor$*
synth_ecp5 -nowidelut -top irc_top -json build/synth_hier/irc_top.json
tee -o build/synth_hier/stat.txt stat
