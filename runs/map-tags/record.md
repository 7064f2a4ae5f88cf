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

## 5 Late steps of 24 to 250 slots

Three more cases of the late step were found after these repairs. A step
of 200 to 250 slots cuts a second that holds one whole block. The track DSP
took that second's tag when its first lag sum arrived, about 255 slots
after the boundary, by which time the restart had advanced the status, so
the second opened with the tag after its own. The step of two then queued a
header-only map under the right tag, whose pop released the map before it
0.33 us after its swap, and the second's own map followed under the same
tag. The low three bits of each second's tag now travel with its blocks
from the alignment's timeline through the lag arrays, and the track takes
the tag from them (specification 9.3). The cut second's only interval is
then skipped, because the last pass of the second before it still reads
the other bank, so its map has no bins: it is now header-only as well,
which keeps the map before it readable about one interval. Before that
change the map before it was shown for about 10 us, and the header reads
of pps_step_short_200, _208 and _250 failed on track 3.

A step of exactly 24 slots puts the moving edge on the flywheel's decision
slot. The flywheel's decision went out in the slot where the move was
classified, every stream dropped its pending marker, and the move's
decision found none, so the first whole second after the move was lost.
An edge classified in a decision slot now counts as one before it
(specification 6.3). Steps of 31 and 32 slots already gave the result of
33 slots and are now modelled.

| Case | ccd49ff | ade6279 |
|---|---|---|
| pps_step_short_200, _208, _250 | MAP_SECOND 3 then 5, tag 4 not read (4 failed each) | pass (32 of 32) |
| pps_step_short_24 | model refuses; RTL: tag 6 NOT_LOCKED, REACQUIRED, INVALID | pass (32 of 32) |
| pps_step_short_31, _32 | model refuses; RTL as at 33 slots | pass (32 of 32) |

The ccd49ff column is from `scripts/run_cases.py` on that commit with the
cases added. A copy of the 24-slot case, run against the mended model on
the RTL of ccd49ff, gave 12 passed and 20 failed. The alignment's out-of-context
figures are in `runs/ooc-align.md` and the track DSP's in `runs/ooc-dsp.md`,
section 8. The relock cases of the same round are recorded in
`runs/relock-edges/record.md`.

## 6 Not checked

The cases read headers only at the 8 x 4 frame, so no bin of those seconds
is compared, except pps_step_short_188_maps. No case places a step between
33 and 76 slots or between 188 and 200 slots.
