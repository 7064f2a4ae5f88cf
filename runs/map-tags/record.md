# Map tags around a short restart and around a relock

## 1 Cause

Two causes left one map per PPS second without its own tag. First, each
track DSP copied the live per-second status when it queued the request
that completes a map, about 226 slots after the second's end. A restart
sooner than that (a late PPS step of 6 to 225 slots, or a late PPS edge in
a reference loss with the clock more than P/32 fast) replaced the status
first, so the second before took the cut second's status and tag, and a
cut second without a whole block had no map. Second, the monitor counted
PPS edges for the held count with a 4-sample filter, which took both rises
of a ringing edge and a 52 to 58 ns glitch that the corr domain rejects,
froze the count at the arm step, so an edge in the arm and reset steps was
counted by neither domain, and left a second open at the relock reset
unclosed even when the held count included the edge that ended it.

## 2 Changes

| Commit | Change |
|---|---|
| 6d49bc6 | status history of 16 seconds per track, written at the alignment's and the SRAM path's update strobes; header-only map for a skipped tag; monitor counts through the arm and reset steps, reset restarted by an edge, release on a settled level, corr's PPS filter starting low after a release on a low level; pending relock close |
| 09d9c2c | monitor filter over 8 samples a level (90 ns at 77.5 MHz, over the 80 ns corr deglitch with corr_clk 20% slow) |
| 96f467f | late close decided from registered copies of the open |
| aee4c99 | header-only map shown over the bins of the map before it from a third header set |
| 1579f9e | decisions for the second after the running one held until it starts; pending relock close compared with the reloaded corr count; swap count restarted from a register |
| 297fd2c | header store in distributed RAM |

The first runs of the new cases on 6d49bc6 to 40a05e6 showed three more
faults that the list above repairs. The short second's map appeared, but
the move's REACQUIRED and marker-to-marker counts were in the second before
it, because the move's decision fell while the reflected timeline still ran
that second. The map before the short second was readable for about 8 us
at the 8 x 4 frame, because its last pass ends about 235 slots before the
next second's first pass needs the other buffer. The pending relock close
compared tags of the second opened after the release, whose status still
read zero, so it never fired and relock_edge_before_arm lost tag 4.

## 3 Cases

Results from `scripts/run_cases.py` on the plain model. The failing lines
on fc4399b come from the runs that wrote the cases.

| Case | fc4399b | 78183b6 |
|---|---|---|
| pps_step_short_76 | MAP_SECOND is 5 where tag 4 was expected; tag 5 flags 0x0201 where 0x1205 | pass, 32 headers |
| pps_step_short_144 | as pps_step_short_76 | pass |
| pps_step_short_188 | as pps_step_short_76 | pass |
| pps_step_short_188_maps | 20 passed, 8 failed | pass |
| reference_loss_fast | tags 4 and 6 missing | pass, 40 headers |
| relock_ringing | MAP_SECOND is 5 while tag 4 was expected | pass |
| relock_ringing_two_edges | MAP_SECOND 7 for tag 5, 8 for tag 7 | pass |
| relock_glitch | MAP_SECOND is 5 while tag 4 was expected | pass |
| relock_edge_before_arm | tag 4 missing | pass |
| relock_edge_in_reset | tags 5 to 7 not complete in time; relock's second tag 4 | pass |
| monitor unit bench | 10,095 passed, 6 failed | 10,133 passed |

pps_step, pps_step_late, relock_after_pps, relock_after_pps_long,
slip_before_decision and reference_loss_no_pps passed in the same run as
the cases above. The monitor bench's release check was seen to fail with
`release_low` forced high (2 failures).

## 4 Timing out of context

Track DSP at 128 lags, `rtl/dsp/ooc/run_ooc.sh`, against 160 MHz. Seed 1
of 6d49bc6 showed the status copy's tag compare and 232-bit select as the
worst path (6.72 ns, 148.88 MHz); the compare moved to the history's read
stage with four registered copies of the select. Seed 3 of 6277d8f showed
the open to late-close decision (6.37 ns, five LUTs); 96f467f registers
the open. The figures of the final RTL are in `runs/ooc-dsp.md`, section 7.

The monitor's shells on 09d9c2c, static placer: held_config mon_clk 135.03
and 130.82 MHz on seeds 1 and 2, clock_monitor 242.07 and 216.54 MHz,
against 103 MHz.

## 5 Not checked

Late steps of 6 to 33 slots, where the move comes before the flywheel's
boundary, were not part of these cases. No case places a flywheel
boundary within 0.1 us of a relock reset. The cases read headers only at
the 8 x 4 frame, so no bin of those seconds is compared.
