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
     - Judge every marker's position and the stream's FIFO fill at each
       boundary, re-map a stream whose fill changed, hold an early marker
       at the FIFO head, align a returning stream provisionally and confirm
       it at its next marker.
     - directed/fe_up_gap4, directed/fe_dn_return_after_pps (flags and
       realignment checked); directed/fe_up_runt (the runt re-mapped at
       the next marker with REACQUIRED); directed/runt_worst_case (a runt
       and a lost pulse on opposite streams, each re-mapped at its next
       marker, every unflagged map within one sample)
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
     - A locked stream is judged by its marker's deviation and its FIFO
       fill. A one-slot deviation with an unchanged fill confirms the lock,
       and a changed fill re-maps the stream. The marker-to-marker count
       is reported and takes no action.
     - directed/pps_at_sample_edge (one-slot deviations confirmed, no
       flag); the tolerance alone would allow two samples (specification
       6.5), and directed/runt_worst_case shows the fill check re-mapping
       both slipped streams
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
       exactly, and the stream's FIFO fill is taken there. The tolerance
       applies only to mappings set by a marker.
     - directed/fe_up_stop (provisional, then exact at the next marker);
       directed/skew_return_s3 (both front ends back with moved edges, each
       provisional alignment one sample off and corrected by marker 3,
       every later map bit for bit)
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
     - The clock monitor holds COH_BLOCKS, SEC_INTERVALS, POWER_SHIFT and
       the second count on mon_clk, and the corr domain takes its frame
       values from that copy. Writes are refused while PLL A is unlocked.
       When both locks return, corr and sram are reset for 16 mon_clk
       cycles (steering kept), corr reloads the held count and ctrl
       refreshes its frame registers from the held copy (specification
       13.5).
     - directed/pll_relock and pll_relock_b; reference_loss and reference_loss_slow, whose
       relock now passes through this reset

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

4 Review of the changed units
=============================

The snapshot, the steering model store, the SRAM command stage and
clock-stop reset, and the reset plan were reviewed from the requirements,
the README's known issues and the text of commit 5527c0b: the
specification's sections 3.5, 4.2, 7, 9, 11, 12.3 and 13 and the interface
document's sections 2.3, 3.2 and 4. Concrete cases were worked through that
text cycle by cycle. The RTL was not read and no run was made for this
review. Test and model-checking descriptions were read only to name covers.
The following table lists the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Track 0 has had seven commits, so commit_req and commit_ack are both
       1 and sequence 7 is in force. A corr reset (the rule of specification
       section 14.3 resets the PLL domains when lock returns) clears
       steering. If commit_ack resets to 0, steering sees the request differ
       after the release and latches sequence 7 again. After six commits
       both toggles are 0 and the track runs on the zero model (window 0)
       until the host commits. A commit in flight at the assertion (request
       0, acknowledge still 1) is acknowledged by the reset and never
       latched, although SEQUENCE counts it. The model cannot tell which of
       the three happens.
     - medium
     - In the third cycle after a corr release, steering takes the bank
       named on commit_bank as pending whatever the toggles show, and loads
       its acknowledge from the synchronized request. The last committed
       model, delivered or in flight, is then latched at the first prepare
       slot without the host. Name and toggle change together after the
       copy. The store is loaded with zeros at configuration, when bank 0 is
       named, so the zero model remains only then (specification section
       4.2).
     - directed/reset_corr (one commit before the reset and one during it,
       sequence 2 after the restart). A reset after an even number of
       commits with none during it is not tested.
   * - F2
     - Commit 5 of a track sits in bank 1 and was acknowledged after this
       second's latch slot, so corr holds bank 1 for the next latch. A ctrl
       reset restarts the sequence numbers. If the bank turn follows the
       sequence number, commit 1 after the reset is copied into bank 1, and
       a latch slot inside its 133 ns copy takes DELAY from one model and
       DELAY_RATE from the other. Four commits that wait behind an
       unacknowledged one and each take the next bank reach the named bank
       in the same way. Sequence numbers also repeat, so after three new
       commits a header showing 3 can mean either model.
     - low
     - The turn does not follow the sequence number. A commit is copied
       into the bank after the one named last, a commit that replaces a
       waiting one into the same bank, and the turn, name and toggle take no
       ctrl reset, so no commit writes a bank that a latch can read. The
       sequence counter is cleared by the reset, as the interface's
       steering registers require, and specification section 4.2 now states
       the bank rule and that a sequence number identifies a model only
       among the commits since the last ctrl reset.
     - directed/reset_ctrl and reset_ctrl_ready (SEQUENCE reads 0 after the
       reset and every map keeps the model sent before it);
       directed/commit_after_ctrl_reset (commits before and after a ctrl
       reset, sequence numbers from 1, the waiting model replaced)
   * - F3
     - Before a ctrl reset, DELAY_RATE_LO of track 2 holds 0x00010000 (one
       sample per interval). After the reset the host writes DELAY and LEAD,
       reads DELAY_RATE_LO as zero and commits. Section 4.2 says that a
       staging word reads as zero until written, but not that the commit
       copies zero. A copy of the raw distributed RAM gives a window that
       drifts 1,000 samples a second while every register read shows a
       fixed delay.
     - low
     - The commit copy reads each staging word through the same
       written-since-reset mask as a register read. Specification section
       4.2 and the interface's steering registers now say so.
     - directed/commit_after_ctrl_reset (track 0 commits only DELAY and
       LEAD after the reset, the other words committed as zero)
   * - F4
     - Section 9.4 gives steering eleven cycles per evaluation, eight of
       them model words, while section 4.2 protects only the last two named
       banks. If each interval's evaluation reads the latched bank, then
       after sequence 10 is latched from bank 2 the commits 11 to 14 of the
       same second (banks 3, 0, 1 and 2) overwrite bank 2 in mid-second.
       DELAY_ACCEL, DOPPLER_RATE and LEAD then change at an interval
       boundary that no latch marks, and the header still shows sequence
       10.
     - medium
     - The latch copies all eight words into corr registers and every
       evaluation reads only those, which specification sections 4.2 and
       9.4 now state. commit_latch was not extended with four commits after
       one latch slot.
     - directed/commit_four_per_second (four commits of a track in one
       second, the fourth used from the next)
   * - F5
     - sram_clk stops low for 40 ns (five cycles), which leaves no gap of
       8 corr_clk cycles in the activity samples. The SRAM makes its next
       edge during the stop, so the first capture after the return takes the
       next read's word under the earlier read's tag. Four direct samples of
       one track enter the lag line valid and wrong, with no flag unless PLL
       B also reports a lock loss. The statement that a clock toggling at
       least every 75 ns is not seen as stopped is also too wide. Eight
       cycles are 66.7 ns, so gaps from about 60 ns are seen in some phases,
       and a stop that ends before the reset asserts (92 to 108 ns) lets the
       reset meet a running sram_clk, the setup-window case of known issue
       15.
     - medium
     - The clock monitor holds sram_rst_n low while PLL B is unlocked and
       releases it by the power-up rule, so a lock loss is a path reset
       within three mon_clk cycles. The assertion of any path reset drops
       every word that the readers hold. The stop detection asserts after
       five quiet samples, 58 to 75 ns after the last edge, and
       specification section 7.7 gives the band that is not seen (gaps
       below 25 ns never, from 50 ns always) and the limit of the cover (a
       lock loss reported within about 0.3 us of the stop).
     - sram_clock_short_stop (stops of 8 to 16 ns, reset 300 ns later),
       sram_clock_hold_low; planted fault held_words_kept
   * - F6
     - By the table of section 7.6 a reader compares each response with its
       oldest awaiting request and drops any other address. If one response
       is lost, for example to a runt sram_clk pulse while PLL B loses lock,
       every later response of that track is dropped, the 16-entry request
       list fills within 16 groups (1.6 us), and the track's direct samples
       stay invalid (SRAM_DROP and INVALID) until the next path reset, which
       in the current RTL may never come. The credit rule of section 7.5
       counts reads already launched. If launched means the pad stage, the
       two select stages and the registered test leave three reads uncounted
       against two spare entries. The pipeline model predates the command
       stage.
     - medium
     - The controller already counted reads from their select. Section 7.5
       now says so and derives the two spare entries from the registered
       count and test. A stray response (any address other than the oldest
       awaiting request's) raises a path reset, as a write-queue overflow
       does, so a lost response costs one realignment. The message and
       pipeline models were not changed or rerun for this.
     - sram_credit_stall, sram_lost_response; planted fault stray_kept
   * - F7
     - The host arms SNAP_SECOND = 1,000 at SECOND 998, and a corr reset
       follows at 999. Tags restart at 1, so the capture waits about 1,000 s
       and then takes second 1,000 of the new count, and done gives no sign
       that the data are not of the second asked for. An arm with a mistyped
       tag (0x12C00 for 0x12C) waits 21 hours. In both cases writes of 0 or
       1 to SNAP_CONTROL are ignored while armed, and only a ctrl reset,
       which the host cannot cause, cancels the arm.
     - medium
     - A write of 0 to SNAP_CONTROL[0] while armed cancels the arm, through
       the unit's cancel input. An accepted arm whose capture has not
       completed when the corr domain is reset ends as missed, so a tag is
       never matched against a count that restarted. The register file does
       not yet drive the cancel input.
     - tb/unit/snap cases corr_reset, cancel_wait and cancel_capture, and
       the model's SnapControl tests
   * - F8
     - A capture ends with SNAP_STATUS 0x0F after a fe_up stop, and corr
       raises its acknowledge. A corr reset 10 ns later clears the
       acknowledge and the held result together. If ctrl's two flops already
       hold the acknowledge, done is set with SNAP_STATUS 0 over a buffer
       whose direct words are zero. If ctrl misses the short acknowledge,
       the arm stays set and the capture is repeated in the restarted count
       over a complete snapshot.
     - low
     - The result registers take no reset and load only between taking a
       request and raising the acknowledge, so they stay stable while an
       acknowledge can be seen. With the rule of F7, a lost acknowledge
       ends the arm as missed.
     - none (the model's SnapControl test of a corr reset after done; no
       RTL case places a corr reset on the acknowledge)
   * - F9
     - Section 3.5 and interface section 3.2 say that a word read within
       0.1 us of its write returns either value. The buffer's ports run on
       unrelated clocks, and the EBR does not define the data of a read that
       meets a write to the same address on the other port, so bits of both
       words can be returned.
     - low
     - Specification section 3.5 and interface section 3.2 say that such a
       word is undefined and keep the rule that the host reads after done,
       and interface section 6 gives the same rule.
     - directed/snap_read_collision (a word served within 0.4 us of its
       write is undefined and not compared, every other word old or new by
       its time, all words exact after done; in simulation the inferred
       buffer returns the old or the new word)
   * - F10
     - With the snapshot wired into the image, section 9.1 still gives it as
       not wired, section 11.3 as 0 instances, and the README as not built
       (known issue 9). Section 17.2 lists four SRAM unit tests as failing,
       while the unit testbench reports all 15 passing. Section 13.1 leaves
       the sram_clk stop out of the path reset's sources, and section 13.4
       gives five ctrl copies without the snapshot's, no local copies in the
       delay line against section 7.7, and reset statistics of commits
       e9645e4 and 162d211 only. The current reset tree and unit list cannot
       be verified from the text.
     - low
     - Bring those sections and the README up to the wiring commit, and
       rerun the reset statistics on the current image.
     - none

The cases in the following table were worked through the same text and
hold. Each names its test where one exists.

.. list-table::
   :header-rows: 1
   :widths: 5 25 70

   * - Id
     - Case
     - Result
   * - H1
     - commit while steering reads a bank
     - Commit n is copied into bank n while a latch can read only bank n - 1
       or n - 2, and a name that arrives in the latch's eight cycles waits
       for the next latch (commit_latch tries 20 us either side, not the
       same cycle).
   * - H2
     - two commits in quick succession
     - The second commit's word reaches ctrl about 0.4 us after the first,
       against a toggle round trip of under 0.2 us, and one that still waits
       is sent after the acknowledge, so the later model is latched and
       SEQUENCE counts both (main_path).
   * - H3
     - ctrl reset while a commit crosses
     - The bank name and request toggle take no reset, so the model in
       flight lands once, and the host sees requests refused for up to
       0.3 us after the release.
   * - H4
     - ctrl reset during a capture
     - The request level drops with the reset and corr stops within three
       corr_clk cycles, well before the host's next arm 0.3 us after the
       release (tb/unit/snap case ctrl_reset).
   * - H5
     - SNAP_SECOND and SNAP_OFFSET written while armed
     - corr takes the copies that ctrl made at the arm, so the capture does
       not change (tb/unit/snap case offset_zero).
   * - H6
     - PPS or boundary as the arm crosses
     - An arm taken in the cycle in which the count changes is reported
       missed, and one taken a cycle earlier starts at that boundary and not
       a slot later, provided the compare and the start test read the same
       count register. No test places an arm within 8 slots of a boundary.
   * - H7
     - sram_clk stop longer than the detection time
     - The path reset asserts while the clock is stopped, the sram domain
       stays in reset through the return, and the readers realign at ready,
       so the host sees INVALID for 512 + w slots and no wrong word
       (sram_clock_hold_low, which also shows the activity flop running
       through the path reset).
   * - H8
     - stop that ends before the reset asserts
     - The wrong word reaches a reader about 50 ns after the return, but
       ready rises again within about 0.2 us and the word's slot is eight
       groups later, so its samples are older than the realignment and
       invalid.
   * - H9
     - sram_clk toggling slowly
     - By the interface's SRAM budget, capture at the fourth edge keeps hold
       down to 66.7 MHz (margin 7.5 - T/2 ns). Below 90 MHz a group's nine
       cycles no longer fit in 100 ns and the write queue overflows into a
       path reset, and the PLL B lock loss sets REFERENCE, so every such
       second is flagged.
   * - H10
     - corr reset while sram_clk is stopped
     - The path reset clears the running level asynchronously, so after the
       corr release the path is not taken as ready until sram_clk returns.
   * - H11
     - first slot after a reset, datapath without reset
     - Cell c's line valid bits leave reset at R + 3 + c, before the first
       strobe reaches it at R + 5 + 3c, and the first coherent block and
       first power pass write instead of adding, so no unreset register
       reaches a map.
   * - H12
     - release edges one cycle apart in the corr domain
     - The alignment sends strobes from R + 2, no earlier than the units
       that take them (delay-line input stage and steering at R + 1, lag
       arrays and DSPs at R + 2), and the units released at R + 1 send only
       levels (steer_next, frame_cfg), so no first event is lost.
   * - H13
     - track input stages without reset
     - Their strobe bits are cleared by configuration before the first
       reset, and corr_clk runs through any later reset for longer than
       their two stages, so no stale strobe reaches a lag array.
   * - H14
     - snapshot word against the QSPI dummy cycles
     - A READ's first word has 16 SCK cycles (320 ns at 50 MHz) against the
       230 ns round trip of interface section 2.3. The buffer's two-cycle
       read with one register at each end matches the map's four cycles,
       and five more ctrl_clk cycles would still fit.

5 Review of the held configuration, fill check and register folding
====================================================================

The frame registers and second count held in the clock monitor, the fill
check of the alignment and the register folding step of the flow were
reviewed from the requirements and the text of commit c7af5be: the
specification's sections 2.2, 6.5, 6.6, 11.5 and 13.5 and rows X9 and X28
to X30 of section 12.3. Sections 4.2, 4.3, 6.3 and 14.2 and the interface
document's sections 2.1 and 4 were read only where a case needed a figure
from them. Concrete cases were worked through that text. The RTL was not
read and no run was made for this review. The test table of section 17.2
was read only to name covers. The following table lists the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The reference and the PPS are lost together for 60 s, as in a
       receiver outage, and PLL A loses lock. The corr domain sets a
       PPS_MISSING boundary every P + P/32 slots and counts each one, so it
       issues about 58 maps, while the monitor counts PPS edges only and
       keeps the count it held at the loss. After the relock the corr domain
       takes the held count, so the next 58 tags repeat tags already issued.
       MAP_SECOND steps back and an arm of SNAP_SECOND can match two
       seconds. With the PPS present
       and corr_clk 5% fast, each PPS edge comes after the flywheel boundary
       and sets a short second (section 6.3), so two tags are counted per
       edge, against the row L to K - 1 of section 13.5 and the "one map per
       PPS second" of section 14.2.
     - high
     - A tag must never repeat. From the loss on, the monitor counts the
       PPS edges and every corr boundary that no edge accounts for (the
       flywheel's), taking a step of 1 to 3 in the corr count as that many
       boundaries (section 13.5). A corr_clk that stops during the loss
       reports no boundary, and the tags after the relock then run one low
       per missed edge (README known issues).
     - directed/reference_loss_no_pps (one missing edge inside a loss,
       every tag once) and the clock monitor bench;
       directed/reference_loss_fast (corr_clk 4% fast, two tags per
       edge); a long outage is
       not run
   * - G2
     - A WRITE frame from address 0x04 delivers COH_BLOCKS, SEC_INTERVALS
       and POWER_SHIFT eight SCK cycles (160 ns) apart, and the two-flop
       request crossing serves them 143 to 177 ns apart. The X28 round trip
       (two flops each way and a register at each end) takes up to about
       150 ns with mon_clk 25% slow. Sections 12.3 and 13.5 do not say what
       a write served while the previous transfer is unacknowledged does. If
       it is dropped, the corr domain keeps the old SEC_INTERVALS while the
       register reads the new one, so P is not what the host reads back,
       and a later relock loads the old value into the register.
     - medium
     - A write served while a transfer waits marks the copy stale, and ctrl
       sends its current three registers after the acknowledge, so the held
       copy always ends equal to the registers. The 0.1 to 0.4 us of section
       2.2 is derived with one such wait.
     - none (directed/power_shift_mid_run does not say that it writes the
       registers in one frame)
   * - G3
     - The host sets SEC_INTERVALS to 10 for a test, and a ctrl reset
       follows. SEC_INTERVALS reads 1000 while the corr domain goes on with
       10 (interface document section 4), which section 13.5 does not state.
       Its table takes the held copy from each served write "as written",
       while X28 carries 74 bits, which suggests all three registers. If a
       transfer carries all three, the next write of POWER_SHIFT alone also
       sends SEC_INTERVALS = 1000 and changes P. If it carries one,
       SEC_INTERVALS stays 10 in the corr domain until a relock loads 10
       back into a register that read 1000.
     - low
     - On every ctrl release the frame registers are loaded from the held
       copy, as at the follow step, so a ctrl reset changes no frame value
       and a register always reads what the corr domain uses. Row X28 says
       whether a transfer carries one register or all three. Sections 13.2
       and 13.5 and the interface's ctrl reset row say the same.
     - none (directed/reset_ctrl writes no frame register before its reset,
       by its description)
   * - G4
     - Section 2.2 sets the prepare slot at least 512 slots before every
       restart, but during a loss a PPS edge restarts the timeline 32 slots
       after itself. With corr_clk 1% slow, every edge comes about 360,000
       slots before the second's latch slot, so the restart has no prepare
       slot. With corr_clk 1% fast, the edge comes 400,000 slots into the
       run-on, after the latch slot, and the moved expected edge that section
       6.3 names as the prepare slot lies 850,000 slots later. Without an
       edge, that slot is 32 slots before its own boundary. After a relock,
       a PPS edge less than about 12 us after the release gives the
       acquisition under 512 slots, although section 13.5 latches the model
       named last at the prepare slot of K + 1. The text does not say which
       model and window the first interval of such a second uses, while
       header words 12 and 13 are defined for it.
     - medium
     - State what a restart with less notice does, for example that the PPS
       edge is its prepare slot, and derive the notice that the latch, the
       evaluation and the delay-line readers need. If they need 512 slots,
       the acquisition after a release takes only a PPS edge at least
       12.8 us after it.
     - directed/reference_loss and reference_loss_slow restart this way
       every second and pass, so the RTL and the model share a rule that is
       not written down. The acquisition after a release: none.
   * - G5
     - Under the flywheel B is set from the previous boundary, and a PPS
       edge anywhere in the +/-4-slot window confirms it. B then follows a
       confirming edge by 0.76 to 1.04 us, not 0.86 to 0.94 us. With the
       edge 4 slots late against the flywheel, a write with t_w at PPS edge
       k + 0.39 us reaches the corr domain up to 0.79 us after the edge,
       which can be after B (0.76 us at the least), and then applies from
       second k + 1, where section 2.2 gives k.
     - low
     - Give B's range for the whole window and move the first threshold to
       t_w before PPS edge k + 0.35 us. The second threshold (1.0 us)
       holds, since the earliest arrival at 1.1 us follows the latest B.
     - none
   * - G6
     - Section 2.2 says that the model takes no write within 2 us of a PPS
       edge, yet directed/power_shift_mid_run, the only case of the rule,
       writes POWER_SHIFT 310 ns and 1,110 ns after an edge and compares
       header words 10 and 11 bit for bit. A write "of second s" is also not
       tied to the PPS edge or to B. Counted from the edge, the write at
       310 ns belongs to second k and the model applies it from k + 1,
       while the rule applies it from k.
     - low
     - Give the model the rule in terms of t_w. A write applies from second
       k when t_w is before PPS edge k + 0.35 us (G5) and from k + 1 when it
       is 1.0 us or more after the edge, and compared cases keep their
       writes out of the band between.
     - directed/power_shift_mid_run (listed miss)
   * - G7
     - A runt edge on fe_up_clk falls 20 slots before the boundary, after
       the marker was written and before the decision. The decision finds
       the fill changed and re-maps the direct stream to that marker, and
       the new fill is taken at the boundary, after the runt. Every later
       direct sample is delivered one slot late (u = +1), each later marker
       deviates by one slot, which the tolerance accepts, and the fill stays
       equal, so no later second is flagged. A lost fe_dn_clk pulse in the
       same window of another second gives v = -1, and every later map then
       has E = 2 without a flag until either stream slips again. Section 6.5
       lists the case as outside the bound and gives no rule for it. The
       window, from the marker's write to the boundary, is about 32 slots
       (0.8 us) a second.
     - medium
     - Take the mapping's fill at the slot in which the marker was written,
       from a record of the fill over the last 56 slots (the 48-slot
       acceptance window and the 8 slots to the boundary), and use the same
       slot when a zero deviation confirms a provisional mapping.
       A slip after the marker then shows as a changed fill at the next
       decision, which re-maps the stream and flags that second as for any
       other slip.
     - directed/slip_before_decision
   * - G8
     - Section 11.5 keeps a flip-flop with a second load in the fabric and
       folds the others, but a MULT18X18D input register and an EBR output
       register act on the whole port. A 16-bit signed operand drives bits
       16 and 17 of an 18-bit port from bit 15, and bit 15 also feeds a sign
       test. By the rule bits 0 to 14 are folded and bit 15 stays, so bits
       15 to 17 pass two registers and the others one, and each product
       takes the sign of the previous operand. tb/unit/pack checks a probe
       netlist, and the text does not say that the image's netlist after
       the step is simulated.
     - medium
     - A port is folded only when the register of every bit can move, sign
       and constant bits included, and those bits are then driven from the
       register's input side. Otherwise the whole port stays unregistered in
       the block. The netlist smoke test of the release runs on the netlist
       after the step, and the probe has a port with one bit that cannot
       move.
     - none (the probe of tb/unit/pack is not described)
   * - G9
     - Section 11.5 says that make synth folds the multiplier registers
       only (--skip ebr), since folding the EBR ports left 17 to 34% of the
       block RAMs overlapping. A later paragraph says that on the same
       netlist (commit 121750f) the step folded 115 EBR read ports and
       removed 7,000 flip-flops, and lists which EBR ports stay at NOREG.
       The accumulators' read-modify-write through block RAM is one of the
       four hard paths of the requirements, and a NOREG read takes 4.26 ns
       of the 8.33 ns period against 0.72 ns, so the text does not tell
       which timing the placed image has on that path.
     - low
     - State once what the image folds and which EBR ports stay at NOREG,
       with the commit, and remove the older paragraph and the repeated
       sentence on latency.
     - none
   * - G10
     - A clock whose FREQUENCY line is missing from the LPF, or whose net
       is renamed, is timed in the placing run at nextpnr's default target
       of 12 MHz, and its report line reads "PASS at 12.00 MHz".
       scripts/route_clocks.py copies that target, the routing run meets
       it, and make pnr passes with fe_up_clk, for example, unconstrained at
       40 MHz. The script stops only when the log names no clock at all.
       The routing run also reads its settings from the placed netlist,
       which keeps the placing run's timing allowance unless it is removed,
       and the text names no check that it is gone, which the requirements'
       "no allow-fail option" needs.
     - medium
     - route_clocks.py compares the clocks and targets of the log with the
       clock table of section 12.1, every clock present at its own
       frequency and no other, and stops otherwise. The routing run stops
       when its settings allow a timing failure. Each check is shown to fail
       once on a copy with one FREQUENCY line removed and on a netlist that
       keeps the allowance.
     - none

The cases in the following table were worked through the same text and
hold.

.. list-table::
   :header-rows: 1
   :widths: 5 25 70

   * - Id
     - Case
     - Result
   * - J1
     - fill sample edge against synchronizer spread
     - The sample edge reads the value held after the edge that follows the
       step edge. A step resolved on either of two adjacent edges is then
       new, and the next step, three edges later, is still old, so the fill
       is constant whichever of the two edges the sample edge was chosen
       from. A spread of more than one edge (about 8 ns of wander) would
       change it.
   * - J2
     - relock duration
     - 4 + 16 cycles to the release, about 5 until the monitor sees it and
       32 to the follow step make about 57 mon_clk cycles, 0.92 us at
       62 MHz and 1.23 us 25% slow, as section 13.5 gives.
   * - J3
     - 96-cycle look-back at a loss
     - The monitor takes an edge about 0.1 us after the pin, and the corr
       boundary (0.86 to 1.04 us, G5) reaches the held copy through X29
       about 0.1 us later. That is 59 to 65 cycles after the monitor's edge
       at 62 MHz and 44 to 48 cycles 25% slow, inside 96.
   * - J4
     - folded flip-flop count
     - With 16-bit operand registers, 128 x 16 + 72 x 36 = 2,048 + 2,592
       = 4,640 flip-flops, and with the 2,360 at the EBR ports 7,000, as
       section 11.5 states.
   * - J5
     - write refusal before a clock leaves its range
     - Writes are refused about 0.1 us after LOCK falls and a write served
       before that reaches the held copy within 0.2 us, and the corr copy
       through X9 some 50 ns later, all inside the 1 us for which PLL A is
       assumed to stay within 1%. The assumption itself is not checked.

6 Review of the request buffer, status copies, relock count and markers
=======================================================================

The SRAM read schedule, the per-second status copies and map hold, the held
second count and relock close, the marker rules and the monitor's output
levels were reviewed from the requirements and the text of commit 3c1a2d6:
the specification's sections 3.3, 6.2 to 6.6, 7.1, 9.3, 12.3 and 13.5 and
the interface document's sections 2.2, 3.1 and 4. Sections 7.4, 14.2, 16.2
and 16.4 and the interface document's sections 6 and 7.2 were read where a
case needed a figure from them. Concrete cases were worked through that
text in slots and cycles, at the smallest and the default frame and at both
ends of mon_clk. The RTL was not read and no run was made for this review.
The test table of section 17.2 was read only to name covers. The following
table lists the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - Default frame, PPS 25 us late from edge 3 on. The last pass of tag 3
       ends about 1,605 slots after tag 4's reflected start, so tag 3 is
       swapped in about 15 us after the restart that cuts tag 4 at 1,000
       slots. Tag 4 (header only) completes just after it and is held. The
       first request of tag 5 comes one interval and 226 slots after the
       restart (1.006 ms), so the 65,535-cycle limit swaps tag 4 in first,
       546 us after tag 3. Four maps take 1.33 ms of the bus at 50 MHz
       (section 16.1), so a host that starts at the MAP_SECOND change reads
       track 0 (333 us) and loses tracks 1 to 3 of tag 3. Section 9.3 and
       interface section 3.1 promise about one interval, which holds only
       for COH_BLOCKS below about 110.
     - medium
     - Drop the cycle limit, so a held map is swapped in only by the next
       request, which a running timeline issues within one interval and
       226 slots of the restart (a relock keeps the hold, as now). Interface
       section 3.1 and the "map read across a buffer swap" row then state
       1 ms at the default frame, in which a 50 MHz host reads three of
       the four maps.
     - none (directed/pps_step_late reads headers only)
   * - K2
     - PPS 2.5 us (100 slots) late from edge 3 on. The move cuts a second
       of 100 slots, less than the 226 slots after which the status copy of
       the second before it is taken. The whole second ended by the
       flywheel then carries the short second's status (REACQUIRED of the
       move, its deviations and counts) instead of its own PPS_MISSING,
       and the short second has no map, so the move's REACQUIRED and the
       short second's tag appear nowhere. Any late step of 5 to 225 slots
       (0.13 to 5.6 us) does this.
     - low
     - Fixed differently: each track keeps the status of the last 16
       seconds from their ends and every map copies its own tag's entry; a
       second without a whole block gets a header-only map shown over the
       bins of the map before it, and a decision for the second after the
       running one waits for that second's start (sections 9.3 and 14.2).
       The low three bits of each second's tag travel with its blocks, so a
       restart between a second's first whole block and its first lag sum
       no longer moves its tag, and a second whose only interval such a
       restart cuts gets a header-only map as well.
     - directed/pps_step_short_76, pps_step_short_144,
       pps_step_short_188, pps_step_short_188_maps, pps_step_short_200,
       pps_step_short_208, pps_step_short_250 and reference_loss_fast
   * - K3
     - Clocks present, a runt edge on fe_up_clk (u = +1) and a lost
       fe_dn_clk pulse (v = -1) in second s, and PPS edge s + 1 missing.
       The decision takes no marker, so no fill check is made (section 6.2),
       and second s runs from the slips to its end with E = 2 while
       carrying only PPS_MISSING and state 2, which section 6.5 does not
       list among the flags that mark a misaligned second. Before the
       change a missing marker unlocked the stream. A PPS outside its
       window gives the same.
     - medium
     - Check the fill at every decision outside a loss, with or without a
       taken marker. A changed fill at a decision without a marker unlocks
       the stream (NOT_LOCKED, samples invalid) until the next taken marker
       acquires it, so no second with a slip is left with PPS_MISSING
       alone.
     - none ("PPS missing outside a loss" is planned)
   * - K4
     - The PPS is absent for 110 s with every clock present. The write
       count that each marker carries has 32 bits (section 9.4) and wraps
       every 2^32 samples (107.4 s), so the next taken marker's count reads
       4,400,000,000 - 2^32 = 105,032,704 instead of stopping at
       2^32 - 1 as section 6.4 states. The stop can never be reached.
     - low
     - The corr domain counts the boundaries since each stream's last
       taken marker and reports 2^32 - 1 once that count times P reaches
       2^32. Below that the 32-bit difference is exact.
     - none
   * - K5
     - The reference is lost for 10 s while every PPS edge rings as in
       directed/pps_ringing (150 ns high, 40 ns low, high again). The
       monitor takes a rising edge after any low sample once the level has
       been high for 4 cycles, so it takes two edges a second, while the
       corr deglitch (8 cycles, 66.7 ns) rejects the 40 ns low and sets one
       boundary. One edge of each pair has no boundary and still adds one,
       so the held count is 10 above the corr count at the arm step, and
       every tag after the relock is 10 higher. MAP_SECOND jumps, tags stop
       counting seconds, and an arm for a tag in the gap ends missed. A
       single 52 to 58 ns glitch at mon_clk 77.5 MHz (taken after 51.6 ns,
       rejected by corr) adds one in the same way.
     - medium
     - Fixed as proposed with 8 samples a level: the monitor takes a rising
       edge after 8 low and 8 high mon_clk samples (seven periods, 90 ns at
       77.5 MHz, over the 80 ns corr deglitch at corr_clk 20% slow), and a
       pulse that only corr takes is counted as a boundary without an edge
       (section 13.5).
     - relock_ringing, relock_ringing_two_edges, relock_glitch and the
       monitor unit testbench
   * - K6
     - After a reference loss both locks have been held for 256 cycles,
       and a PPS edge reaches the monitor 0.3 us before the arm step. The
       monitor counts it, so K = s + 1, but its boundary (32 slots, 0.8 us
       after the edge) would fall after the relock reset, which comes 4
       cycles after the arm. Tag s is neither ended by a boundary nor
       closed, so its slots are lost, no map carries tag K - 1 and
       MAP_SECOND skips it, against the row "L to K - 1" of section 13.5.
       The window is about 0.8 us per relock.
     - low
     - Fixed differently: the track keeps the second open at the reset
       pending with its tag and closes it as the row "K - 1 closed" when the
       reloaded count has passed that tag. The monitor also counts edges
       through the arm and reset steps, an edge there restarts the reset
       step, and after a release on a low PPS level corr's filter starts
       low. The monitor watches the PPS level through the tail and reload
       steps and returns to the reset step on a change, the first edge
       that corr takes after the release recovers every stream, and the
       count crossing's source keeps its count through the relock reset.
       The corr count clears two edges after its reset asserts, and corr
       loads the held count only after a relock reset, so a flywheel
       boundary set at any corr_clk edge before the reset is counted
       (section 13.5).
     - relock_edge_before_arm, relock_edge_in_reset,
       relock_edge_reset_end, relock_edge_in_tail,
       relock_edge_after_release, relock_flywheel_at_reset,
       relock_flywheel_before_reset, relock_flywheel_before_reset_21,
       relock_flywheel_before_reset_11, relock_flywheel_last_cycle and the
       monitor unit testbench
   * - K7
     - Section 16.4 gives the read queue up to 8 reads a group, drained
       within 13 of 13.33 cycles, and section 16.2 names only the interval
       start, while section 7.1 gives 12 reads a group (17 cycles) and a
       second step at a restart. Section 7.1 also counts four asks around a
       restart, but a +2 step from lane 0 at an interval start and another
       +2 at a restart two slots later asks for X, X - 1, X, X - 1 and X in
       five slots in a row.
     - low
     - Restate the rows of sections 16.2 and 16.4 from the table of section
       7.1, and give five asks in a row with the buffer's peak of three
       (row L2).
     - sram_double_step, sram_double_step_0 to _3
   * - K8
     - After a relock the host polls STATUS and sees CORR_RESET and
       UNLOCKED clear as soon as the monitor sees the corr release, then
       writes SEC_INTERVALS. Its data word ends about 0.42 us after the
       STATUS frame's CS# fell, while the follow step comes 37 mon_clk
       cycles after the release (0.48 us at 77.5 MHz, 0.80 us at the slow
       end), so the write is refused with WRITE_REFUSED although the status
       byte showed no loss or reset. Interface section 6 gives "about
       0.6 us", the nominal value only.
     - low
     - Hold UNLOCKED set until the follow step (the relock level ORed in
       the monitor's registered level), so a clear status byte means that
       writes are served, and give the 0.48 to 0.80 us range in interface
       section 6.
     - none

The cases in the following table were worked through the same text and
hold.

.. list-table::
   :header-rows: 1
   :widths: 5 25 70

   * - Id
     - Case
     - Result
   * - L1
     - SRAM cycles per group
     - Steady state takes 4 + 4 + 1 = 9 of 13.33 cycles. With all four
       windows stepping, 12 + 4 + 1 = 17 in one group, 16 + 8 + 2 = 26 of
       26.67 in two and 35 of 40 in three. With a restart step as well,
       21, 30 and 39 of 40, so the third group clears the backlog.
   * - L2
     - request buffer of four
     - The five asks of K7 span 12 cycles, which hold three visits to the
       reader, and the two blocked cycles around the write entry can cost
       one of them. At most three requests then wait, as section 7.1
       states.
   * - L3
     - read queue and slot line
     - The scan pushes at most 10 reads a group and the controller serves
       at least 8.33 while writes come, so about 6 of the 16 entries are
       used at the worst burst. Its last read is issued within three groups
       and returns 8 sram_clk cycles and a two-flop crossing later, about
       five groups after its ask, inside the eight of the slot line.
   * - L4
     - 226 and 738 slots
     - The last lag sum reaches the DSP about 211 slots after the reflected
       end and the copy is taken at 226, and 512 + 226 = 738. The reset of
       directed/relock_after_pps falls 768 slots after its boundary (map
       delivered whole) and that of relock_after_pps_long 680 slots after
       it (map closed), as their descriptions expect.
   * - L5
     - map hold at the smallest frame
     - With 8 x 2 a second is 3,200 slots (80 us), so every map is held.
       The next request comes about 215 slots (5.4 us) after the map
       completes, well inside the 2 ms of interface section 3.1. A pass of
       4,136 cycles ends before the next 4,800-cycle interval closes.
   * - L6
     - bank taken by a restart
     - In the case of K1 the restart at 1,000 slots falls inside tag 3's
       last pass, so tag 4's interval takes its own cut bank, its pass is
       skipped and tag 3's pass completes whole. A second restart inside a
       pass again takes the cut interval's bank, so no queued pass is cut.
   * - L7
     - marker acceptance and change record
     - An edge inside the window comes 20 to 28 slots before the decision
       and its marker is reported within about 5 slots, inside the 48. The
       reflected mapping's fill is taken at B + 512, about 541 slots after
       the marker's write, inside the 1,023 of the change record.
   * - L8
     - marker-to-marker counts
     - A decision without a taken marker reads 0 and the next counts 2P,
       as directed/pps_outside_edges expects (P, 0 and 2P).
