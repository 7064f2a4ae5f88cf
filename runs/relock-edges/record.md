# PPS edges and boundaries at the relock reset

## 1 Cause

Three causes lost or mislabelled the seconds around a relock. An edge that
rose in the last cycles of the reset step, in the tail step or in the reload
step before corr's PPS filter ran was counted by neither domain in time: the
filter, started low after the release, took the level only after its
deglitch from the release, so the edge's boundary came late by the time
since the rise. An edge that corr took between the release and the follow
step was a first acquisition (FORCE_ACQUIRE), and the slot end that applied
it set ref_recover again from the loss level that the relock still
reports, so the next edge re-acquired every stream (FORCE_RECOVER). A
flywheel boundary set just before the relock reset reached the held copy
only after the reset had cleared the source of the count crossing, so the
held count missed it and the relock's second repeated its tag.

The runs below showed a fourth cause. The track DSP closes a pending second
as the relock would have closed it when the count at its first open after
the release has moved past the pending tag. That open comes at the first
lag sum, about 255 slots after the release, so the boundary of an
acquisition edge before it stepped the count first, and the relock's own
second was closed as the second before it (REFERENCE and PARTIAL). This
happens on ccd49ff for an edge 3.5 us after the arm step, which the model of
that commit accepts.

## 2 Changes

| Commit | Change |
|---|---|
| 9e8a2ff | monitor watches its PPS level from the end of the reset step until 8 cycles after it sees the corr release and returns to the reset step on a change (three times at most); a first edge before the follow step recovers and the loss level no longer sets ref_recover until it falls; the count crossing's source is not reset, holds its count through the relock reset and takes only forward steps of 1 to 3 and the reloaded count while the relock level is up |
| bc5bc1f | model: edges up to 0.45 us after the arm step counted, from 0.6 us the acquisition; a flywheel boundary at least 33.4 ns before the relock reset counted |
| 3b32a3b | the track inputs take the corr count only while the relock level is up |
| 9b965d8 | the held copy registers the corr count before the source's filter; reverted, see section 3 |

## 3 Runs

The top-level runs used copies of `tb/directed/relock_edge_in_reset` with
the reference stop's length changed (259,865 ns in the committed case),
which move the arm step against PPS edge 4, and one with the stop from
390 us, PPS edge 4 missing and PLL A 1% fast, whose flywheel boundary for
edge 4 falls 49 to 75 ns before the relock reset by the model's estimate.
The times are those of the model's arm window (`arm_window` in
`model/irc_model/faults.py`). Results from `tb/run.sh` on the plain model;
the ccd49ff runs compare with the model of bc5bc1f, except the 3.5 us run,
which the model of ccd49ff accepts and predicts.

| Placement | Stop length | ccd49ff | 9e8a2ff | 3b32a3b |
|---|---|---|---|---|
| edge 4 0.24 to 0.27 us after the arm step (reset step) | 259,790 ns | pass | pass | pass |
| edge 4 0.33 to 0.36 us after it (tail and reload) | 259,700 ns | tag 5 header differs (4 failed) | pass | pass |
| edge 4 0.73 to 0.76 us after it (before the follow step) | 259,300 ns | tag 4 REFERENCE, PARTIAL; tag 5 REACQUIRED, INVALID, state 4; tag 6 INVALID (12 failed) | tag 4 REFERENCE, PARTIAL (4 failed) | pass |
| edge 4 3.49 to 3.52 us after it | 256,540 ns | tag 4 REFERENCE, PARTIAL (4 failed) | tag 4 REFERENCE, PARTIAL (4 failed) | pass |
| edge 4 6.99 to 7.02 us after it | 253,040 ns | not run | pass | pass |
| flywheel boundary before the reset | 239,400 ns from 390 us | tags 5 to 7 not complete in time, MAP_SECOND one low (12 failed) | pass | pass |

A placement with stop length 259,420 ns (edge 4 0.61 to 0.64 us after the
arm step) passes on 3b32a3b.

A line from the ccd49ff run with the edge before the follow step:

```
track 0 tag 4 word 2 (header 2 (flags)): expected 0x00000287 (ANY NOT_LOCKED REACQUIRED REFERENCE INVALID) under mask 0xffffe2ef, got 0x00001081 (ANY REFERENCE PARTIAL)
```

The monitor bench (`tb/unit/mon`) gives 48,673 passed on 9e8a2ff and 15
failed on ccd49ff (`tb/unit/mon/README.rst`, section 3).

On 9b965d8 the same cases and every copy of the case above passed except
the flywheel boundary before the reset, which lost the boundary again
(tags 5 to 7 not complete in time, MAP_SECOND one low). The commit was
reverted without its cause being found, and the RTL returned to that of
3b32a3b.

On 3b32a3b, `scripts/run_cases.py -j 3` on the plain model passed the
relock and reference-loss cases and smoke (16 jobs in 1,114 s, no listed
miss): relock_after_pps, relock_after_pps_long, relock_edge_before_arm,
relock_edge_in_reset, relock_glitch, relock_ringing,
relock_ringing_two_edges, pll_relock, pll_relock_b, reference_loss,
reference_loss_fast, reference_loss_slow and reference_loss_no_pps. The
model's 132 unit tests pass, `make sync-check` passes with 109 first
stages as on ccd49ff, `make lint` is clean, and the four-state smoke run
(`make sim-icarus`) passes.

## 4 Timing out of context

`held_config` and `clock_monitor` in their shells with the flow of
`runs/ooc-host.md`, section 9 (static placer, `rtl/mon/ooc/clocks.py`).
The ccd49ff figures equal those recorded there for 09d9c2c.

| Unit | Clock | Target MHz | ccd49ff, seed 1 | ccd49ff, seed 2 | 9e8a2ff, seed 1 | 9e8a2ff, seed 2 | 9b965d8, seed 1 | 9b965d8, seed 2 |
|---|---|---|---|---|---|---|---|---|
| held_config | mon_clk | 103 | 135.03 | 130.82 | 125.14 | 125.69 | 135.17 | 134.05 |
| held_config | corr_clk | 160 | 372.02 | 352.98 | 166.89 | 172.15 | 174.13 | 170.27 |
| held_config | ctrl_clk | 80 | 372.86 | 289.77 | 308.26 | 390.93 | 327.87 | 340.25 |
| clock_monitor | mon_clk | 103 | 242.07 | 216.54 | 211.46 | 216.22 | 211.46 | 216.22 |

The new corr_clk path of the held copy runs from the corr count through
the subtraction from the crossing's source and its compare into the
source's enable (6.0 ns on seed 1). In the image that count comes across
the device. 9b965d8 registered it in the held copy first, which gave the
figures of the last two columns, but it was reverted (section 3), so the
held copy of the final RTL is that of 9e8a2ff. The image was neither
synthesized nor placed with these changes.

Commit 219c712 finds the source's forward step by equality with its value
plus one, two and three, kept beside it, instead of the difference, with
the same loads. With the same shell and flow it gives 131.77 and
131.01 MHz on mon_clk, 163.83 and 173.97 MHz on corr_clk and 356.89 and
390.93 MHz on ctrl_clk on seeds 1 and 2. The worst corr_clk path on seed 1
is now the corr count through the equality tests into the source's enable
(6.1 ns, seven LUT levels); the full image's figures are in
`runs/pnr-11/record.md` and `runs/pnr-12/record.md`.

## 5 Not checked

The copies of the case compare headers only, at the 8 x 4 frame, and are
not committed. The other top-level cases, the coverage model and the
netlist were not run. No run
places a PPS edge between 0.45 and 0.6 us after the arm step, a level that
changes more than three times in the watch, or a flywheel boundary within
33 ns of the reset. A reference loss that starts before the follow step
with PLL A keeping its lock was not simulated.

## 6 Flywheel boundary within 40 ns of the relock reset

Two further causes lost the second that a flywheel boundary ends when the
boundary came shortly before the first relock reset after power-up. The
held copy's loaded flag was cleared by every corr reset and set only by a
reload, so after the power-up reset the relock level, which reaches corr
a few cycles before the relock reset, fired a reload at once. The held
count lags the corr count by the crossing, and its load at the next slot
end undid a boundary set in the last ~100 ns; the source then took the
lower value as the reloaded count. Independently, the corr count was
cleared by the reset's asynchronous assertion, so a boundary set at the
last corr_clk edge before the reset was gone before the source, a cycle
behind the count, could take it. The flag is now set whenever the relock
level is seen low, and the count clears two edges after the reset asserts
(d4039c9).

Four cases place the boundary of the missing edge 4 before the reset by
moving the reference's return and the start of its stop. The times come
from a probe of the corr count and the testbench's reset log
(`tb/README.rst`, section 8.5).

| Case | Reset after the boundary | 225ea9b | d4039c9 with the old align_timing.sv | d4039c9 |
|---|---|---|---|---|
| relock_flywheel_at_reset | 43.7 ns | pass | pass | pass |
| relock_flywheel_before_reset | 27.5 ns | fail | pass | pass |
| relock_flywheel_before_reset_21 | 21.4 ns | fail | pass | pass |
| relock_flywheel_before_reset_11 | 11.2 ns | fail | pass | pass |
| relock_flywheel_last_cycle | 3.9 ns | fail | fail | pass |

Each failure is the same: tags 5 to 7 are never shown, MAP_SECOND stays one
below the second, and 12 of 28 header comparisons fail. The monitor bench
now checks that a reload follows only a corr reset with the relock level
up; it fails twice on 225ea9b and passes 48,931 checks on d4039c9. All
five cases pass in `make ci` of da8d8e9. The model's estimate of the
boundary came 8 to 32 ns before the simulated one, so the two closest
cases give the measured time in their pps_skip entries. A boundary that
would fall after the reset is never set and is still lost (README known
issue 6).
