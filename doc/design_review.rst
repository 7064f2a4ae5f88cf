..
   ===========================================================================
   design_review.rst -- review findings, fixes and their coverage
   ===========================================================================

=========================================================
Interferometric Reflectometry Correlator: Design Review
=========================================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below has a failing case, a
severity, the fix taken into the design, and the test or run that covers
it. A cover marked "planned" has not been run yet. The following table
lists the findings on the first plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The PPS edge lies within a nanosecond of a fe_up_clk edge, so the
       marker lands on sample j in some seconds and j+1 in others. Snapping
       to every marker moves the direct mapping by one slot, which either
       discards 4 ms of SRAM history every second or uses it one sample off.
     - high
     - Lock and hold each stream's mapping and the flywheel boundary. A
       marker within one slot confirms the lock and is counted in the header.
     - directed/pps_at_sample_edge (24 maps bit-exact, deviations counted)
   * - R2
     - The window steps from 1,000 to 1,001 at an interval boundary. For
       the next 127 slots the deeper line stages still hold samples fed
       under the old window, so a model written as d[n - (w + k)] disagrees
       with the RTL after every step.
     - medium
     - A window step enters at the line input and moves down the line; the
       model defines exactly that (specification 5.1).
     - directed/delay_steps and main_path (bit-exact against the model)
   * - R3
     - fe_up_clk drops four pulses, below the monitor's threshold. Every
       direct sample is read four slots early for the rest of the second,
       valid and unflagged, and the next marker is already past the FIFO
       head.
     - high
     - Judge every marker's position at each boundary, hold an early marker
       at the FIFO head, align a returning stream provisionally and confirm
       it at its next marker.
     - directed/fe_up_gap4, directed/fe_dn_return_after_pps (flags and
       realignment checked); directed/fe_up_runt shows the runt case is
       accepted as a one-slot deviation without a flag (known issue)
   * - R4
     - The QSPI port's reset is released on SCK, so the first edges of the
       host's first frame are spent in the synchronizer and the opcode is
       lost. A ctrl reset just after a posted commit leaves the request set,
       and the write lands after the reset.
     - high
     - Clear the shifter while CS# is high and release the port only into
       that state. Requests are toggles tagged with the frame number and are
       cancelled and reported refused on a ctrl reset or clock loss.
     - first frame before lock in every top-level run; qspi_cut_frame;
       ctrl reset between request and acknowledge planned
   * - R5
     - A 10 us sram reset skips 400 writes, and 1 ms later the readers get
       words from the previous ring lap with their valid bits set. A late
       untagged response is consumed in the wrong slot.
     - medium
     - The end of every sram reset realigns all readers, both ends of the
       corr/sram FIFOs reset together, and responses carry their address.
     - SRAM unit tests (tb/unit/sram) with resets in mid-traffic
   * - R6
     - With the reference lost and the VCO 1% off, the flywheel drifts
       10 ms a second against the PPS, so some seconds give two maps or
       none.
     - medium
     - While the reference or a PLL lock is lost, every deglitched PPS edge
       is the boundary. The flywheel is used only when the PPS is missing.
     - directed/reference_loss and reference_loss_slow (PLL 1% fast and
       1% slow, one map per PPS second, realigned after the return)
   * - R7
     - A commit reaches the corr domain 0.4 ms before the boundary, after
       the next second's first interval was evaluated, so the model and the
       RTL can disagree on which second used it.
     - medium
     - Commits are latched at one slot per second, and each header carries
       the sequence number of its model.
     - commit_latch (commits 20 us either side of the latch slot, 24 maps
       bit-exact); a commit at the slot has a free order
   * - R8
     - Written with the * operator, the 688 small lag products map to
       MULT18X18D against 156 on the device, and -nodsp turns the real
       multipliers into 20,000 LUTs.
     - high
     - Lag products are selected partial products. CI checks the
       netlist's MULT18X18D and EBR counts against the specification.
     - make primitives and make primitives-star in CI (42 MULT18X18D on
       the planted copy, check fails as it must)
   * - R9
     - With the SRAM clock forwarded in phase, the address changes 0.28 ns
       after the clock at the SRAM, and read capture misses setup by 0.9 ns.
       A separate capture phase conflicts with the shared IOLOGIC clock.
     - high
     - Forward the clock inverted through ODDRX1F, capture read data at the
       fourth edge after the launch, and keep one turnaround cycle per slot
       group.
     - SRAM model enforcing the cycle rules in every run; budget in
       doc/sram_budget.rst from the speed-8 database (routed pad delays
       not yet read)
   * - R10
     - The lag array needs about 6,300 LUTs per track, so the image is near
       65,000 LUTs at 128 lags against a plan sized at 60%.
     - medium
     - Time one cell and one readout tree out of context first and size the
       closure plan from it.
     - runs/ooc-lag-array.md (cell 138 LUTs, 198/195 MHz; tree 437/452 MHz)
   * - R11
     - At 140 lags a lane needs 560 coherent entries against 512, and
       doubling the depths would need 232 EBRs of 208.
     - medium
     - Memories are parameterized by lag count; at 140 lags the coherent
       banks use three 1024 x 18 EBRs and the power buffers six.
     - unit syntheses at 140 lags (lag array 0/0, track_dsp 37 EBR and 18
       MULT18X18D); not yet in CI

2 Second reading of the plan
============================

A second reading of the plan found the cases in the following table.
Each has a directed test or a rule in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A marker one sample late confirms the lock by its deviation, but a
       marker-to-marker count of 40,000,001 would flag and re-acquire all
       tracks, so a board with this PPS phase re-acquires again and again.
     - high
     - A locked stream is judged only by its marker's deviation. The
       marker-to-marker count is reported and takes no action.
     - directed/pps_at_sample_edge
   * - S2
     - When the window start falls at a group boundary, the next group needs
       a word the reader has passed, so one read per group either loses
       samples or falls behind its prefetch.
     - high
     - A reader queues two reads in a group where its window steps. With
       all four stepping, a group takes 13 of 13.33 SRAM cycles.
     - directed/falling_delay and main_path (no invalid line sample, maps
       bit-exact)
   * - S3
     - After a clock loss, two streams are aligned provisionally one sample
       early and one late, and the next markers deviate by one slot each,
       which the tolerance accepts. The tracks then differ by two samples.
     - high
     - The first marker after a provisional alignment sets the mapping
       exactly. The tolerance applies only to mappings set by a marker.
     - directed/fe_up_stop (provisional, then exact at the next marker);
       skewed arrival of two streams not yet tested
   * - S4
     - The spacecraft steps the PPS by 100 us. Markers now arrive 4,000
       slots early and overflow the 2,048-sample FIFO every second.
     - high
     - Two successive out-of-window PPS edges P slots apart move the
       flywheel to the PPS, flag that second and re-acquire all streams.
     - directed/pps_step
   * - S5
     - While PLL A relocks it overshoots, so a host write can corrupt a
       configuration bit and a PPS can miscount the second, and neither is
       restored by the next PPS.
     - medium
     - Keep the configuration and the second count where an in-range clock
       holds them, and reset the PLL domains when lock returns.
     - not built: configuration and second count still live in the PLL
       domains

3 Changes found during design
=============================

The following table lists the cases found while the units were built and
integrated, with the change each one made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The lag arrays held 51,400 flip-flops, and the whole image 82,474 of
       the device's 83,640, so the design could not be placed.
     - high
     - Each cell's accumulator ring and dump stages moved into distributed
       RAM (16 TRELLIS_DPR16X4 per cell). The arrays now hold 18,900
       flip-flops and the image 49,990.
     - runs/ooc-lag-array.md; make synth
   * - D2
     - A read response that arrives after its slot has the same ring address
       as a request one ring lap later, so an address compare alone takes a
       stale word as valid.
     - high
     - Responses are paired with requests by order, and the address is
       only a check.
     - formal/murphi (counterexample C1); SRAM unit tests
   * - D3
     - With a prefetch of three slot groups, a read queued late in a group
       waits behind the turnaround and the next write, and misses its slot.
     - medium
     - Readers prefetch eight groups.
     - formal/murphi (C2); falling_delay
   * - D4
     - A read queue of one group overflows when two groups' reads bunch.
     - medium
     - The read queue holds two groups of reads.
     - formal/murphi (C3); SRAM unit tests
   * - D5
     - Readers fetched ring words older than their realignment, including
       words never written since power-up (42,813 reads in main_path).
     - low
     - A word is fetched only when its last sample can be valid.
     - SRAM model's never-written check in every top-level run
   * - D6
     - A path reset changed CE#, WE#, the address and the DQ drive at the
       SRAM pins asynchronously, so the SRAM saw setup and hold violations
       and a write launched just before the reset lost its data.
     - medium
     - The SRAM pad registers use synchronous set and clear, and a write
       launched before a reset completes its data cycle.
     - SRAM unit tests sram_reset_sram_mid_traffic,
       sram_reset_corr_mid_traffic and sram_reset_both
   * - D7
     - The image packed at 81.7% of the LUT sites, 19,554 of them in
       distributed RAM, and neither router converged. Half of that RAM was
       the lag cells' dump stages, and every reflected sample fanned out to
       43 cells through eleven group registers.
     - high
     - Each cell delays the reflected stream by one slot and has four line
       stages, so the cells dump one after another through the OR tree into
       one EBR per track, and the dump RAM and read token are gone (344
       TRELLIS_DPR16X4 fewer per track). The design now needs a strobe
       exactly every third cycle, which a simulation check enforces.
     - tb/unit/lag (29,352 checks); make sim; runs/ooc-lag-array.md,
       section 6; runs/pnr-2/record.md
   * - D8
     - One strobe a cycle late breaks the cells' one-slot delay. The check
       in lag_correlator reported it with $error, which stops Verilator but
       lets an Icarus run exit with success.
     - low
     - The check is fatal in every simulator.
     - make sim-icarus; tb/unit/lag --sim icarus
   * - D9
     - An upset in the timeline's one-hot phase ring breaks the three-cycle
       strobe cadence, and with it the lag arrays, until the next reset.
     - low
     - None yet. It affects every corr-domain unit, predates the staggered
       dump and is listed in the README's known issues.
     - none
