..
   ===========================================================================
   specification.rst -- correlator image datasheet
   ===========================================================================

==========================================================
Interferometric Reflectometry Correlator: Specification
==========================================================

1 Design
========

The image correlates four reflected beams against their own direct beams on
a LFE5U-85F (speed grade 8, CABGA381) and delivers one 128 x 16
delay-Doppler power map per track per second. Track t pairs direct beam t
(up-looking front end) with reflected beam t (down-looking front end).

Samples are captured in the two front ends' 40 MHz domains, aligned on
their PPS markers in the 120 MHz correlator domain (corr_clk) and split.
The direct beams are written to the external SRAM and read back per track at
the steered delay. Each track forms 128 complex lag products per sample,
sums them over 200-sample blocks, counter-rotates the block sums for 16
Doppler bins, sums the rotated values coherently over one interval (1 ms),
squares them and sums the powers over the second. The host reads maps,
registers and steering models through QSPI.

One sample slot is exactly three corr_clk cycles. Every unit downstream of
the alignment takes exactly one sample per slot and never stalls. A sample
that is missing at its slot enters as zero with its valid bit clear, is
counted, and flags its track's map.

The bit-exact model (``model/``) defines every value in this document. Where
the text and the model differ, the model is right and the text is corrected.

2 Sample timeline
=================

2.1 Slots and aligned indices
-----------------------------

The corr domain keeps a free-running slot count A, which advances once per
slot and never restarts. At slot A the alignment delivers the direct
samples with aligned index A and the reflected samples with aligned index
A - 512 (the reflected-path offset). Every direct sample that a lag can ask
for is therefore at least 512 slots old when it is needed.

A second boundary B is a value of A. The direct marker samples of a second
are delivered at slot B, and the reflected marker samples at slot B + 512.
The reflected timeline of the second starts at B + 512: reflected sample n
of the second (n = 0 for the marker sample) is processed at slot
B + 512 + n. Every boundary adds one to the second count, including one
set by a restart, so the short second of a late PPS step takes a tag of
its own.

2.2 Frames
----------

Blocks, intervals and seconds are counted on the reflected timeline. The
following table gives their sizes. Two host registers shorten the frame for
testing without any change to the RTL.

=====================  ========================================  ==============
Quantity               Size                                      Default
=====================  ========================================  ==============
Block                  200 slots (600 corr_clk cycles)           fixed
Interval               COH_BLOCKS blocks, 8 to 200               200 (1 ms)
Second (flywheel)      SEC_INTERVALS intervals, 2 to 1000        1000 (1 s)
Flywheel period P      200 x COH_BLOCKS x SEC_INTERVALS slots    40,000,000
=====================  ========================================  ==============

Every stream inside the corr domain carries a timeline tag with its data:
slot (0 to 199), block, interval, the flags first_block, last_block,
first_interval, last_interval and restart, and the low three bits of the
second tag of the second that the slot belongs to (``timeline_t`` in
``rtl/common/irc_pkg.sv``). Units act on these tags and never on a local
count, so a restart of the timeline at any slot ends the current block,
interval and second early and never makes two units disagree.

A restart is signalled on the first slot of a new second that did not
follow the previous second's last slot (acquisition and a move of the
flywheel). The prepare flag is set on one slot at least 512 slots before a
restart. At the prepare slot the steering unit latches the newest model and
evaluates the first interval of the restarted second, and it ignores
interval starts until the restart. Frame registers are applied at every
second boundary and at every restart.
On a restart the lag arrays discard the partial block, the coherent
accumulators close the partial interval, and the power detection completes
the partial map with the PARTIAL flag.

The corr domain takes all four frame values (COH_BLOCKS, SEC_INTERVALS, the
pre-shift and the post-shift) at the boundary B that starts a second and
uses them for the whole of that second's reflected timeline, in the
alignment and in every track. Header words 10 and 11 report the values
used. The values come from the copy that the clock monitor holds (section
13.5), which a served host write reaches within the crossing delays of
X28 and X9.

For the host the rule reads as follows. Let t_w be the rising SCK edge
that ends the register's data word in a WRITE frame (interface document,
section 2.1), and let PPS edge k start second k. B follows its PPS edge
by 0.86 to 0.94 us, and a write reaches the corr domain 0.1 to 0.4 us
after t_w. A write with t_w before PPS edge k + 0.4 us applies from
second k. A write with t_w from PPS edge k + 1.0 us onward applies from
second k + 1, so a write in the host's write slot (2 to 20 us after the
PPS edge) or anywhere later in the second applies from the next second.
Between 0.4 and 1.0 us after a PPS edge the write applies from either
second, and words 10 and 11 show which. A write refused while PLL A is
unlocked (section 13.5) applies never. The model applies every write of
second s from second s + 1 and takes no write within 2 us of a PPS edge,
so it follows this rule.

3 Formats
=========

3.1 Samples
-----------

Each beam delivers 4-bit I and 4-bit Q per sample, taken to be two's
complement (-8 to +7). This is the front end's assumed format. Inside the
image a sample is 9 bits, {valid, I[3:0], Q[3:0]}. An invalid sample always
carries zero data, so it adds nothing to any sum.

On the pins, beam b of a front end occupies data bits 8b+7 to 8b, with I in
the upper nibble: fe_up_d[8b+7:8b+4] = I[3:0] and fe_up_d[8b+3:8b] = Q[3:0].

3.2 SRAM word and ring addressing
---------------------------------

A 36-bit SRAM word holds four consecutive samples of one direct beam. The
following table gives the layout. Sample j of the word has aligned index
4a + j, where a is the word's slot-group number (A >> 2).

========  ===========================================
Bits      Content
========  ===========================================
8:0       sample j = 0, {valid, I, Q}
17:9      sample j = 1
26:18     sample j = 2
35:27     sample j = 3
========  ===========================================

Direct beam b owns a ring of 2^18 words at SRAM address
{b[1:0], a[17:0]}. A ring holds 2^20 samples (26.2 ms at 40 Msps), and the
four rings fill the 1M x 36 part.

3.3 Map
-------

Each track's map is 2,080 words of 32 bits: a 16-word header, 2,048 bins and
a 16-word trailer. Bin (k, b) for lag k (0 to 127) and Doppler bin b (0 to
15) is at word 16 + 16k + b. The bin value is the saturating 32-bit power
sum of section 5.6. The header words are listed in the following table.
Every count is per second unless marked cumulative.

=======  =====================================================================
Word     Content
=======  =====================================================================
0        second tag
1        [15:0] model sequence number; [17:16] track; [23:20] PPS state
2        [15:0] flags (section 3.4)
3        direct samples invalid at the lag line input
4        reflected samples invalid
5        SRAM words dropped (stale or late)
6        saturation events (section 5.6)
7        [1:0] direct marker deviation, [3:2] reflected marker deviation
         (two's complement slots); [23:16] direct and [31:24] reflected
         counts of seconds with a nonzero deviation (cumulative, wrapping)
8        direct marker-to-marker count: slots from the previous marker that
         a decision took to this one (0 when this second's decision took
         none, section 6.4)
9        reflected marker-to-marker count, as word 8
10       [7:0] COH_BLOCKS and [25:16] SEC_INTERVALS used
11       [4:0] pre-shift and [12:8] post-shift used
12       window start w of the second's first interval
13       Doppler f of the second's first interval
14, 15   zero
=======  =====================================================================

Bits not named in a word read as zero. The trailer's word 0 (map word
2,064) repeats the second tag and its other words are zero. A host that
reads a map across a buffer swap sees different tags at the two ends and
reads it again.

3.4 Flags
---------

The flag bits of header word 2 are given in the following table. Bit 0 is
the OR of bits 1 to 12.

=====  ================  ======================================================
Bit    Name              Set when, during the second
=====  ================  ======================================================
0      ANY               any other flag is set
1      NOT_LOCKED        either stream of the track was not locked
2      REACQUIRED        either stream was re-acquired at this second's end
3      PROVISIONAL       either stream ran on a provisional alignment
4      MARKER_MISS       an expected marker was missing
5      UP_CLOCK          fe_up_clk was lost
6      DN_CLOCK          fe_dn_clk was lost
7      REFERENCE         the reference or a PLL lock was lost
8      PPS_MISSING       the boundary came from the flywheel alone
9      INVALID           word 3 or word 4 is nonzero
10     SRAM_DROP         word 5 is nonzero
11     SATURATED         word 6 is nonzero
12     PARTIAL           the second was cut short by a restart
=====  ================  ======================================================

The PPS state codes are 0 free-running (never acquired), 1 locked, 2
flywheel (PPS missing), 3 PPS outside its window, and 4 reference lost (the
PPS taken as the boundary without a window).

3.5 Snapshot
------------

A snapshot holds 4,096 consecutive slots of all eight aligned beams in 16
EBRs (4,096 x 64 bits). Slot s occupies two 32-bit words: word 2s holds
direct beams 0 to 3 (beam b in bits 8b+7 to 8b, I in the upper nibble) and
word 2s+1 holds reflected beams 0 to 3. Each beam's slot s is its aligned
sample B + F + s, where B is the boundary of the armed second and F the
clamped offset, so the direct half is written at slots B + F to B + F +
4,095 and the reflected half 512 slots later. The aligned index never
restarts, so slots that run past the end of the armed second, or across a
restart, are the following aligned samples. An invalid sample is written
as zero, and bit b (direct) or 4 + b (reflected) of SNAP_STATUS is set when
any sample of beam b in the snapshot was invalid. A front-end clock stop
during a capture therefore gives zero words and the status bits of the
stopped front end's beams, and the capture runs on.

The host writes SNAP_SECOND and SNAP_OFFSET and then 1 to SNAP_CONTROL[0].
An arm that is accepted sets armed, clears done, missed and SNAP_STATUS,
and hands both values to the corr domain, which keeps its own copy until
the capture ends. While armed is set, a further arm is ignored, and writes
to SNAP_SECOND and SNAP_OFFSET do not change the capture. The corr domain
takes the arm within 0.1 us. If its second count (SECOND) is then equal to
or greater than SNAP_SECOND, the second has already begun. The arm is
reported as missed (armed clear, missed set, done clear, SNAP_STATUS zero)
and the buffer is not written. Otherwise the capture starts at the boundary
that sets the count to SNAP_SECOND. The unit finds that boundary from
beam_align's second output, which changes one corr_clk cycle before the
direct strobe of slot B - 1, so the first strobe that shows the new count
is the last one before B. The offset is clamped at that boundary
as F = min(SNAP_OFFSET, P - 1), using the whole 32-bit value and the P of
the frame registers that the corr domain holds at the boundary. A frame
change that reaches the corr domain within 0.3 us before the boundary may
or may not be used by the clamp. The capture ends at slot B + F + 4,607, and
armed clears and done sets within 0.1 us after it. The per-slot events are
given in the following table.

=====================================  ====================================
Event                                  Time
=====================================  ====================================
direct word 2s written                 one corr_clk cycle after the strobe
                                       of slot B + F + s
reflected word 2s+1 written            one corr_clk cycle after the strobe
                                       of slot B + F + 512 + s
done set, armed cleared                within 0.1 us of slot B + F + 4,607
=====================================  ====================================

The host reads the buffer through the ctrl-domain port at any time. A word
keeps the previous snapshot's value until the capture writes it, so a read
that starts before a re-arm returns the previous snapshot for every word
that the new capture has not yet reached. A read that meets the write of
the same word returns an undefined word, because the EBR's two ports run on
unrelated clocks and their collision is undefined. This applies to a read
within 0.1 us of the word's write, and the model does not predict that
word. The host reads a complete snapshot after done is set. A missed arm
leaves the previous snapshot readable. The buffer holds zero after
configuration and is cleared by no reset.

A write of 0 to SNAP_CONTROL[0] while armed is set cancels the arm. Armed
clears at once, done, missed and SNAP_STATUS stay clear, and the corr
domain stops the capture within 0.1 us. A write of 0 while armed is clear
changes nothing. A ctrl reset clears SNAP_CONTROL and SNAP_STATUS and
cancels an arm in the same way. In both cases the words already written
stay in the buffer, and the next arm is taken as soon as the corr domain
has dropped its acknowledge. The unit takes an arm from the second ctrl_clk
edge after ctrl_rst_n is released, because its reset copy releases at the
first.

A corr reset stops a capture in progress. An accepted arm whose capture
has not completed when the corr domain is reset ends as missed (armed
clear, missed set, done clear, SNAP_STATUS zero) within 0.1 us of the
release, whatever the restarted second count shows, so a tag is never
matched against a count that restarted. The corr domain marks every
request that it finds still raised when its request synchronizer has
refilled after the release as made before the reset. The result registers
(missed and status) take no reset and change only between taking a
request and raising its acknowledge, so a corr reset just after a capture
completes leaves its result unchanged. The ctrl domain then reports done with that result,
or, if the reset ended the acknowledge before ctrl saw it, missed.

4 Steering
==========

4.1 Model
---------

Each track's steering model is a second-order delay polynomial and a
first-order Doppler polynomial in the interval number, evaluated by forward
differences. The fields are given in the following table.

==============  ========  =====================================================
Field           Width     Unit
==============  ========  =====================================================
DELAY           40, s     samples x 2^-16
DELAY_RATE      40, s     samples x 2^-16 per interval
DELAY_ACCEL     32, s     samples x 2^-16 per interval, per interval
DOPPLER         32, s     turns x 2^-32 per sample (0.00931 Hz at 40 Msps)
DOPPLER_RATE    32, s     turns x 2^-32 per sample, per interval
LEAD            18, u     samples
==============  ========  =====================================================

When a model is latched, the state (tau, rho, f) is loaded with (DELAY,
DELAY_RATE, DOPPLER). Each interval uses the current state and then
advances it: tau += rho, rho += DELAY_ACCEL (sign-extended), f +=
DOPPLER_RATE. All state wraps in two's complement at its width. The time
index therefore runs on across seconds until the next latch.

The window start of an interval is

   w = clamp(((tau + 2^15) >> 16) - LEAD, 0, 160,000)

with an arithmetic shift, computed without overflow. The Doppler of the
interval is f.

4.2 Commit and latch
--------------------

The host writes a track's fields into staging registers and commits them.
A commit increments the track's sequence number, copies the staging
registers with the new sequence number into a free bank of the track's
model store in the steering unit, and names that bank to the corr domain.
The corr domain latches the newest model it holds at one fixed slot
per second, the latch slot: the first slot of the last interval of the
second on the reflected timeline. The steering unit evaluates interval i+1
at the first slot of interval i, so the latched model is used from the
first interval of the next second. A latch copies all eight words of the
bank into corr registers, and every evaluation reads only those registers,
so commits made after a latch cannot change the model in force before the
next latch.

A commit that reaches the corr domain before the latch slot takes effect at
the next second boundary and a later one at the boundary after. Two commits
in one second leave only the later one. The order of a commit and the latch
slot within the crossing's synchronizer delay (under 0.2 us) is free, and
the header's sequence number tells which model a map used. The model in
force after configuration is all zero with sequence number 0.

The staging registers and the model store are distributed RAM, so neither
has a reset value. A staging word reads as zero until it is written after a
ctrl reset, and a commit copies every word through the same mask, so a word
not written since the reset is committed as zero. The store is loaded with
zeros at configuration. Each track's store holds four banks of the eight
words given in the following table. It is written on ctrl_clk, one word a
cycle, and read by the corr domain without a clock.

====  ==============================================
Word  Content
====  ==============================================
0     DELAY[31:0]
1     [7:0] DELAY[39:32], [31:16] sequence number
2     DELAY_RATE[31:0]
3     [7:0] DELAY_RATE[39:32]
4     DELAY_ACCEL
5     DOPPLER
6     DOPPLER_RATE
7     [17:0] LEAD
====  ==============================================

A commit is copied into the bank after the one named last, and that bank is
named once the previous name has been acknowledged. A commit made before
then is copied into the same bank and replaces the waiting one. A commit
therefore never writes the bank named last or the one before it, which are
the only banks that a latch can read. A latch reads the pending bank in
eight corr_clk cycles, and a bank name that arrives during them is taken
after them, so a commit in the same cycle as a latch is kept for the next
latch.

The bank turn, the bank name and the request toggle take no ctrl reset, so
a ctrl reset neither cuts short a model in flight nor sends one again, and
the corr domain keeps its latched model. The reset clears the sequence
counter and drops a commit that has not yet been named. Sequence numbers
then restart at 1 with the next commit, so a header's sequence number
identifies a model only among the commits since the last ctrl reset.

A corr reset clears the corr side of the handshake. The steering unit loads
a zero model in its first pass after the release, and in the third cycle
after it takes the bank on the crossing as pending, whatever the toggles
show, and acknowledges the request that it sees. The last committed model,
delivered or still in flight, is therefore latched again at the first
prepare slot without the host. Bank 0 is named at configuration and holds
zeros, so before the first commit this gives the zero model.

4.3 Ranges and latch timing
---------------------------

The window start covers delays of 0 to 4 ms (w from 0 to 160,000 samples).
A model whose rounded delay minus LEAD leaves that range is clamped, and
header word 12 shows the clamped value. DELAY_RATE and DELAY_ACCEL have no
limit of their own, because a reader absorbs any window step (section 7.1).

The Doppler range is bounded by the amplitude lost in the edge bin. The
phasor is held over a 5 us block, so a bin at frequency g keeps sinc(g x
5 us) of its amplitude. The loss is 1.6% at 20 kHz and 2.3% at 23.75 kHz,
the edge bin of a track steered to 20 kHz (20 kHz + 7.5 x 500 Hz). The
image is specified for a Doppler within +/-20 kHz in every interval, which is

   -2,147,483 <= f <= 2,147,483   (2^32 x 20 kHz / 40 MHz, rounded down)

so that no bin loses more than 2.3%. The arithmetic is the same outside the
bound (f wraps at 2^32), and only the loss grows, to 6.5% at 40 kHz.

The latch slot of a second that starts at boundary B is aligned slot

   B + 512 + 200 x COH_BLOCKS x (SEC_INTERVALS - 1)

which at the default frame is 987.2 us before the next boundary. A commit
must reach the corr domain before that slot to be used in the next second.

5 Datapath arithmetic
=====================

5.1 Lag line
------------

For each track, the lag line input at reflected slot n of the timeline is

   x_0[n] = d[n - w(n)]

where d is the track's direct stream by aligned index and w(n) is the
window start of the interval that contains slot n. A sample older than the
reader's last realignment, one whose stored valid bit is clear, and one
whose SRAM word was dropped enter as invalid zeros.

The line has 128 stages and shifts once per slot, so stage k holds
x_k[n] = x_0[n - k]. A change of window enters at the line input and moves
down the line: lag k sees the new window k slots after the interval
boundary.

5.2 Lag products and block sums
-------------------------------

Lag k of block j is the sum over the block's 200 slots of the reflected
sample times the conjugate of the line stage:

   S_k(j) = sum over n in block j of r[n] * conj(x_k[n])

   Re = r_I x_I + r_Q x_Q,   Im = r_Q x_I - r_I x_Q

Each product component lies within -120 to 128, so a block sum lies within
+/-25,600 and is held exactly in 16 bits. Invalid samples are zero and add
nothing.

5.3 Doppler phasors
-------------------

Bin b of an interval with Doppler f has the phase increment

   inc_b = f + (2b - 15) x 26,844   (modulo 2^32)

where 26,844 is 250 Hz in turns x 2^-32 per sample (250.004 Hz). The phase
of bin b at block j of its interval is taken at the block centre and
restarts at every interval:

   phi_b(j) = inc_b x (200 j + 100)   (modulo 2^32)

The phasor is read from a quarter-wave table of 1,024 entries,
T[i] = round(131,071 x sin(2 pi (i + 0.5) / 4,096)). With p = phi >> 20,
q = p[11:10] and i = p[9:0], the phasor (c, s) = (cos, sin) is given in the
following table.

=====  ==============  ==============
q      c               s
=====  ==============  ==============
0      +T[1023 - i]    +T[i]
1      -T[i]           +T[1023 - i]
2      -T[1023 - i]    -T[i]
3      +T[i]           -T[1023 - i]
=====  ==============  ==============

5.4 Rotation
------------

Each block sum is counter-rotated for each bin:

   y_I = (S_I c + S_Q s + 2^16) >> 17
   y_Q = (S_Q c - S_I s + 2^16) >> 17

with arithmetic shifts. A rotated value lies within +/-36,204.

5.5 Coherent sum
----------------

For each lag and bin, the rotated values of an interval's blocks are summed
in 24 bits per component. The first block of an interval writes without
adding. The sum of at most 200 blocks is bounded by 7,240,800, below 2^23,
so it never wraps.

5.6 Power
---------

At each interval's end the coherent sum C = (C_I, C_Q) of each lag and bin
is reduced and squared:

   a_I = sat18(C_I >> PRE_SHIFT),  a_Q = sat18(C_Q >> PRE_SHIFT)
   p   = (a_I^2 + a_Q^2) >> POST_SHIFT
   M   = min(M + p, 2^32 - 1)

with an arithmetic shift, sat18 saturating to -131,072 to +131,071, and a
logical post-shift. The first interval of a second writes min(p, 2^32 - 1)
without adding. The saturation count adds one for every saturated
component and one for every saturated sum (a sum, or a first-interval p,
above 2^32 - 1), in every interval of the second.

6 Alignment
===========

6.1 Markers
-----------

The PPS input is sampled in each front-end domain. The marker is set on the
sample captured at the first fe clock edge at which the PPS input is
sampled high after being sampled low, and only when that low sample was
taken after the domain left reset.

6.2 Acquisition and lock
------------------------

The first corr-domain PPS edge after reset sets the first boundary, 32
slots after that edge. Each stream is acquired at its first marker: the
marker sample is delivered at the boundary. An early marker is held at the
FIFO head until the boundary and is never dropped. Until then a stream that
was locked delivers the samples before the marker on its old mapping, and
invalid samples once its old mapping reaches the marker.

After acquisition each further boundary is P slots after the previous one
(the flywheel), and each stream's mapping is held. At every boundary whose
decision takes a marker (section 6.4) the stream is judged by its FIFO fill
(section 6.6) and by its marker's deviation from the held mapping. An
unchanged fill with a deviation of up to one slot confirms the lock, and a
nonzero deviation is counted in the header. A changed fill or a larger
deviation flags the track in the map of the second that is ending and
re-acquires the stream at that marker. A marker is expected only at a
decision that took a PPS edge, and one missing there flags the track and
unlocks the stream, so a missing PPS leaves the mappings as they are. The
marker-to-marker count is reported in the header and takes no action.

A mapping that was set provisionally (after a clock returned between
markers) is set exactly to the first marker that follows, whatever its
deviation, and the one-slot tolerance applies only to mappings that a
marker set.

6.3 PPS window and flywheel
---------------------------

The corr domain synchronizes the PPS input in two flip-flops and accepts a
level only after it has held for 8 corr_clk cycles (66.7 ns), so a shorter
glitch is ignored there. The filtered level starts high after a reset, so
the first edge needs a real low level, except after a relock reset that the
monitor released on a low PPS level, where it starts low, and its first edge
recovers every stream also before the relock's follow step (section 13.5). The figures that decide how a deglitched PPS edge
is used are given in the following table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Boundary after the PPS edge    32 slots
Window                         +/-4 slots around the flywheel's expected edge
Decision                       8 slots before the boundary
Move of the flywheel           a second out-of-window edge P +/- 1 slots
                               after the first
While reference or lock lost   every edge sets a boundary, and the flywheel
                               waits P/32 slots past its expected edge
=============================  ==============================================

A PPS edge inside the window confirms the flywheel and changes nothing. An
edge outside it is recorded and otherwise ignored, and the second reports
PPS state 3. An edge on the flywheel's decision slot counts as one before
it. One that sets a boundary of its own there, or earlier, takes over the
flywheel's decision, so the streams keep its marker for the boundary's own
decision. A later edge up to the flywheel's boundary is not reported, and
the second that the flywheel ends shows PPS_MISSING and state 2. An edge on
the slot before the boundary, the last slot of the second, is recorded for
the second that the boundary starts, as an edge after the boundary is; that
second still reports state 1 when its own edge lies in the window.

A late move never cancels the flywheel's boundary, so the flywheel ends its
second first and the move cuts a second as long as the step. Both stepped
edges lie alike against the flywheel, so the step alone gives the PPS state
of the two seconds that the flywheel ends, the one due to end at the first
stepped edge and the one due to end at the moving edge, as the following
table shows. Both carry PPS_MISSING.

=================  ===========================  ==========================
Late step          Second due to end at the     Second due to end at the
                   first stepped edge           moving edge
=================  ===========================  ==========================
5 to 24 slots      state 3                      state 3
25 to 30 slots     state 2                      state 2
31 slots or more   state 2                      state 3
=================  ===========================  ==========================

Up to 24 slots the move takes over the decision of the second due to end at
the moving edge. No decision of the flywheel takes a marker, so every
mapping is kept until the move.

While the reference or a PLL lock is lost, and until the first PPS edge
after lock returns, slots are counted on a free-running clock and the
window is not used. Every deglitched PPS edge sets a boundary 32 slots
after itself and cancels a flywheel boundary that has not been reached. An
edge that falls on the expected edge leaves the flywheel boundary, which is
the same slot. When the expected edge passes without a PPS edge, the
flywheel boundary is moved P/32 slots later (rounded down, 1,250,000 slots
at the default frame). The reflected second then runs on past its last
interval in further intervals of COH_BLOCKS blocks, numbered on from
SEC_INTERVALS (modulo 1,024 in the tag) with last_interval clear, until the
restart of the boundary that follows. If no PPS edge comes before the moved
expected edge, the flywheel sets the boundary P + P/32 slots after the
previous one and the second reports PPS_MISSING. The moved expected edge is
a prepare slot in either case. A second that a PPS edge ends before its
natural end, or that runs on past it, is cut by a restart and flagged
PARTIAL. Every second with the loss reports PPS state 4, including the
second that the first PPS after the return ends. If the clock runs more
than P/32 (3.1%) fast, the flywheel boundary comes first, and the late PPS
edge then sets a short second of its own.

6.4 Marker acceptance and FIFO fill
-----------------------------------

A marker is reported from its front-end domain by a toggle and takes part
in the decision if it was written no more than 48 slots before the decision
slot and the timing unit took the decision's PPS edge. That is an edge
inside the window, an edge that forces a boundary (acquisition, a move of
the flywheel, a reference loss) or an edge on the expected slot during a
loss. A second marker within 16 slots of the first is taken as edge
ringing and ignored, so the earliest edge is used. A stream delivers
samples only while its FIFO holds between 1 and 2,040 samples at the read
slot. Outside that range the stream unlocks and its samples are invalid.

Every marker carries the front end's write count of its sample, which runs
from the domain's reset. The marker-to-marker count of a decision is its
marker's write count minus that of the last marker that a decision took,
so a glitch, a ringing edge or an edge outside the window does not restart
it, and the decision after a second that took no marker counts about two
seconds. The count reads 0 when the second's decision took no marker, and
when no marker has been taken since the front end's or the corr domain's
reset. It stops at 2^32 - 1.

6.5 Worst misalignment
----------------------

The four beams of a front end share one mapping, so the alignment of every
track is set by two numbers: the slip u of the direct stream and the slip v
of the reflected stream. A slip is the aligned index that the image gives a
sample minus the index that the stream's own markers give it, positive when
the stream is delivered late. Lag k of track t pairs reflected index n with
direct index n - (w + k), so the delay that the pair really has is
w + k + u - v, and the bin is off by E = u - v samples. The requirement
allows one sample.

A marker sets its stream's mapping at acquisition, at re-acquisition and
as the first marker after a provisional alignment. The rules of sections
6.2, 6.6 and 14.1 give the slips in the following table.

==========================================  ===================================
Event                                       Slip of the stream
==========================================  ===================================
marker that sets the mapping                0
runt edge, a sample captured twice          +1 from the repeated sample to the
                                            next marker
gap of g pulses below the monitor's limit   -g from the first lost sample to
                                            the next marker (387 ns, about 15
                                            pulses)
marker of a locked stream, fill unchanged   0, the lock is confirmed and no
                                            flag is raised
marker of a locked stream, fill changed or  0, the ending second is flagged
deviation beyond one slot                   REACQUIRED
slip between a marker's write and its       +1 or -g from the slip to the next
decision                                    marker, both seconds flagged
                                            REACQUIRED
provisional alignment after a clock loss    -1, 0 or +1 until the next marker,
                                            every second that uses it is
                                            flagged PROVISIONAL
==========================================  ===================================

A slip changes how many samples the stream's FIFO holds, while a PPS edge
that lies at a sample clock edge (findings R1 and S1) moves the marker by
one slot and leaves the fill alone. The fill check therefore re-maps every
slipped stream exactly at its next marker and flags the second that the
marker ends, while the one-slot tolerance of the deviation serves the PPS
alone, where either sample is right. With at most one clock event per
stream between two markers, every second without REACQUIRED, PROVISIONAL,
NOT_LOCKED or a clock flag has u = v = 0, so E stays within the one sample
that the requirement allows. A direct re-map makes the older direct samples
invalid (section 5.1), so the second after it carries INVALID in every
track whose lag line reads a direct sample from before the re-map.

A slip between a marker's write and its decision, about 24 slots (0.6 us)
after the PPS edge, changes the fill at that decision, so the stream is
re-acquired at a marker that does not include the slip. The mapping then
keeps the fill of the marker's write rather than the fill after its target
(section 6.6). The next decision finds the fill changed again and re-maps
the stream exactly at its marker, so both seconds carry REACQUIRED and no
unflagged second holds the slip.

The tolerance alone would allow two samples. A runt edge on fe_up_clk
leaves u = +1, and a lost fe_dn_clk pulse leaves v = -1. Both next markers
deviate by one slot, which the tolerance accepts, and every track's bins
would then mean delays two samples longer than their lags, without a flag.
The case ``directed/runt_worst_case`` makes exactly these two events, and
its maps show both streams re-mapped at their next markers (section 17.2).
Through the direct history, two runt edges on either side of a boundary
would likewise leave two tracks two samples apart for up to 4 ms, since
track t reads direct samples w_t + k slots old. Under the fill check the
first runt re-maps the stream and invalidates the history before the
re-map, so no track reads a slipped direct sample in an unflagged second.

Three cases remain outside the bound. Several clock events between two
markers whose slips cancel (a gap of g pulses and g runt edges) leave the
fill and the marker unchanged, so the stream runs up to g samples off
between them without a flag. A slip in a second whose decision takes no
marker (PPS missing or outside its window) is judged only at the next
marker that a decision takes, so that second carries PPS_MISSING but no
re-map flag. While the reference or a PLL lock is lost the clocks are not
locked, and the fill can change without a slip (section 6.6).

6.6 Fill check
--------------

Each stream keeps the FIFO fill of its mapping. The fill is the
synchronized write pointer minus the read index of the slot, and because
the mapping's offset is held, the slot count A stands in for the read
index. Every clock is locked to the reference, so the write pointer steps
once a slot on one corr_clk edge that stays put within the front end's
wander. A fill sampled on a fixed edge away from that step is then
constant until a sample is lost or captured twice. The following table
gives the rule.

================  ============================================================
Item              Rule
================  ============================================================
Step edge         the corr_clk edge after which the synchronized write pointer
                  holds its new value, found from its least significant bit
Sample edge       two edges after the step edge and one before the next
                  step, so a step that a synchronizer resolves one edge
                  (8.3 ns) early or late leaves the sample unchanged
Change record     the fill before its latest change and the write pointer
                  that saw the change, cleared when the sample edge moves
Mapping's fill    write pointer minus A on the first sample edge after a
                  marker sets the mapping; the sample edge is chosen at that
                  moment from the last step and kept with the mapping. A
                  change seen within the last 1,023 slots once the write
                  pointer had passed the marker sample is after the
                  marker's write, and the fill before it is taken instead
Current fill      write pointer minus A on the sample edge of every slot
Check             at each decision slot, the current fill against the
                  mapping's fill
Outcome           equal: the marker is judged by its deviation (section 6.2);
                  different: the stream is re-acquired at the marker and the
                  ending second flagged REACQUIRED, whatever the deviation
================  ============================================================

At acquisition and at every re-acquisition the mapping's fill is taken
after the marker sample has been delivered at the boundary. Because the
write pointer is synchronized, a slip up to about three samples before the
marker can also be taken as after it. The stream is then re-mapped once
more at the next marker, with the flag, and stays exact throughout.

A PPS step re-acquires every stream when the flywheel moves (section 6.3),
so each stream takes a new fill there. A provisional alignment keeps no
fill of its own, because the front end's reset restarts the write pointer
and its clock can return with moved edges. The first marker after it sets the
mapping exactly, either by a zero deviation, which confirms it and takes
the fill at that decision, or by re-acquisition, which takes it at the
target. A clock loss or a front-end reset clears the mapping's fill, and
no fill check is made until a marker has set the mapping again.

While the reference or a PLL lock is lost, the corr clock runs free
against the front ends, so the fill drifts and a decision during the loss
can re-acquire a stream. Such seconds already carry REFERENCE, and the
first PPS edge after lock returns re-acquires every stream with a new fill.

7 SRAM delay line
=================

7.1 Schedule
------------

Every four slots (one slot group, 12 corr_clk and 13.33 sram_clk cycles)
the corr domain queues one write entry, a word for each direct beam. A
reader asks for a word in every slot whose sample lies in another word than
the previous slot's, which in steady state is once a group. A group then
takes 4 writes, 4 reads and one turnaround, 9 cycles (68%).

A window step can cost a word in its first slot and another in the slot
after it, so a reader can ask in three slots in a row. An upward step of
4m + 2 (m >= 0) or a downward step of 4m - 2 (m >= 2) from a last slot on
lane 0 to a first slot on lane 3 does so, for example +2 asks for words X,
X - 1 and X again. Over any k consecutive groups that hold one step, a
reader therefore asks at most k + 2 times. The windows of all four tracks
step at the same interval starts, which gives the bus loads of the
following table.

======  =====  ======  ===========  ==============  ================
Groups  Reads  Writes  Turnarounds  Cycles needed   Cycles available
======  =====  ======  ===========  ==============  ================
1       12     4       1            17              13.33
2       16     8       2            26              26.67
3       20     12      3            35              40
======  =====  ======  ===========  ==============  ================

A group in which all four windows step leaves at most 3.67 cycles of reads
waiting, and the next group clears them. A restart within the slot line's
32 slots of an interval start adds a second step, at most k + 3 reads per
reader over k groups, which three groups clear (39 of 40 cycles). Interval
starts are at least 1,600 slots apart otherwise, so the mean load stays at
68%.

The request scan visits one reader per corr_clk cycle and moves its oldest
request into the push register, which cannot move in the two cycles around
a group's write entry. It therefore passes at least 10 requests a group,
and each reader is visited three times a group, of which the write entry
can cost it one. A reader asks at most once per slot (3 cycles). The three
asks of a step fit its request buffer with no visit between them. Around a
restart a reader can ask five times in a row: a +2 step from lane 0 at an
interval start and another +2 step at a restart two slots later ask for X,
X - 1, X, X - 1 and X. Those five asks span 12 cycles, which hold three
visits, of which the write entry can cost one, so at most three requests
wait in a buffer that holds four. Each request is pushed within
two groups of its ask and its word returns about three groups later
(section 7.4), inside the eight groups of the slot line, so every sample
is delivered even when all four windows step at once.

A slot enters the delay line with the direct strobe and leaves it as the
track streams (track_timeline, track_refl, track_line) exactly 106
corr_clk cycles later, counted from input strobe to output strobe. Of
these, 96 cycles (32 slots, eight slot groups) are the time in which the
slot's words are fetched, and 10 are pipeline.

7.2 Bus cycles
--------------

The SRAM is a pipelined NoBL part. The FPGA launches every command from
IOLOGIC output registers at a rising sram_clk edge e, and forwards the
clock inverted through ODDRX1F, so the SRAM samples the command half a
cycle later. The following table gives the cycle rules that the controller
and the testbench's SRAM model share.

==========================  ====================================================
Event                       FPGA sram_clk edge
==========================  ====================================================
command launched            e
write data driven           e + 2 (output and tristate registers, one cycle)
read data captured          e + 4 (DQ input registers)
turnaround                  one idle cycle after every read that is followed
                            by a write; none after a write followed by a read
==========================  ====================================================

Read data are captured at the fourth edge after the launch, which is the
third edge after the SRAM samples the command (the SRAM edge at e + 1/2).
The idle cycle sits at the read-to-write switch because the SRAM drives a
read's data until half a cycle after the FPGA's edge e + 3, while a write
launched at e + 1 would drive its data from that edge. A read returns the
word of the most recent write command before it, even when that write's
data reach the SRAM after the read is sampled.

7.3 Ordering
------------

The ordering rules of the delay line are model-checked in two Murphi
models. Their results, and what they leave out, are recorded in
``formal/murphi/FINDINGS.md``, and ``make model`` runs them. Three rules of
this section come from counterexamples found there.

=====  ==============================================  ==============================
Case   Failing case                                    Rule
=====  ==============================================  ==============================
C1     a response late by one ring lap carries the     responses are paired with
       address of a newer request, so an address       requests by order, and the
       compare alone stores a stale word as valid      address is only a check
C2     with a prefetch of three groups, a read queued  every slot is fetched eight
       late in a group waits behind the turnaround     slot groups ahead of use
       and the next write entry and misses its slot
C3     a read queue of one group overflows when one    the read queue holds two
       group's reads are queued at its end and the     groups of reads (16)
       next group's at its start
=====  ==============================================  ==============================

Writes and reads execute in order through one queue per direction. A
group's write entry is pushed at least two corr_clk cycles before any read
pushed after it, and the controller serves writes first, so a read never
passes the write of its word. Every read response carries its address.

Let q be a word's age in slot groups when its read is queued, L the number
of group boundaries that the read can wait before it executes, and W the
ring size in words. No ring word is overwritten before the read that still
needs it when q + L <= W. A line sample is between 512 and 160,512 slots
old when it is used (160,515 for the oldest sample of its word), and it is
queued eight groups earlier, so q is at most 40,121. L is one or two, and
W is 262,144, so the bound holds with a wide margin.

7.4 Queues
----------

Three dual-clock FIFOs with Gray pointers connect the corr and sram
domains. The queues and buffers of the delay line are listed in the
following table.

===================  =========  ==============================================
Queue or buffer      Depth      Entry
===================  =========  ==============================================
write queue          16         one slot group: a[17:0] and four 36-bit words
                                (162 bits, block RAM)
read queue           16         track[1:0] and a[17:0], the reads of a group
                                with all four windows stepping and the next
response queue       16         track[1:0], a[17:0] and the 36-bit word
reader request list  16         per track, every issued request in order
reader request       4          per track, requests not yet pushed, in a ring
                                whose oldest entry is copied into a head
                                register
slot line            64         every slot's timeline, reflected samples and
                                reader entries, read 32 slots later
===================  =========  ==============================================

Every slot is held in the slot line for 32 slots (8 groups, 800 ns) while
its words are fetched, so the prefetch is eight groups. The full-size round
trip of a read needs about three (``formal/murphi/FINDINGS.md``, section
2.5). A request that finds the read queue full waits in its push register.

7.5 Controller
--------------

The controller serves writes first. At each command cycle it issues the
next word of the current write entry if the write queue is not empty, with
the idle cycle first when the previous command was a read. Otherwise it
issues the oldest read, provided that the response queue's free space, as
seen in the sram domain, exceeds by more than two the number of reads
counted from their select and not yet pushed. Read data cannot be held back
once selected, so that credit rule is what keeps the response queue from
overflowing. The count and the test are both registered, so the test used
at the select of cycle t does not include the selects of cycles t - 1 and
t. The two spare entries cover those two reads, and one entry is left. The
command stage, the pads and the capture lie after the select and are
inside the count, which runs for the eight cycles from select to push.

The select decision is registered twice before the pad registers launch
the command, so the select logic and the pads can be placed apart. The
write word and a write's address are taken from the write queue one cycle
after the select, with a registered copy of the beam count, and the queue
names its next entry when the last word of the current one is selected. A
read's word therefore reaches the response queue eight sram_clk cycles
after its select. None of this changes the bus cycles of section 7.2.

7.6 Readers
-----------

Each reader keeps its issued requests in order and compares every response
for its track with the oldest request that has not had its response. A
request is not dropped from the list when its slot passes. Its response
comes later and retires it, so responses stay paired with requests by
order. The outcomes are given in the following table.

=============================================  ==================================
Response                                       Action
=============================================  ==================================
address equal to the oldest awaiting request,  word stored for its slot, request
its slot not yet passed                        retired
address equal to the oldest awaiting request,  word dropped and counted in header
its slot passed                                word 5, request retired
any other address (stray)                      dropped, counted in header word
                                               5, path reset
none arrived by the consumption slot           samples invalid
=============================================  ==================================

In normal operation every response matches the oldest awaiting request,
because the list and the queues are cleared together by a path reset. A
stray response therefore means that a response was lost, for example to a
runt sram_clk edge, and no later response of that track could match
again. The path reset that it raises costs one realignment (512 + w slots,
flagged INVALID) instead of the track's direct samples for the rest of the
run.

A reader fetches a word only when its last sample can be valid, that is
when that sample is not older than the reader's last realignment. No read
therefore goes to a ring word that holds nothing newer than the
realignment, which also keeps every read off words not written since
power-up. A request that finds the reader's request buffer full is
refused, and its samples are invalid. Section 7.1 bounds the buffer's fill
at three in operation.

7.7 Path reset
--------------

A path reset is an sram-domain reset, a stop of sram_clk, a corr-domain
reset, an overflow of the write queue or a stray response (section 7.6).
The clock monitor holds the sram domain in reset while PLL B is unlocked
(section 13.1), so a PLL B lock loss is a path reset too. A path reset
clears both ends of all three queues, the controller's command pipeline
and its response credit, and the SRAM is deselected from the next sram_clk
edge. Its assertion also drops every word that the readers hold, so the
slots already in the slot line (up to 32) deliver invalid direct samples.
The SRAM pad registers change only at sram_clk edges, so a reset never
moves CE#, WE# or the address inside a cycle, and a
write whose command was launched before the reset still drives its data in
its data cycle. A read in the command pipeline is never written to the
response queue. The
corr side takes the path as ready only when it is out of reset and sees the
controller's running level, synchronized from the sram domain. Ready is a
level, because a pulse sent while the corr domain is in reset would be
lost. The rising edge of ready realigns every reader and clears its request
list, so no word written before it is used. A write that finds the write
queue full raises a path reset, because a lost write would leave the
previous lap's word in the ring with its valid bits set.

A stop of sram_clk is seen from the corr domain. A flop in the sram domain
toggles at every rising sram_clk edge, and the corr domain samples it
through three flops. After five corr_clk samples in a row without a change
the path reset is asserted, 58 to 75 ns after the last sram_clk edge, and
the first change seen after that releases it. A running 133.33 MHz clock
toggles the flop every 7.5 ns against samples every 8.33 ns, so one sample
in nine shows no change and never two in a row. Such an aliased sample can
add one quiet sample at each end of a gap, so a gap between rising edges
below 25 ns (three corr_clk cycles) is never seen, a gap of 50 ns or more
is always seen, and gaps between are seen in some phases. The reset must
assert before the clock returns. The SRAM's edges lag the FPGA's by more
than half a cycle, so with sram_clk stopped low the SRAM makes its next
edge during the stop, and the first capture after the stop would take the
next read's word under the earlier read's tag. The sram domain is therefore
held in reset through the return, and the readers realign when ready rises
again.

A stop too short to be seen can still deliver a wrong word. Such a stop
comes only from PLL B, whose lock loss holds the sram domain in reset
within three mon_clk cycles (at most 65 ns) of the LOCK output falling, and
that path reset drops the word before its slot. A word is held by its
reader for most of the eight-group prefetch (about 0.5 us in steady
traffic), so the word is dropped whenever PLL B reports the loss within
about 0.3 us of the stop, which is the case that the unit test
sram_clock_short_stop runs. A stop that PLL B does not report as a lock
loss, or reports later, is not covered. A clock that keeps toggling with
gaps below 25 ns is not seen as stopped, although read capture at the
fourth edge holds only near 133.33 MHz (SRAM timing budget, section 5).

The reset copies inside the delay line each drive at most 64 flip-flops.
Every copy is asserted asynchronously and released on its own clock. The
copies of corr_rst_n release one corr_clk edge after it, and the input
stage and the request scan take corr_rst_n itself, so a strobe in the
first cycle after the release is taken. The copies of the path reset are
parallel second stages of its synchronizer and release on the same edge.
Queue, buffer and pipeline data carry no reset. Control state, pointers,
valid bits, counters, the held status, the steering output and the pad
control levels keep theirs. The readers' word valid bits and the fill and
pointers of their request buffers are the exception: they take no reset
and are cleared synchronously while the path is not ready, which every
corr reset also causes. The held windows carry none either. A flag per
track, which the reset clears, marks the first interval start after the
release, and until then the readers use a window of zero.

8 Host interface
================

The QSPI protocol, registers and address spaces are specified in the
interface document (``doc/interface.rst``), which also bounds when a map is
complete (its section 3.1). From the pipeline lengths of section 9.4 the
swap is expected about 55 us after the PPS edge that ends the second
(12.8 us reflected offset, 0.8 us slot line, one block of lag readout and
34.5 us of power pass).

9 Internal interfaces
=====================

9.1 Units
---------

The image is built from the units in the following table. Types are those
of ``rtl/common/irc_pkg.sv``. All corr-domain streams carry one strobe per
slot (every third cycle) with their timeline tag. The lag array depends on
this cadence, because each cell delays the reflected stream by three cycles,
which is one slot only while every strobe follows the last by exactly three
cycles. A simulation check in ``lag_correlator`` flags any other spacing.
The RTL column gives the state of each unit's source.

==================  ===================  ==========================  ===========
Module              Domains              Role                        RTL
==================  ===================  ==========================  ===========
irc_top             all                  pins, PLLs, oscillator,     written
                                         unit wiring
clock_monitor       mon                  clock presence, PLL         written
                                         locks, domain resets
beam_align          fe_up, fe_dn, corr   capture, marker FIFOs,      written
                                         PPS, flywheel, timeline
sram_delay          corr, sram           direct rings, readers,      written
                                         track streams
steering            corr                 latch and evaluation        written
lag_correlator      corr                 128-lag array, readout      written
track_dsp           corr, ctrl           NCO, rotators, coherent     written
                                         and power accumulation,
                                         map buffer, header
snapshot            corr, ctrl           snapshot capture and        written, not
                                         buffer                      wired
host_port           qspi, ctrl           QSPI target, registers,     written
                                         map readout
==================  ===================  ==========================  ===========

9.2 Signals between units
-------------------------

The signals between units are given in the following table. Direct
samples travel on the direct slot count A; everything else travels on the
reflected timeline.

=============================  =================  =================  ==========================================
Signal                         From               To                 Content
=============================  =================  =================  ==========================================
direct_strobe, direct_slot     beam_align         sram_delay         one strobe per slot; A (32 bits)
direct[4]                      beam_align         sram_delay         sample_t of aligned index A
direct_realign[4]              beam_align         sram_delay         pulse with direct_strobe: samples of the
                                                                     track before this A are invalid
timeline                       beam_align         steering,          timeline_t of reflected index A - 512
                                                  sram_delay
reflected[4]                   beam_align         sram_delay         sample_t, with timeline
align_status[4]                beam_align         track_dsp          align_status_t, per second
steer_next[4]                  steering           sram_delay         steer_t of the next interval, updated at
                                                                     the first slot of every interval
track_timeline                 sram_delay         lag_correlator     timeline_t, delayed
track_refl[4], track_line[4]   sram_delay         lag_correlator     r[n] and x_0[n] (sample_t)
track_steer[4]                 sram_delay         lag_correlator     steer_t of the interval of slot n
path_status[4]                 sram_delay         track_dsp          path_status_t, per second
lagsum[4]                      lag_correlator     track_dsp          lagsum_t, block sums of the last block
model store write port         host_port          steering           ctrl_clk, per track: write enable,
                                                                     address 5 bits (bank, word), data 32
                                                                     bits (section 4.2)
commit_bank[4], commit_req[4]  host_port          steering           bank name held stable while the toggle
                                                                     commit_req differs from commit_ack
commit_ack[4]                  steering           host_port          toggle, corr domain
frame_cfg                      host_port          all corr units     frame_cfg_t, applied at a boundary
map port                       host_port          track_dsp          ctrl_clk read port per track, address
                                                                     12 bits, data 32 bits, two-cycle
                                                                     latency at track_dsp and one register
                                                                     at each end
=============================  =================  =================  ==========================================

Each track takes its own registered copy of the signals it reads from
the shared units (``irc_top.sv``): track_timeline, track_refl, track_line
and track_steer pass two register stages, and frame_cfg one. Synthesis keeps
the four copies apart, so the tracks' identical control logic is not merged
into one copy whose nets span all four tracks, and every net from the delay
line to a track runs from one register to one track. The streams of a track
stay in step, so the track works as the table gives, two corr_clk cycles
later. A track reads frame_cfg when the first lag sums of a second reach
its DSP, which is more than one block (600 cycles) after the boundary at
which the frame values change (section 2), so the extra cycle does not
change what it reads. align_status and path_status are read directly; each
is per track.

The host and steering units keep the same separation. The host drives each
track's map port, model store write port and commit toggle from registers
of that track alone, and takes each track's map data into a register of its
own before the answer multiplexer, so no enable or acknowledge of one track
passes through the register file to another. A map request passes a
register at the track (``irc_top.sv``) before track_dsp. The steering unit
decodes the timeline and runs its evaluation stages in kept registers for
each track, so no stage enable is shared between tracks.

9.3 Per-second status
---------------------

The per-second status (align_status_t and path_status_t) describes the
second whose reflected timeline ended at the last second start and is held
until the next second start. The alignment updates its part at that start
and the SRAM path its own 32 slots later, when the second's last slot
leaves the slot line (section 7.4), and each raises an update strobe. Every
track_dsp keeps the status of the last 16 seconds in a history indexed by
the low four bits of the tag. It writes the alignment's part at its strobe,
and the path's part at the next path strobe into the entry that waits
longest, since the two strobes come in pairs and in order. A corr reset
drops the pairs that it cuts.

The track_dsp unit takes a second's tag when the first lag sum of its first
whole block opens it. The tag is the value nearest the live status tag plus
one, from four below to three above it, whose low three bits are those that
the block carries. A restart between the block's first slot and that lag
sum has already replaced the live status, but it does not change the tag.
While the live status tag is 0, before the first acquisition after a corr
reset, the second opened takes tag 1.

The track queues the request that completes a second's map at the
last lag sum of the second's last interval, or, for a second that a restart
cuts short, at the first lag sum of the restarted second. The request
carries the second's tag, and the power detection copies that second's
history entry, found by the tag's low eight bits, for the header. A restart
or a relock reset that replaces the live status before the last pass
therefore does not change the header. A second closed by a relock before
its end reached the history takes the live status under its own tag, with
REFERENCE and PPS state 4.

A second that a restart cuts before it holds a whole block (200 slots) has
no lag sum. When the next second opens with a tag two above the last, the
track queues a header-only request for the tag between, a cycle after that
open. The map is flagged PARTIAL and takes its own second's status from the
history, and words 10 to 13 of the second that follows, whose first
interval the restart evaluated. Its header goes to a third header set, and
it is shown over the bins of the map before it, so no pass needs a buffer
for it. A header-only request waits in DRAIN until its status copy is in
place, three cycles after the request.

The power detection's read-modify-write takes two cycles of one EBR port
per bin, 4,096 cycles per interval, so the smallest interval is 8 blocks
(4,800 cycles), and a pass ends before the next interval closes. The
smallest frame is 8 blocks per interval and 2 intervals per second (3,200
slots). Only a restart or a relock release can start an interval while a
pass still reads the other coherent bank. The new interval then takes the
bank of the interval that the restart cut, whose pass is skipped and whose
map is flagged PARTIAL, so a pass once queued is never cut. A second whose
only interval is cut that way has no bins, so its request is header-only
too, and its header goes to the third header set.

A map completed within 65,535 corr_clk cycles (546 us) of the previous
swap is held in the buffer that the host does not read. It is swapped in
when the next request is taken, before that request writes the buffer, or
when the 65,535 cycles have passed, whichever comes first. A header-only
map is held in the same way, but is shown at the second request taken
after it, or when the next map is due, so the map before it stays readable
for about one interval (40 us at the smallest frame, where the last pass of
a second leaves only about 8 us before the next one). The hold and the
buffer select keep their state through a corr reset, so a held map is
swapped in by the first request after the release.

9.4 Unit properties
-------------------

The widths, rounding, saturation and latency of every unit at full size are
given in the following table. The latencies of the SRAM delay line and the
lag array are checked cycle for cycle by their unit tests (section 17.2).
The others are counted from the RTL source. A latency marked "fixed, not
measured" is fixed by the unit's design but has no RTL yet.

======================================  =====  ============================  ======================  ==============================
Unit                                    Count  Widths                        Rounding and            Latency
                                                                             saturation
======================================  =====  ============================  ======================  ==============================
Beam capture and alignment              8      32 data pins per front end    none; the               FIFO write two fe edges after
                                               in IOLOGIC, 9-bit FIFO        marker-to-marker count  the sampling edge; the marker
                                               entries ({marker, I, Q}),     stops at 2^32 - 1, the  sample leaves at boundary B
                                               2,048 entries per beam,       deviation count wraps   (direct) or B + 512
                                               12-bit Gray pointers, 32-bit  at 8 bits               (reflected); samples of slot A
                                               write count, marker stamps                            leave at the first cycle of
                                               and marker-to-marker count                            slot A + 1
SRAM delay line                         1      36-bit words, 20-bit          none                    output strobe exactly 106
                                               addresses, queues of section                          corr_clk cycles after the
                                               7.4                                                   input strobe (32 slots of
                                                                                                     prefetch and 10 cycles of
                                                                                                     pipeline)
Fine-lag correlator, 128 lags           4      43 cells of 3 folded lags     exact, no saturation    read k of a block at edge e +
                                               (cell c forms lags 3c + 2,    needed (section 5.2)    19 + 4k, where e samples the
                                               3c + 1 and 3c from line                               strobe of the block's slot
                                               stage 4c + 2, taking                                  199, k from 0 to 128, in lag
                                               r[n - c], r[n - c - 1] and                            order 2, 5 to 128, 1, 4 to
                                               r[n - c - 2] in turn, so the                          127, 0, 3 to 126 (read 42, lag
                                               reflected stream is delayed                           128, is not sent), so the
                                               one slot per cell); products                          readout ends at e + 531; cell
                                               fused into CCU2C carry                                c writes phase p's last sum
                                               chains, exact in 9 bits;                              to its read register at edge
                                               16-bit block sums; the                                e + 6 + 3c + 4p
                                               accumulator ring in
                                               distributed RAM; an OR tree
                                               of read registers into one
                                               EBR of 129 x 32
Doppler NCOs and rotators, 16 bins      4      32-bit phases, 12-bit table   (x + 2^16) >> 17 with   NCO about 38 cycles per block,
                                               address, 18-bit phasors       an arithmetic shift     covered by a 16-entry lag sum
                                               (+/-131,071); 16 x 18-bit     (section 5.4); never    FIFO; rotation 6 cycles from
                                               products in four lanes of     saturates               issue to bank write; lane l
                                               four MULT18X18D; 18-bit                               one cycle behind lane l - 1
                                               rotated values
Coherent accumulators, double-buffered  4      24-bit I and Q per entry,     two's complement,       read at the product stage and
                                               512 entries per lane and      bounded below 2^23      written 3 cycles later; an
                                               bank, two banks per lane      (section 5.5)           entry recurs no sooner than 4
                                                                                                     cycles later
Power detection, 1 s accumulators       4      pre-shift 0 to 31, 18-bit     sat18 and a 32-bit      one bin every 2 cycles; a pass
                                               saturated components, 36-bit  saturating sum, both    takes 12 + 4,096 + 12 cycles
                                               squares, 32-bit power sums,   counted (section 5.6)   and the header 16 more (34.5
                                               two 2,048 x 32 buffers                                us), then the buffer swap,
                                                                                                     which a map of tag 0 skips
                                                                                                     (section 13.2)
Delay and Doppler steering              4      40-bit tau and rho, 32-bit    rounding (tau + 2^15)   one interval ahead of use;
                                               f, 18-bit window start        >> 16, window clamped   twelve cycles per evaluation
                                                                             to 0 to 160,000, state  (eight model words, read from
                                                                             wraps (section 4.1)     the store only at a latch
                                                                                                     into a word register, round
                                                                                                     and advance from registered
                                                                                                     sums, subtract the lead,
                                                                                                     clamp); an evaluation that
                                                                                                     arrives during one follows it
PPS tagging and raw snapshot            1      32-bit second count, 64 bits  none                    PPS to boundary 32 slots;
                                               per snapshot slot, 4,096                              snapshot word written one
                                               slots, 13-bit read address                            corr_clk cycle after its
                                                                                                     strobe (RTL); read data in
                                                                                                     the second ctrl_clk cycle
                                                                                                     after the request (unit
                                                                                                     test)
QSPI host port and map readout          1      24-bit word addresses,        none                    register read served 7
                                               32-bit words, 8-bit frame                             ctrl_clk cycles after the
                                               tags                                                  request is seen, map word 4
                                                                                                     cycles of that; answer seen 2
                                                                                                     SCK cycles later
Clock monitor and reset sequencer       1      dividers of 4 (front ends),   none                    loss after 24 mon_clk cycles
                                               2 (reference) and 8                                   without a toggle, return after
                                               (ctrl_clk) before three-flop                          4 toggles (section 14.1)
                                               toggle synchronizers
======================================  =====  ============================  ======================  ==============================

10 Verification cases
=====================

10.1 Case files
---------------

A test case is a folder ``tests/cases/<name>/`` with a ``case.json`` that
the generator (``model/gen_case.py``) expands into stimulus files in the
same folder. The stimulus files are regenerated from ``case.json`` and are
not committed. The following table lists the files.

==================  ==========================================================
File                Content
==================  ==========================================================
case.json           frame registers, front-end and PPS timing, steering
                    models per second, generator settings and seed
direct.hex          aligned direct samples n = 0 onward, one line per sample,
                    8 hex digits, beam b in bits 8b+7 to 8b
reflected.hex       aligned reflected samples, same layout
host.hex            host writes, one per line: second (signed, decimal),
                    word address and data (hex), separated by spaces
plusargs.txt        testbench plusargs derived from case.json
==================  ==========================================================

Aligned sample 0 of both files is the marker sample of the first locked
second, which is model second 0 and carries second tag 1 (the first boundary
after reset sets the count to 1). The front-end models emit their own
pre-roll before the acquisition PPS, and from the first sample clock edge
after that PPS edge they emit the file's samples in order. Every later PPS
edge lies exactly P sample periods after the first, so each later marker
falls on sample sP.

A host write of second s is issued during model second s, between 2 us and
20 us after that second's PPS edge, which is before the latch slot of any
frame of 8 or more blocks per interval. Writes of second -1 are issued
after the frame registers and before the acquisition PPS, so the steering
model of second 0 is latched at the prepare slot. A commit written during
second s - 1 takes effect in second s.

10.2 Expected maps
------------------

The model reads the same files and gives, for each model second s, the
2,080 words of each track's map (header, bins and trailer). Direct samples
with n < 0 are invalid. The testbench reads every map through the QSPI
port and writes it to ``map_t<t>_tag<tag>.hex`` (2,080 lines of 8 hex
digits) in its output folder, and the comparison takes every map with a
tag from 1 to the case's number of seconds, word for word. A missing map
fails the comparison.

In a healthy case the PPS state is 1 (locked), no SRAM word is dropped and
no reflected sample is invalid. Header words 7 to 9 follow the marker logs
that the front-end models write (``markers_fe_up.txt`` and
``markers_fe_dn.txt``). The model predicts each deviation, deviation count
and marker-to-marker count from the sample on which each marker fell
(Reference Model, ``model/README.md``, section 1.3), so a marker one sample
off shows in word 7 without failing the case. Any other value fails the
comparison.

A fault case lists its faults in ``case.json``. From them the model gives,
for each second, whether the map is compared word for word or in its header
only, and which flags must be set, which must be clear and which are left
open (Reference Model, section 1.5).

11 Resources
============

11.1 Primitive counts
---------------------

The synthesized netlist must hold exactly the block RAMs (DP16KD and
PDPW16KD together) and MULT18X18D given in the following table. CI checks
the image and the lag array against it, so an inferred multiplier or a lost
memory fails the build. Counts marked synthesis come from Yosys 0.69
(synth_ecp5) on the unit's RTL at 128 lags, and the irc_top row is the sum
over the instances in this build.

==================  =========  =============  =====  ==========
Unit                Instances  Basis          EBR    MULT18X18D
==================  =========  =============  =====  ==========
lag_correlator      4          synthesis      1      0
beam_align          1          synthesis      8      0
sram_delay          1          synthesis      8      0
steering            1          synthesis      0      0
track_dsp           4          synthesis      25     18
snapshot            1          synthesis      16     0
host_port           1          synthesis      0      0
clock_monitor       1          synthesis      0      0
irc_top             1          sum            136    72
==================  =========  =============  =====  ==========

A track_dsp instance holds 16 EBRs of coherent banks (8 banks of 512 x 48,
two EBRs each), 8 of power buffers (2 buffers of 2,048 x 32, four EBRs
each) and the NCO's quarter-wave table. Its 18 multipliers are the four
lanes' 16 rotator products and the two squares of the power detection.

11.2 Budget against the requirements
------------------------------------

The requirements' unit table gives 136 RAMs and 108 multipliers, and these
are kept as the image's ceilings. The following table compares them, row by
row, with the design's counts of section 11.1.

=======================================  ===========  ===========  ===========
Unit                                     EBR (req.,   MULT (req.,  Note
                                         design)      design)
=======================================  ===========  ===========  ===========
Beam capture and alignment               8, 8         0, 0
SRAM delay line                          8, 8         0, 0
Fine-lag correlator                      0, 4         0, 0         note 1
Doppler NCOs and rotators                4, 4         96, 64       note 2
Coherent accumulators                    64, 64       0, 0
Power detection                          32, 32       8, 8
Delay and Doppler steering               0, 0         4, 0         note 3
PPS tagging, raw snapshot                16, 16       0, 0         note 5
QSPI host port, map readout              4, 0         0, 0         note 4
Total                                    136, 136     108, 72
=======================================  ===========  ===========  ===========

Note 1: the lag products are written as selected partial products on carry
chains, because synth_ecp5 would map each of the 688 small multiplies to a
MULT18X18D. Each array holds its block sums for the readout in one EBR
(section 11.3). Note 2: the NCO forms its phases by shift and add and reads its
phasors from a table, so only the rotators use multipliers, 4 tracks x 4
lanes x 4 = 64, against the requirements' 96. Note 3: the forward
differences of section 4.1 need only adders. Note 4: the host port
prefetches through two request channels instead of an EBR FIFO. Note 5:
the snapshot's 4,096 slots of 64 bits fill its 16 EBRs exactly.
The image stays within both ceilings and within the device (208 EBR, 156
MULT18X18D).

11.3 Logic
----------

The requirements' LUT figures (50,500 in all) are estimates. The following
table gives Yosys's counts (``synth_ecp5 -nowidelut``) for every unit with
RTL, each synthesized alone before packing. A CCU2C is counted as two LUTs,
and distributed RAM (TRELLIS_DPR16X4) is given in its own column. The
device has 83,640 LUTs and 83,640 flip-flops.

==============================  =========  ==========  ============  ==========
Unit                            Instances  LUTs each   DPR16X4 each  FFs each
==============================  =========  ==========  ============  ==========
lag_correlator                  4          6,214       344           6,249
track_dsp                       4          3,752       163           5,222
beam_align                      1          2,101       0             2,034
sram_delay                      1          2,674       79            5,140
steering                        1          1,270       0             2,559
host_port                       1          1,906       0             3,391
clock_monitor                   1          125         0             117
snapshot                        0          408         0             459
==============================  =========  ==========  ============  ==========

A lag cell (three lags) holds 63 CCU2C, 129 flip-flops and eight
TRELLIS_DPR16X4 for its accumulator ring, a 4 x 32 memory addressed by the
phase on all four address bits. The cells
dump one after another (section 9.4), so a block's sums go from each cell's
read register through the OR tree into one EBR, and no cell keeps a copy.
This replaced eight TRELLIS_DPR16X4 per cell (48 LUT sites when placed)
by 42 flip-flops for the one-slot stream delay, the fourth line stage and
the cell's reset register. The phase travels in the stream, so no control
net leaves a cell. No carry or RAM input of a cell is tied to a constant,
because nextpnr routes every constant input from one driver across the
device; an input that a carry cell's function ignores takes a signal the
cell already uses. A track's array is 2,732 CCU2C, 750 LUT4 (most of them
in the OR tree), 344 TRELLIS_DPR16X4, 6,249 flip-flops and one EBR.

The whole image (``make synth`` of commit 356560d, with the snapshot, the
held configuration and the multiplier registers folded as section 11.5
gives) comes to 14,153 CCU2C, 19,783 LUT4, 1,959 TRELLIS_DPR16X4 and
52,932 flip-flops, which is 48,089 LUTs (57% of the device) and 63% of the
flip-flops. Each TRELLIS_DPR16X4 takes six LUT sites when placed (four in
RAM mode and two blocked by its TRELLIS_RAMW), so the distributed RAM adds
11,754 LUT sites and the image needs 59,843 (72%) in all. nextpnr's packer
reports about 62,250 TRELLIS_COMB (74.4%), and the COMB count includes the
feed cells of the carry chains (``runs/pnr-5/record.md``). The folded
multiplier registers took 4,640 flip-flops out of the fabric, and the
registered control decodes of the fifth place-and-route series added
about 2,000 (steering 596, the track DSPs about 230 each, the lag arrays
about 93 each).

The flip-flops of each unit are given by what they hold in the following
table, from each unit synthesized alone (``synth_ecp5 -nowidelut``) before
the reset plan of section 13.4 (commit e9645e4) and with it (commits
95fd2fe for the lag array, 09efbd7 for the track DSP, cb94b79 for steering
and the host port, 291d417 for the delay line and e04bcd8 for the
alignment unit). "Reset" counts the flip-flops on a reset net.

==============  ===============  ===============  =================================================
Unit            FFs each,        Reset,           Content with the plan
                before, after    before, after
==============  ===============  ===============  =================================================
lag_correlator  6,249, 6,464     3,424, 207       line stages 1,368, stream delay 1,527, read
                                                  registers 1,376, head 602, valid and ring-clear
                                                  bits 215, pair and product registers
track_dsp       4,676, 4,635     296, 170         lanes 3,137 (operands and products of the
                                                  multipliers), power 754, NCO 308, block and
                                                  request sequencing 273
sram_delay      4,576, 4,831     3,987, 1,479     readers 932, steering queue 794, status
                                                  counters 645, input stage 472, controller 428,
                                                  slot line 330, outputs 317, queue pointers 312,
                                                  pads 130, write packer 108
steering        2,559, 1,432     2,559, 104       model state 840, results 264, rounding and
                                                  offset copies 204, stage enables per track 84;
                                                  the pending models in 64 TRELLIS_DPR16X4
host_port       3,391, 1,382     3,170, 443       QSPI shifters and answer data 338, request and
                                                  answer registers 182, map port 182, status and
                                                  links 172, global registers 144; the steering
                                                  staging words in 16 TRELLIS_DPR16X4
beam_align      1,915, 1,924     1,787, 481       capture and aligned samples, stream stages and
                                                  pointers, timeline
snapshot        --, 459          --, 220          arm, result and capture counters; the 4,096
                                                  slots in 16 EBR
==============  ===============  ===============  =================================================

The steering models of the host port (three copies of each track's model)
moved from 2,472 flip-flops into distributed RAM, and steering's pending
models with them. The track DSP's status copies (section 9.3) later added
57 TRELLIS_DPR16X4 and 336 flip-flops, which the first table of this
section includes. The delay line's wide storage was already in distributed
and block RAM, and its count rose with the extra command stage and the
readers' compare stage. The track DSP keeps about 3,100 flip-flops around
its multipliers, which could move into the MULT18X18D's own input and
output registers (not done).

11.4 Floorplan
--------------

The image's floorplan keeps each track's multipliers and block RAMs in one
quarter of the columns (``syn/floorplan.py``, ``FLOORPLAN=1``, the plan of
``make pnr``), track t in columns 32t to 32t + 31. A quarter holds 39
MULT18X18D and 52 EBR sites against the 18 and 26 that a track uses, so its
rotator lanes sit together and no multiplier row takes the DSPs of all four
tracks. All other logic is placed freely around these blocks and the fixed
pins: the SRAM along the whole top edge (banks 0 and 1) and on the right
edge at rows 11 to 17 (bank 2), the fe_up capture on the left edge (rows 20
to 56), the fe_dn capture on the right edge (rows 47 to 92), the host port
and PPS on the right edge (rows 41 to 44) and the reference at row 11.
Multiplier rows lie at rows 10, 34 and 58 and block RAM rows at 22, 46, 70
and 82.

A plan that gives every unit a region was tried as well: each track's
logic in its column below a strip of rows 0 to 11 that holds the delay line
along the SRAM pins, the host port in columns 102 to 126 of rows 24 to 60,
and each front end's capture beside its pins (``FLOORPLAN=full``, with the
variants ``wide``, ``units`` and ``free``). nextpnr's static placer did not
finish its strict legalisation with any of them, on the netlist before the
reset plan and on the netlist with it, and the heap placer placed neither
the column plan nor the full plan (``runs/pnr-4/record.md``). The static
placer and the column plan are therefore kept. With them, the netlist with
the reset plan legalised and routed on all four seeds.

11.5 Place-and-route flow
-------------------------

Yosys maps every block RAM at REGMODE NOREG and every multiplier without
its registers. A NOREG read costs 4.26 ns from the clock to the EBR output
and a product 3.07 ns from the multiplier inputs, against 0.72 ns and
0.58 ns when the block's own registers are used (speed grade 8 timing
database). ``scripts/pack_registers.py`` moves a register that the RTL
already places directly after a read port, in front of a multiplier operand
or after its product into the block, with its clock enable. A flip-flop with a
set/reset, a second load (a module port included) or a clock of the other
polarity stays in the fabric, and so does a 36-bit memory with two clocks.
No latency changes, so the RTL, the model comparison and the netlist
simulation see the same cycles. ``make synth`` folds the multiplier
registers only (``--skip ebr``): on the netlist of commit 121750f that is
128 operand and 72 product registers of the 72 multipliers, 4,640 of
55,540 flip-flops. Folding the 115 EBR read ports as well (2,360 more
flip-flops) left 17 to 34% of the block RAMs overlapping in the static
placer's spreading for hundreds of iterations, where the netlist with the
multipliers alone spread them fully, and the one such placement that
spread them routed at 67.42 MHz on corr_clk (``runs/pnr-5/record.md``).
The step is tested by ``tb/unit/pack`` (in ``make unit``), which simulates
a probe's netlist before and after the step side by side. No latency changes, so the RTL, the model comparison and
the netlist simulation see the same cycles. On the netlist of commit
121750f the step folded 115 EBR read ports and 128 operand and 72 product
registers of the 72 multipliers, which removed 7,000 of 55,540
flip-flops (2,360 at the EBRs, 4,640 at the multipliers). The EBR ports left at NOREG are the five write queue blocks of
the delay line (two clocks), the snapshot buffers, the lag arrays' dump
buffers and the power maps' accumulation ports, whose read data feed
logic.

``make pnr`` places and routes the image on the committed seed (2) and
three others (1, 3 and 4) side by side (``scripts/pnr_seeds.py``), and
passes when every clock meets its target with hold on the committed seed
and on at least one other. Each seed takes two nextpnr runs
(``scripts/pnr.sh``). The first places with the static placer and writes
the placed netlist; it always allows a timing failure, because its figures
are estimates. The second reads that netlist back and only routes it, with
the allowance removed and with router settings
that nextpnr's command line does not reach; ``scripts/route_settings.py``
stores them in the placed netlist, where nextpnr takes its settings from:

======================================  =========  ==================
Setting                                 Image      Default
======================================  =========  ==================
router                                  router1    router1
router2/bbMargin/x, router2/bbMargin/y  50 tiles   3 tiles
router2/initCurrCongWeight              0.5        0.5
router2/histCongWeight                  1.0        1.0
router2/currCongWeightMult              2.0        2.0
router2/estimateWeight                  0.8        version-dependent
======================================  =========  ==================

The image routes with router1. On the placements of netlist R7, whose
router2 runs reached 91.89 and 85.43 MHz on seeds 1 and 4 and did not
converge on seeds 2 and 3, router1 routed all four in 517 to 575 s, with
corr_clk at 122.49, 111.05, 89.22 and 118.26 MHz on seeds 1 to 4
(``runs/pnr-7/record.md``). The router2 settings below are stored as
well and take effect in a run with ``ROUTE_SETTINGS=router=router2``.

The margin widens the window around each net in which router2 searches,
so that nets can leave the congested region between the SRAM pins and the
host port. The present-congestion weight starts at 0.5 and doubles in every
iteration, so a wire that two nets share grows dearer until one leaves it.
With router2's alternate weights (initial 5.0, multiplier 0.0) that cost
falls to zero after the first iteration and only the history cost
separates the nets: on the same placement those runs levelled off at 2,000
to 5,000 overused wires, and with the doubling weight and a margin of 25
tiles the count fell to 421 and rose again. With a margin of 50 tiles the
routing of one placement in four converged before the reset plan
(``runs/pnr-3/record.md``), and every placement of the four seeds after it
(``runs/pnr-4/record.md``).

The routing run reads the placed netlist, whose global clock nets the
packer of the placing run made; the LPF's FREQUENCY lines and the PLL
constraints do not reach them again. ``scripts/route_clocks.py`` therefore
takes every clock and its constraint from the placing run's timing report
and constrains the same nets before routing; it stops the run when the log
has no clock or names a net the netlist lacks.

After routing, ``scripts/io_paths.py`` writes the routed delays from every
input pin to its loads and from each clock pin through its DCCA onto the
global network. ``scripts/io_timing.py`` adds the buffer and register
figures of the timing database and holds setup and hold at the pins to the
interface budgets of the QSPI port and the front ends. nextpnr gives every
load of a global clock network 0 ns. That delay only lowers the setup
figure, so setup is taken without it, but a hold figure needs it and is
then not found. A seed fails when a figure is over its bound or not found.

12 Clocks
=========

12.1 Clock table
----------------

Every clock of the image is listed in the following table with the
frequency at which it is timed. All crossings between them are
asynchronous, because nextpnr does not time paths between domains.

============  ==========  ==================================================
Clock         MHz         Source
============  ==========  ==================================================
fe_up_clk     40          up-looking front end, PCLK pin F2, bank 7
fe_dn_clk     40          down-looking front end, PCLK pin L20, bank 3
ref_10m       10          spacecraft reference, PLL input C18, bank 2
corr_clk      120         PLL A
ctrl_clk      60          PLL A
sram_clk      133.33      PLL B
qspi_sck      50          host, PCLK pin J19, bank 2
mon_clk       77.5        internal oscillator (OSCG), 62 MHz nominal
============  ==========  ==================================================

12.2 PLLs and oscillator
------------------------

The dividers are given in the following table. A single PLL cannot make
both 120 and 133.33 MHz, so PLL B is cascaded from corr_clk, which keeps
its input on clock routing.

=========  ==========  ========  =========  ==========  ==========================
PLL        Input       CLKI_DIV  CLKFB_DIV  VCO         Outputs
=========  ==========  ========  =========  ==========  ==========================
PLL A      ref_10m     1         12         600 MHz     CLKOP / 5 = 120 MHz
                                                        (corr_clk, feedback),
                                                        CLKOS / 10 = 60 MHz
PLL B      corr_clk    9         10         666.67 MHz  CLKOP / 5 = 133.33 MHz
                                                        (sram_clk, feedback)
OSCG       internal    --        --         310 MHz     / 5 = 62 MHz (mon_clk)
=========  ==========  ========  =========  ==========  ==========================

ctrl_clk is a divided relative of corr_clk, but no port relies on that. PLL
B follows PLL A, so a disturbance of the reference reaches sram_clk through
corr_clk, and the monitor reports both locks.

A PLL that relocks can overshoot, and its outputs then run outside the
range that the design is timed for. mon_clk comes from the oscillator and
stays in range, so the monitor domain holds the frame registers and the
second count through a relock (section 13.5). The design takes the
oscillator to lie within 25% of 62 MHz (mon_clk period 12.9 to 21.5 ns),
and every monitor threshold is chosen to hold over that range. mon_clk is
timed at the fast end, 77.5 MHz.

12.3 Clock crossings
--------------------

Every signal that crosses between clocks passes one of the synchronizers of
the following list, and the routed delay of each crossing path must meet
its bound. For a Gray pointer, the largest minus the smallest routed delay
over its bits must be under the smaller of the two clock periods. For data
held stable under a toggle or handshake, and for a level, the largest
routed delay to the first destination flip-flop must be under one
destination period, which for mon_clk is its shortest, 12.9 ns. A reset
asserts asynchronously and has no bound, and its release is timed inside
the destination domain. Every synchronizer takes its input from a
flip-flop of the source domain, or from a pin or a PLL's LOCK output (X21,
X24), and never from a decode of several bits, which can glitch. A buffer
or an inverter of one bit is allowed. The levels that leave mon_clk (X16 to
X19 and X30) are flip-flops of the clock monitor.
``scripts/check_synchronizers.py`` finds every first stage in the
elaborated RTL by its structure and checks its input (``make sync-check``).

===  ==================================  ======================  ==================================  ===============
Id   Crossing                            From, to                Synchronizer                        Bound
===  ==================================  ======================  ==================================  ===============
X1   alignment FIFO write pointer        fe_up, fe_dn to corr    Gray pointer, two flops             skew 8.33 ns
     (wr_gray, 12 bits)
X2   alignment FIFO memory (align_ram,   fe_up, fe_dn to corr    dual-clock EBR guarded by X1        none
     2,048 x 9 per beam)
X3   marker report (mark_stamp)          fe_up, fe_dn to corr    toggle, three flops, data held      8.33 ns
                                                                 from one marker to the next
X4   front-end reset state               fe_up, fe_dn to corr    level, two flops                    8.33 ns
     (fe_up_rst_n, fe_dn_rst_n)
X5   SRAM write, read and response       corr to sram, sram to   Gray pointers, two flops each way   skew 7.50 ns
     queue pointers (5 bits each)        corr
X6   SRAM queue memories                 corr to sram, sram to   EBR and LUT RAM guarded by X5       7.50 ns
                                         corr
X7   controller running level            sram to corr            level, two flops                    8.33 ns
X8   SRAM path reset (path_rst_n),       corr to both            asynchronous assertion, two-flop    none
     also on a stop of sram_clk                                  release in each domain
X9   frame configuration (frame_cfg_t)   mon to corr             push handshake, two flops each      8.33 ns
     from the held copy                                          way, data held; the destination
                                                                 keeps its value through a reset
X10  second count, PPS state, stream     corr to ctrl            push handshake, two flops each      16.67 ns
     locks                                                       way, data held
X11  steering commit (commit_bank,       ctrl to corr            toggle handshake, two flops each    8.33 ns
     commit_req, commit_ack) and model                           way, bank name held until the
     store (LUT RAM, 4 banks of 8 words                          acknowledge, bank words until two
     per track)                                                  later commits are sent
X12  map buffer select (host_sel)        corr to ctrl            level, two flops; the buffer given  16.67 ns
                                                                 up is first written 25 corr_clk
                                                                 cycles (208 ns) after the swap
X13  map buffers and header store        corr to ctrl            dual-clock EBR and LUT RAM guarded  16.67 ns
                                                                 by X12
X14  host requests (req_write,           qspi to ctrl            toggle per channel, two flops,      16.67 ns
     req_addr, req_data, req_tag)                                data held while pending
X15  host answers (ack_refused,          ctrl to qspi            toggle per channel, two flops on    20.0 ns
     ack_data, ack_tag)                                          SCK, data held
X16  receiver ready, ctrl held           ctrl, mon to qspi       levels, two flops on SCK            20.0 ns
X17  live status for the status byte (4  mon to qspi             captured at CS# falling, copied at  CS# setup 10 ns
     bits)                                                       the first SCK edge
X18  reference, fe_up and fe_dn loss     mon to corr             levels, two flops                   8.33 ns
     flags
X19  clock status (5 bits, independent   mon to ctrl             levels, two flops without reset,    16.67 ns
     levels)                                                     so they hold the monitor's levels
                                                                 through a ctrl reset
X20  watched clocks (fe_up / 4, fe_dn /  each to mon             toggle, three flops                 12.9 ns
     4, ref_10m / 2, ctrl_clk / 8)
X21  PLL locks; corr and ctrl reset      PLLs, corr, ctrl to     levels, two flops                   12.9 ns
     state                               mon
X22  domain resets (fe_up, fe_dn, corr,  mon to each             asynchronous assertion, three-flop  none
     ctrl, sram) and the request                                 release in the domain
     receiver's reset
X23  QSPI port reset (qspi_rst_n) and    mon, pin to qspi        asynchronous; the frame state is    CS# setup
     CS# as the frame clear                                      held clear while CS# is high and    10 ns
                                                                 released at CS# falling
X24  PPS input                           pin to fe_up, fe_dn,    two flops in each domain, 8-cycle   none
                                         corr, mon               deglitch in corr, 4-cycle in mon
X25  snapshot buffer and its result      corr to ctrl            dual-clock EBR and result (missed,  16.67 ns
     (acknowledge, missed, status)                               status) held under the acknowledge
                                                                 level, two flops
X26  snapshot arm (request, SNAP_SECOND  ctrl to corr            request level, two flops; values    8.33 ns
     and SNAP_OFFSET)                                            held while armed
X27  sram_clk activity (sram_beat)       sram to corr            toggle, three flops, only its       8.33 ns
                                                                 changes are used (section 7.7)
X28  frame registers (COH_BLOCKS,        ctrl to mon             toggle handshake, two flops each    12.9 ns
     SEC_INTERVALS, POWER_SHIFT, 74                              way, data held until the
     bits) on a served write                                     acknowledge
X29  second count (32 bits)              corr to mon             push handshake, two flops each      12.9 ns
                                                                 way, data held; the source is not
                                                                 reset and keeps its count through
                                                                 the relock reset (13.5)
X30  relock reload: relock level, held   mon to corr, mon to     level, two flops; values held from  8.33 ns (corr),
     second count, held frame registers  ctrl                    4 mon_clk cycles before the relock  16.67 ns (ctrl)
                                                                 reset until the monitor follows
                                                                 the corr count again (13.5)
===  ==================================  ======================  ==================================  ===============

The bounds are checked against the routed delays of nextpnr's report of
the full image by ``scripts/check_crossings.py``, which holds the longest
routed path of each pair of domains to the smallest bound of its crossings.

13 Resets
=========

13.1 Reset sources
------------------

Each domain has its own reset, asserted asynchronously and released on its
own clock. The clock monitor has no reset and starts from the values loaded
at configuration. It drives one reset per domain, and the top level hands
every unit its own registered copy of each reset that the unit uses
(section 13.4). The following table gives what asserts and releases each
reset in the current RTL. The releases of the first six rows are those of
the monitor's outputs.

====================  =====================================  ==============================
Reset                 Asserted while                         Released
====================  =====================================  ==============================
fe_up_rst_n           PLLs not yet up, or fe_up_clk absent   3 fe_up_clk edges after
                                                             the request clears
fe_dn_rst_n           PLLs not yet up, or fe_dn_clk absent   3 fe_dn_clk edges
corr_rst_n            PLLs not yet up, or the relock reset   3 corr_clk edges
                      (16 mon_clk cycles, section 13.5)
ctrl_rst_n            PLLs not yet up                        3 ctrl_clk edges
sram_rst_n            PLLs not yet up, PLL B lock lost       3 sram_clk edges after PLL B
                      (asserted 2 to 3 mon_clk cycles after  has been held locked for 256
                      LOCK falls), or the relock reset       mon_clk cycles
SRAM path reset       corr or sram reset, sram_clk stopped,  2 edges in each domain, then
                      or a write-queue overflow or stray     the ready level (section 7.7)
                      response (held 3 corr_clk cycles)
request receiver      ctrl reset, or ctrl_clk absent         3 ctrl_clk edges and 3
                                                             cycles of settling
qspi_rst_n            configuration only                     first mon_clk edge, taken by
                                                             the port at CS# falling
====================  =====================================  ==============================

"PLLs not yet up" lasts from configuration until 256 mon_clk cycles
(4.1 us) have passed and both PLL locks have been held for 256 mon_clk
cycles. That state is set once. A later loss of PLL A's lock leaves the
domains running and resets corr and sram when the locks return (the relock
reset of section 13.5), with the steering unit kept out of it. The sram
domain is also held in reset while PLL B is unlocked, as section 14.3
states.

No unit takes a monitor output itself. Each unit's reset port is driven by
its own copy, which asserts with the monitor's output and releases one edge
of the domain clock after it, so the units of a domain leave reset together
and no reset net spans the device. The QSPI reset is copied on mon_clk,
where it is formed.

Inside each lag array and each track DSP, the track's copy drives only
local copies. A local copy is set asynchronously with the track's copy and
cleared on the next edge of its clock, and its active-high output drives
one group of at most 64 flip-flops with no inverter in the net. The local
copies are given in the following table, with their loads in the netlist
of ``synth_ecp5``.

===============  ==============  =====  ==================================================
Unit             Copy            Loads  Registers
===============  ==============  =====  ==================================================
lag_correlator   reset_control   32     block start, history flags, phase, clear, dump and
                                        phase stages, readout flag, read valid pipeline,
                                        write sequencer and enable, output valid
lag_correlator   reset_head      1      head of the cell chain
lag_cell         reset_q         4      line valid bits (a chain, one register per cell)
track_dsp        reset_front     40     input valid, block count, FIFO pointers, launch
                                        valid and ready, interval and second state,
                                        relock handshake
track_dsp        reset_hold      11     request queue pointers, bank use flags, record
                                        pointer, relock close
dsp_nco          reset_nco       12     request, state, count and valid bits
dsp_lane         reset_lane      6      valid bits of the lane pipeline (one per lane)
dsp_power        reset_corr      61     pass state, map flags, stage valid bits, map write,
                                        saturation count, header write, status copy
                                        pointers and write
dsp_power        reset_ctrl      32     map read data (ctrl_clk)
===============  ==============  =====  ==================================================

reset_hold and dsp_power's reset_corr follow the track's hold copy, which
the relock reset does not assert (section 13.5). Let R be the corr_clk edge
that releases the track's copy. The local copies and the lag array's strobe
register leave reset at R + 1, together with the other units, so the strobe
that R + 1 samples is taken. Every other register of the two units leaves
reset at R + 2, the edge at which that strobe reaches it. The cell chain
starts at reset_head, so the line valid bits of cell c leave reset at
R + 3 + c, before the first strobe after the release reaches that cell at
R + 5 + 3c. On ctrl_clk, the map read request register leaves reset on the
first edge after ctrl_rst_n is released and the map read data one edge
later, so a read in the first cycle is served.

Only control state, valid bits, pointers, counters and flags are reset. The
datapath registers are not, and none of them can reach a map:

- The lag line holds, with each stage, a valid bit that the cell chain
  clears and that only samples shifted in after the release set. The first
  slot whose tap is valid clears the cell's ring entries, as a block's first
  slot does, so every block sum equals the sum over a line reset to zero.
- The reflected stream, the history and the products carry what a reset
  left behind for at most one slot per cell. A block is read only if its
  first slot came after the release, and its write window opens 200 slots
  later, when the stream holds only samples taken after the release.
- The readout counters are loaded when a readout starts, and the buffer is
  rewritten in full before it is read. The track DSP reads the output
  fields only under their valid bit, which the unsent read of the last lag
  leaves low although it loads the fields.
- In the track DSP, every data register is written before a valid bit or a
  state reads it. The first block of an interval writes the coherent
  entries instead of adding to them, and the first pass of a second writes
  the map bins, so neither reads data from before the reset.

13.2 Each reset alone
---------------------

The following table gives, for each reset asserted alone, what it clears,
what it keeps and what the other domains see.

================  ==============================  ======================  ========================================
Reset             Clears                          Keeps                   Other domains see
================  ==============================  ======================  ========================================
fe_up, fe_dn      capture registers, FIFO write   FIFO memory, which is   corr: the stream unlocks two corr_clk
                  pointer and enable, PPS         not read until a new    edges later and delivers invalid
                  samplers (set high, so the      mapping                 samples, and the clock flag is set in
                  next marker needs a low sample                          that second; the stream realigns after
                  after the release), marker                              the release (section 14.2). QSPI: STATUS
                  report                                                  and the status byte show the clock
                                                                          absent, FAULTS latches it
corr              slot count, PPS and flywheel    map buffers and the     ctrl: the status link stops and then
                  state, second count, stream     buffer select, so the   reloads. sram: path reset, SRAM
                  mappings, timeline, SRAM path   last complete map       deselected. QSPI: CORR_RESET in the
                  (both queue ends), readers,     stays readable; header  status byte, registers served. After the
                  the corr side of the commit     store; model store,     release the first PPS edge acquires and
                  handshake, control state,       whose named bank is     second tags restart at 1. The slots from
                  valid bits and counters of the  latched again (section  the release to that edge run as a second
                  lag arrays and track DSPs,      4.2); frame values,     of tag 0, whose map is closed but not
                  whose datapath registers are    which the held copy     swapped in, so the host reads the last
                  masked instead (section 13.1)   keeps supplying         map from before the reset until the
                                                                          first restarted second is complete. The
                                                                          relock reset differs (section 13.5)
ctrl              global and steering registers   the held frame values   QSPI: every request refused (REFUSED,
                  (reset values), sequence        (section 13.5), which   WRITE_REFUSED) until the port sees the
                  numbers, a commit not yet       corr goes on using;     receiver ready (section 13.3). corr:
                  named, FAULTS, request server,  bank turn, bank name    any new commit arrives after the
                  map read registers              and request toggle, so  release. COH_BLOCKS, SEC_INTERVALS and
                                                  corr keeps its latched  POWER_SHIFT read their reset values
                                                  model (section 4.2)     until written, while corr uses the held
                                                                          values
sram              controller, command and read    SRAM contents, which    corr: queue pushes refused, so writes
                  pipelines, pad registers (CE#   are ignored after the   are lost and reads count as invalid
                  and WE# high, DQ off), path     realignment             samples; at ready every reader realigns,
                  reset of both queue ends; a                             and direct samples stay invalid for 512
                  stop of sram_clk does the                               + w slots (header word 3, INVALID)
                  same (section 7.7)
request receiver  request server and its          registers and           QSPI: requests refused, and a request
                  acknowledge toggles             configuration           pending at the assertion is cancelled
                                                                          and reported refused
qspi              frame state, request toggles,   everything else         ctrl: no request arrives. The frame
                  sticky status bits                                      state is also cleared whenever CS# is
                                                                          high, so a port reset is seen only at
                                                                          configuration
================  ==============================  ======================  ========================================

13.3 Ports during reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. The
following table gives how each port refuses.

=========================  ==================================================
Port                       While the logic behind it is in reset
=========================  ==================================================
QSPI requests to ctrl      refused while the monitor reports ctrl held
                           (reset, or clock absent) and until the receiver
                           has settled, as the port samples these levels on
                           SCK (interface document, section 6)
frame values, commits      held at the source and taken by corr only after
                           its release and three cycles of settling, when
                           steering also takes the bank named last; the
                           corr copy of the frame values keeps its value
                           through the reset
host writes                refused while the ctrl domain sees PLL A
                           unlocked or a relock in progress (section 13.5)
status to ctrl             held at the source, taken after the ctrl release
alignment FIFO             not written in fe reset, not read while the corr
                           side sees the front end in reset
SRAM queues                not pushed until the path is ready
map and header reads       served from the host's buffer, which a corr domain
                           in reset does not write and which is not swapped
                           before the first restarted second is complete
=========================  ==================================================

An access in the first cycle after a reset ends is never served from state
older than the reset. A host request is refused until the QSPI port sees
the ctrl domain ready, and served after that (interface document, section
6). The first slot after the SRAM path becomes ready realigns the readers
before any read is queued. Commits are taken by the corr domain three
cycles after its release, and the frame values in use are those held
before it.

13.4 Reset plan
---------------

Each domain reset reaches its registers through a registered tree. The
root is the clock monitor's output, released on edge R of the domain clock.
The first level is the top level's copy per unit, which drives the unit's
reset port and releases on edge R + 1. The second level is a set of local
copies inside the unit, each placed with the registers that it drives,
which release on edge R + 2. Every level asserts asynchronously as soon as
the level above it asserts, so the whole tree asserts within a few
clear-to-output delays and without a clock, and it releases one edge per
level. A local copy drives at most 64 flip-flops. Local copies are active
high, because synth_ecp5 maps only active-high set and reset onto
TRELLIS_FF and puts a LUT inverter in front of every active-low one. The
unit ports stay active low, so one inverter per port remains, in front of
the unit's local copies alone.

The corr domain has one more level at the top: the monitor sits at one
edge of the device, and one corr_clk cycle does not cover the route from
it to every unit, so four spread copies, each serving the units of one
part of the device, drive the unit copies (``runs/pnr-4/record.md``). The
trees of the current RTL are given in the following table. A few
registers take the port copy itself, where the first cycle after the
release must be seen (the lag array's slot strobe, the delay line's input
stage and request scan, a track DSP's pending map read), so they release
on edge R + 1.

======  ============  ==================================  ========================  ==============
Domain  Root          Top-level copies                    Local copies              Port release
======  ============  ==================================  ========================  ==============
fe_up   fe_up_rst_n   1 (alignment)                       1 in alignment            R + 1
fe_dn   fe_dn_rst_n   1 (alignment)                       1 in alignment            R + 1
corr    corr_rst_n    4 spread copies, then 18 (four lag  12 in alignment, 2 per    R + 2
                      arrays, four track DSPs,            lag array and one per
                      alignment, delay line, host port,   cell, 8 per track DSP,
                      snapshot, held copy, and steering   16 in the delay line, 1
                      and four track DSP hold copies,     per steering track, 1
                      which the relock reset does not     in the snapshot, 1 in
                      assert)                             the held copy, and the
                                                          host port's
ctrl    ctrl_rst_n    7 (four track DSPs, host port,      1 per track DSP, 9 in     R + 1
                      snapshot, held copy)                the host port, 1 in the
                                                          snapshot, 1 in the held
                                                          copy
sram    sram_rst_n    1 (delay line)                      in the delay line         R + 1
qspi    qspi_rst_n    1 (host port), on mon_clk           none                      first mon_clk
                                                                                    edge + 1
mon     none          none                                none                      --
======  ============  ==================================  ========================  ==============

Against the RTL before the plan, the corr ports release one edge later, and the
fe_up, fe_dn, ctrl and sram ports and the QSPI port one edge of their clock
later. The alignment unit's registers leave reset on edge R + 2, which is
one corr_clk edge later than before in the corr domain and two front-end
clock edges later than before in the capture. Assertion is unchanged for
every reset (sections 13.1 and 13.2). The rule for a finished tree is that
every register of a domain leaves reset on edge R + 2.

A register takes a reset only if the state of section 13.2 needs it.
Datapath registers (captured samples, sample and stream stages, FIFO and
memory data) and registers that are always loaded before anything reads
them take none. Where such a register would hold a constant on a
condition, the constant is applied with a mask rather than a multiplexer,
because synthesis would otherwise map the condition onto the flip-flop's
set/reset input as a synchronous reset. The units' choices are given in
the following table, with the flip-flops that the local copies reach in
the netlist of commit e04bcd8 synthesized out of context.

=====================  ============  ====================================  ==========================================
Unit                   Reset flops   Without reset                         Why a map cannot see it
=====================  ============  ====================================  ==========================================
alignment capture      29 per front  pin and aligned sample registers,     the report is read only after its toggle
(fe_up, fe_dn)         end           marker index and interval, interval   changes, the count only once
                                     count                                 interval_known is set
alignment stream       122 and 121   pointer synchronizer, candidate and   each is loaded at the first phase-0 or
(corr)                               pending marker values, read and       phase-1 edge after the release, or is
                                     check stages, offset, targets,        read only under a reset valid or mode
                                     nominal fill, return pointer, lanes,  bit that is set where it is loaded;
                                     sample data, decision events          sample data are masked by the reset
                                                                           valid bits, so an invalid sample is zero
alignment timing       283           PPS deglitch count, frame clamps,     the same: loaded before the first read,
(corr)                               multiplier operands, deferred lead,   or read only under flywheel_valid,
                                     phase compares, PPS classification,   force_pending, load_pending,
                                     countdowns, reflected-start entries,  outside_valid, refl_valid or the
                                     start tag, timeline fields, strobe    timeline strobe, which are reset; the
                                     slot                                  first timeline after a release carries
                                                                           no strobe
clock monitor          none          every register                        starts from configuration values
top level              copies only   track input stages                    they carry values that each track reads
                                                                           under its strobes
=====================  ============  ====================================  ==========================================

The rule is checked by ``scripts/reset_stats.py --max-fanout 64`` on the
synthesized image. The check fails when a set/reset net reaches more than
64 flip-flops or is driven by a LUT, and it lists the flip-flops, set/reset
nets and control groups of every unit. The following table gives its
figures for the image before the plan (commit e9645e4), with the
top-level copies and the alignment unit's local copies (commit 162d211),
and with every unit's local copies (commit 5527c0b, the snapshot included).
The check fails on all three.

=====================================  ==========  ==========  ==========
Figure                                 e9645e4     162d211     5527c0b
=====================================  ==========  ==========  ==========
flip-flops                             57,121      57,153      55,450
with a set/reset                       32,908      31,625      11,188
of them asynchronous                   14,530      13,247      3,071
set/reset nets                         415         442         583
nets driven by a LUT                   234         247         302
nets above 64 flip-flops               188         189         4
(clock, set/reset, enable) groups      1,074       1,113       1,316
alignment flops with a set/reset       1,787       481         479
largest net                            3,138       3,138       90
=====================================  ==========  ==========  ==========

The alignment unit's registers are attributed by their names, so a few
registers at its boundary can be counted in a neighbouring unit. Its own
set/reset nets are its 14 local copies and the three port inverters that
drive them.

In the netlist of commit 5527c0b no asynchronous reset net reaches more
than 64 flip-flops (the largest is one of the host port's copies, with 64).
The check still fails on 306 nets that are not part of the reset trees:
302 synchronous clears that synthesis forms from logic and drives from a
LUT (7,113 flip-flops, about 1,410 of them in each lag array, mostly the
cells' read registers, which are cleared outside their dump cycle), and
among them four that
reach 90 flip-flops each, the phase clear of each track's NCO. They share
the flip-flops' set/reset input with the resets, so they count against the
same packing rule.

13.5 PLL loss and relock
------------------------

The frame registers and the second count are held in the monitor domain,
on mon_clk, which the oscillator keeps in range while a PLL relocks. The
host's register file stays on ctrl_clk. It serves map, snapshot and
staging words from ctrl-domain memories, and a word's round trip must fit
in 16 SCK cycles (320 ns at 50 MHz, of which 230 ns are used, interface
document section 2.3). A register file on mon_clk would add a crossing of
about 100 ns to every such word and put the request server on a clock
that may be 25% slow, which that budget does not allow. Only the three
frame registers need holding, so the monitor keeps a copy of them (74
flip-flops), which every served write updates through a handshake that the
write's answer does not wait for.

When the locks return, the corr and sram domains are reset, because their
control state runs every cycle and an overshoot can leave it anywhere. The
ctrl domain is not reset. Its registers change only on host writes, which
are refused from the loss on, and its request server returns to idle by
itself, so its frame registers are refreshed from the held copy instead. A
reset there would also refuse the rest of a READ in flight.

The held state is given in the following table.

=================  ========================================  ================================
State              Held copy taken                           Read by
=================  ========================================  ================================
COH_BLOCKS,        from every write that the ctrl domain     corr, continuously (X9); ctrl
SEC_INTERVALS,     serves, as written (X28)                  at the follow step (X30)
POWER_SHIFT
second count       from the corr domain's count while PLL A  corr after the relock reset
                   is locked (X29), and from the loss on by  (X30)
                   counting PPS edges and flywheel
                   boundaries
=================  ========================================  ================================

A relock runs through the steps of the following table. Cycles are
mon_clk cycles, 16.1 ns at 62 MHz.

=======  ========================================  ==============================================
Step     Begins                                    Action
=======  ========================================  ==============================================
loss     PLL A's lock is seen lost, 2 to 3 cycles  The PLL domains run on whatever the PLLs give
         after LOCK falls                          (section 14.2). The monitor stops taking the
                                                   corr count and counts seconds. The ctrl
                                                   domain refuses every write from its third
                                                   ctrl_clk edge after the loss.
arm      both locks have been held for 256 cycles  The relock level rises, which keeps writes
         (4.1 us)                                  refused. The held count stays open.
reset    4 cycles later                            corr and sram are reset, and the SRAM path
                                                   with them. The steering unit, the track DSPs'
                                                   request queues and power detection and the
                                                   ctrl domain are not reset. A PPS edge that the
                                                   monitor takes restarts the step. The step
                                                   ends after 16 cycles once the PPS level has
                                                   held for 8 cycles (at most 255 cycles later),
                                                   and the held count closes.
tail     at the end of the reset step              corr and sram stay in reset for 3 more
                                                   cycles, while corr synchronizes whether the
                                                   PPS level was low at the end of the reset. A
                                                   change of the PPS level returns to the reset
                                                   step.
reload   release, 3 corr_clk edges                 Within 8 corr_clk cycles corr takes the held
                                                   count as its second count, and steering takes
                                                   the bank named last as pending. Until 8
                                                   cycles after the monitor sees the release, a
                                                   change of the PPS level returns to the reset
                                                   step, which resets corr and sram again.
follow   32 cycles after the monitor sees the      The monitor takes the corr count again. The
         corr release                              relock level falls, and the ctrl domain
                                                   loads the held frame registers and serves
                                                   writes again.
=======  ========================================  ==============================================

From the loss to the follow step the corr domain sees the reference lost
(X18), so the slots between the release and the follow step still count as
a loss. The relock takes 0.95 us from the arm step to the follow step at
62 MHz and 1.3 us with the oscillator 25% slow, and a PPS edge in the
reset step or in the watched part of the tail and reload steps adds the
time from the edge to the end of the reset step after it, at least 16
cycles and the edge's high level. A further loss before the
follow step starts the sequence again at the loss step. PLL B's lock alone
does not start it, since PLL B clocks only the sram domain, which is held
in reset while PLL B is unlocked (section 14.3).

The monitor samples PPS through two flip-flops and takes a rising edge
after 8 low samples followed by 8 high samples. Either level must then
hold for at least seven periods, 90 ns at the oscillator's fast end, which
is longer than the corr domain's deglitch (section 6.3) with corr_clk 20%
slow (80 ns). The monitor therefore takes only edges that corr takes too,
and a ringing edge once. At the loss it adds one for an edge taken in the
last 96 cycles whose boundary has not yet reached the held copy, which
still shows the count taken at that edge. From then until the end of the
reset step every edge adds one, and so does every boundary of the corr
count that no edge accounts for, that is a boundary that the flywheel set
without a PPS edge (section 6.3) or one of an edge that corr took and the
monitor did not, such as a pulse of 67 to 90 ns. The first boundary to
reach the copy after an edge is taken as that edge's own. A step of the
copy by 1 to 3 counts as that many boundaries, because an edge just after
the flywheel's expected edge sets its boundary a slot after the
flywheel's, and the two can reach the copy together. A larger step, such
as a corr reset, is not counted. A boundary that corr does not set,
because its clock has stopped or its reset came first, is not counted.

The source of the corr count's crossing (X29) is not reset, and it keeps
its value through the relock reset. The corr count is cleared at the
second corr_clk edge after its reset asserts, never by the assertion
itself, and the reset stops its steps at once, so the source, a cycle
behind the count, sees every value that the count takes. While the relock
level is up the source takes only forward steps of 1 to 3 and the
reloaded count, so the cleared count is refused. A boundary that corr sets
before its reset asserts is therefore taken by the source and reaches the
held count within 8 mon_clk and 4 corr_clk cycles: two flops each way for one transfer that waits for the one before
it and for its own, and the two registers of the step count. The reset
step still counts steps for 15 cycles after the corr reset asserts, which
covers that time for any corr_clk above 3/7 of mon_clk, and with an extra
cycle in each of the three synchronizers for any corr_clk above 4/5 of
mon_clk. Once the reset step has ended, the copy moves only by the
reload, so a reset step entered again from the tail or reload step counts
edges alone. corr takes the held count only after a reset that it leaves
with the relock level up. After any other reset, the power-up reset among
them, the count is marked loaded once the level is seen low, so the
level's rise a few cycles before a relock reset never loads the held
count, which lags the corr count by the crossing, over a boundary that the
source has not yet sent.

The held count that corr reloads therefore counts every PPS edge and
flywheel boundary up to the end of the reset step. corr can time an edge
only if it rises after its PPS filter runs, from the third corr_clk edge
after corr_rst_n rises. The monitor therefore watches its filtered PPS
level from the end of the reset step until 8 cycles after it sees the
corr release, about 31 cycles after the arm step (0.5 us at 62 MHz), and
a change of the level there returns the sequence to the reset step, where
the monitor counts the edge. At most three such returns are made in one
relock, and later changes are left to corr. The last sample that
the watch acts on is taken at least 5 cycles after corr_rst_n rises, after
corr's filter runs for any corr_clk faster than 0.6 times mon_clk, so
every edge is either in the held count or rises after corr's filter runs.
When the reset step ended on a low PPS level, corr starts its filter low
after the release instead of high (section 6.3). The first edge that it
takes, before the follow step or after it, is the relock's acquisition and
recovers every stream at that edge and on its markers, while the relock
still reports the loss. When the reset step ended on a high level, that
level's edge was counted before, and the filter starts high as after any
other reset.

A pass or header that a track DSP has queued before the reset completes
through it, and its map is swapped in with the status copy taken for it
(section 9.3). When the relock level reaches a track, a few corr_clk cycles
before the reset, the track stops launching lag sums. If the second that it
is accumulating has already been ended by a boundary on the direct
timeline, the track closes that second's map without the interval still
open. This is the case when the reset falls after that boundary and before
the track has taken the second's last lag sum, about 738 slots (18.4 us)
after the boundary. A second still running at the reset is kept pending
with its tag. When the reloaded corr count has moved past that tag,
because the held count includes the boundary that ended the pending second
(a PPS edge that the monitor took before the reset and whose boundary corr
had not set, one in the arm, reset and watched steps, or a boundary that
corr set after the relock level had reached the track), the track closes
the pending second in the same way, a cycle after the first second after
the release opens. The track takes the corr count only while the relock
level is up, so the boundary of an acquisition edge that comes before that
open does not count as such a move. Otherwise the relock's second takes the pending second's
tag, and its slots before the reset are lost.

The seconds around a relock are given in the following table. The lock is
lost in the second with tag L and returns in the second with tag K, the
held count that corr reloads. Flags not named are clear. A second whose PPS
edge came before the loss is below L. Its bins are compared bit for bit,
and it carries REFERENCE when the loss is seen before its reflected
timeline ends, 512 slots after its boundary. It takes the row K - 1 closed
instead when the relock reset falls before its last lag sum.

============  ==========================================  ==========================================
Tags          Map                                         Header
============  ==========================================  ==========================================
below L       normal                                      compared bit for bit
L to K - 1    one per PPS edge (section 14.2)             REFERENCE, PPS state 4; NOT_LOCKED,
                                                          REACQUIRED, MARKER_MISS, PPS_MISSING,
                                                          PARTIAL, INVALID, SRAM_DROP and SATURATED
                                                          open; words 0, 1, 2, 10 to 15 and the
                                                          trailer defined
K - 1 closed  closed by the relock: the intervals passed  REFERENCE, PARTIAL, PPS state 4, also
              before the reset, without the interval      when K - 1 is below L; the other flags
              open at the reset                           and words 3 to 9 open; words 0, 1, 2, 10
                                                          to 15 and the trailer defined
K             made of the slots from the release to the   REFERENCE, REACQUIRED, NOT_LOCKED and
              first PPS edge after it, closed at that     INVALID, PPS state 4; PARTIAL,
              edge's reflected start and swapped in; the  MARKER_MISS, PPS_MISSING, SRAM_DROP and
              slots before the reset are lost             SATURATED open; words 0, 1, 2, 10 to 15
                                                          and the trailer defined; words 12 and 13
                                                          come from the steering state that ran on
                                                          and are predicted for a steady model only
K + 1 on      streams acquired at the PPS edge that ends  compared bit for bit; sequence number of
              K, direct samples older than that           the model named last; word 7's deviation
              acquisition invalid (section 5.1), the      counts from that acquisition
              model named last latched again at its
              prepare slot as after a commit
============  ==========================================  ==========================================

The model's reference-loss rule (``model/irc_model/faults.py``, the
reference_stop fault) predicts these seconds, with the lock's return as
the reference's return, for a case with a steady steering model and no
marker deviation before the loss. That is the case of every committed
reference-loss case. A relock case with a steering rate needs one change
in the model: a commit of the model in force, keeping its sequence
number, at the prepare slot of the acquisition, so that its time index
restarts there. A case with deviations before the loss needs word 7's
counts taken from that acquisition, as the corr-reset rule does.

The host sees the relock as given in the following table.

=====================  ==========================================================
Item                   During and after a relock
=====================  ==========================================================
status byte            UNLOCKED from the loss until both locks are held;
                       CORR_RESET from the reset step until the monitor sees the
                       corr release
READ                   served throughout; during the loss from a domain whose
                       clock may be out of range
WRITE                  refused (WRITE_REFUSED) from the loss, as seen by the ctrl
                       domain, until the follow step; a write served before the
                       loss is in the held copy
frame registers        read the held values from the follow step, that is the
                       last served writes
other registers        keep their values; SEQUENCE goes on counting, and FAULTS
                       has the bits of the lost lock and reference set
snapshot               an arm whose capture has not completed ends as missed, as
                       after a corr reset (interface document, section 4)
MAP_SECOND             the last complete map until tag K is complete
=====================  ==========================================================

The rules above assume that a PLL's outputs stay within 1% of their
frequency for at least 1 us after its LOCK output falls, and that an
overshoot comes only while LOCK is low. The ctrl domain then refuses writes
about 0.1 us after LOCK falls, and a write served before that reaches the
held copy within 0.2 us. A write can therefore never pass through a domain
whose clock is out of range.

14 Faults
=========

14.1 Detection
--------------

The clock monitor watches every clock from mon_clk. Each watched clock is
divided and passed through a toggle synchronizer. The thresholds are given
in the following table, at the nominal 62 MHz.

====================  =========  ===================  ======================
Watched               Divider    Loss after           Return after
====================  =========  ===================  ======================
fe_up_clk, fe_dn_clk  4          24 mon_clk cycles    4 toggles (200 ns)
                                 without a toggle
                                 (387 ns)
ref_10m               2          387 ns               4 toggles (400 ns)
ctrl_clk              8          387 ns               4 toggles (267 ns)
PLL A and B lock      --         2 mon_clk cycles     256 mon_clk cycles
                                                      (4.1 us) of lock
====================  =========  ===================  ======================

A loss is therefore seen within 0.5 us. A gap shorter than the threshold
(a few missing pulses) and a runt edge are not seen by the monitor, and are
caught by the fill check at the next boundary (section 6.6).

14.2 Outcomes
-------------

A lost clock or reference never hangs the image. The datapath never
stalls, every sequencer restarts at each second boundary, and no host
access waits on a stopped clock. Affected tracks are flagged in the map of
the second in which the fault falls, and realign within a second of the
clock's return without the host. The following table gives the outcome of
each fault in the current RTL. "All tracks" is meant literally, because
every track takes one beam from each front end.

============================================  ========================================  ==================================
Fault                                         Outcome                                   Flags and header
============================================  ========================================  ==================================
fe_up_clk or fe_dn_clk lost                   The front end's domain is held in reset   all tracks: UP_CLOCK or DN_CLOCK,
                                              and its stream unlocks. On return the     NOT_LOCKED and INVALID in every
                                              stream is aligned provisionally from its  second with the loss; PROVISIONAL
                                              first new sample against the held         while provisional; REACQUIRED in
                                              mapping, and the next marker confirms it  the second whose marker corrected
                                              (zero deviation) or sets the mapping      it
                                              exactly. A stream that was never locked
                                              waits for its first marker
clock returns just after a PPS edge           as above; the provisional mapping         PROVISIONAL for that second
                                              carries the second until the next
                                              marker, one second later
short gap (4 pulses, 100 ns)                  not seen by the monitor; the stream runs  REACQUIRED, NOT_LOCKED and INVALID
                                              4 samples off until the next boundary,    in the second with the gap;
                                              where the fill has changed by 4 and the   marker-to-marker count P - 4
                                              marker deviates by 4; the marker is held
                                              at the FIFO head and re-acquires the
                                              stream. One lost pulse ends the same way
                                              with a deviation of one
runt edge that adds a sample                  not seen by the monitor; the stream runs  REACQUIRED in the second with the
                                              one sample late until the next boundary,  runt, and INVALID there for a
                                              where the fill has changed by one; the    direct runt; marker-to-marker
                                              marker, one slot late, re-acquires the    count P + 1
                                              stream exactly
runt edge or lost pulse between a marker's    the fill has changed at the decision, so  REACQUIRED in both seconds, and
write and its decision                        the stream is re-acquired at a marker     INVALID and NOT_LOCKED as above
                                              without the slip; the mapping keeps the   in the second that the next
                                              marker's fill, and the next marker        marker ends
                                              re-maps the stream exactly (6.5)
reference lost or a PLL unlocked              the PLL clocks run on at whatever         all tracks: REFERENCE and PPS
                                              frequency the PLLs give; every            state 4 in every second with the
                                              deglitched PPS edge sets a boundary       loss, including the second that
                                              without the window, and the flywheel      the first PPS after the return
                                              waits P/32 slots past its expected edge   ends, which also carries
                                              (section 6.3), so one map comes per PPS   REACQUIRED and INVALID; PARTIAL
                                              second; lock return resets the PLL        for a second cut by a restart or
                                              domains (13.5), and the first PPS after   closed by the relock (13.5);
                                              the release re-acquires every stream;     PPS_MISSING when the flywheel sets
                                              the map of every second that a boundary   the boundary
                                              ended before the relock reset is
                                              delivered (13.5)
PPS missing                                   the flywheel sets the boundary            PPS_MISSING, PPS state 2
PPS early or late by more than 4 slots, once  ignored with its marker; the flywheel     PPS_MISSING, PPS state 3 (state 2
                                              sets the boundary and every mapping is    for an edge more than 24 slots
                                              kept                                      late, section 6.3)
PPS step (for example 100 us)                 the first stepped edge is recorded; the   PPS_MISSING and state 3 in the
                                              second, P +/- 1 slots later, moves the    second after the step (state 2
                                              flywheel to the PPS, restarts the         when a late step puts both stepped
                                              timeline and re-acquires all streams; a   edges after their decision slots
                                              move during the last pass of the second   and more than a slot before the
                                              after the step leaves that pass whole     flywheel's boundaries, section
                                                                                        6.3); REACQUIRED, PARTIAL, INVALID
                                                                                        and state 3 in the second of the
                                                                                        move, which is a header-only map
                                                                                        when the move cuts it before its
                                                                                        first whole block (section 9.3)
PPS glitch shorter than 66.7 ns               ignored in corr; in a front-end domain    a deviation beyond one slot
                                              it can mark a sample, which counts only   re-acquires and flags REACQUIRED
                                              if written within 48 slots of a
                                              decision that takes a PPS edge (6.4)
saturation                                    sat18 or the 32-bit power sum clips       SATURATED, header word 6
SRAM word stale or late                       dropped by the address compare, samples   SRAM_DROP and INVALID, header
                                              invalid                                   words 5 and 3
============================================  ========================================  ==================================

An event is reported in the map of the second on the reflected timeline
during which it is seen, so a marker decision at a boundary B flags the
second that ends at B + 512. When B comes less than 520 slots after the
boundary before it, as at a late PPS step of under 512 slots, the decision
falls while the reflected timeline still runs the second before, and its
flags, counts and PPS state are held until the next second starts there.
The same holds when the decision of a late move comes before the
flywheel's boundary that precedes the move's (a step under 8 slots).

14.3 Settled rules
------------------

The following table lists the rules settled for faults, whether the RTL
implements them and which test exercises them (section 17.2). Implemented
means that the RTL source contains the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Rule
     - RTL
     - Test
   * - A locked stream is judged by its FIFO fill and its marker's
       deviation: an unchanged fill with a deviation of up to one slot
       confirms, a changed fill or a larger deviation re-acquires at that
       marker. The marker-to-marker count is reported without action.
     - implemented (align_stream)
     - pps_at_sample_edge, fe_up_runt, fe_up_gap4, runt_worst_case
   * - After a provisional alignment the first marker sets the mapping
       exactly, and the tolerance applies only to mappings set by a
       marker.
     - implemented (align_stream)
     - fe_up_stop, fe_dn_return_after_pps
   * - An early marker is held at the FIFO head until the boundary and is
       never dropped.
     - implemented (align_stream)
     - fe_up_gap4
   * - A decision takes a marker only with a PPS edge that the timing unit
       took, and the marker-to-marker count runs from the last marker
       that a decision took.
     - implemented (align_capture, align_stream)
     - the beam alignment unit testbench
   * - A mapping keeps the fill of its marker's write, so a slip between
       the marker and its decision is re-mapped at the next marker.
     - implemented (align_stream)
     - none at the top level
   * - Two successive out-of-window PPS edges P slots apart, within one
       slot, move the flywheel to the PPS, flag that second and re-acquire
       all streams.
     - implemented (align_timing)
     - pps_step
   * - While the reference or a PLL lock is lost, every deglitched PPS edge
       is the boundary, and the flywheel is used, P/32 slots late, only
       when the PPS is missing.
     - implemented (align_timing)
     - reference_loss, reference_loss_slow
   * - The end of every sram-domain reset realigns all four readers, both
       ends of the corr and sram queues reset together, and responses are
       paired with requests by order with the address as a check.
     - implemented (sram_delay)
     - SRAM unit tests; the three reset tests fail (section 17.2)
   * - While PLL B is unlocked, the sram domain is held in reset, which is a
       path reset. It is released by the power-up rule, three sram_clk
       edges after the lock has been held for 256 mon_clk cycles. A path
       reset drops every word that the readers hold, and a response that
       matches no awaiting request raises one.
     - implemented (clock_monitor, sram_delay)
     - sram_clock_short_stop and sram_lost_response, with the sram reset
       driven by the testbench; directed/pll_relock_b at the top level
   * - The QSPI shifter is cleared while CS# is high, and ctrl requests are
       toggles tagged with the frame number, cancelled and reported
       refused on a ctrl reset or clock loss.
     - implemented (qspi_target, host_registers)
     - first frame of every run, qspi_cut_frame, reset_ctrl,
       reset_ctrl_ready
   * - Configuration and the second count are kept where an in-range clock
       holds them (mon_clk). The PLL domains are reset when lock returns
       and are reloaded from there (section 13.5).
     - implemented (clock_monitor, host_port, host_registers, irc_top)
     - directed/pll_relock; reference_loss and reference_loss_slow
   * - Commits are latched at one fixed slot per second (section 4.2).
     - implemented (steering)
     - commit_latch

15 Pins and banks
=================

The pin and bank plan is ``doc/pins.rst``, generated from
``constraints/pins.csv`` by ``scripts/gen_constraints.py``, which also
writes ``constraints/irc.lpf``. The plan is fixed and is not moved.

The image uses 142 of the 205 user I/O pins, counted as in the following
table.

===============================================  ======  ====================
Group                                            Pins    Banks
===============================================  ======  ====================
SRAM, cycle-timed (A[19:0], DQ[35:0], CLK, CE#,  60      0, 1 (27 + 33 = 60)
WE#, ADV/LD#)
SRAM, static (OE#, BWa# to BWd#, CEN#, ZZ,       8       2
MODE)
Up-looking front end (clock, 4 beams x 8 bits)   33      6, 7
Down-looking front end (clock, 4 beams x 8       33      3
bits)
QSPI (SCK, CS#, IO[3:0])                         6       2
Reference and PPS                                2       2
Total                                            142     of 205
===============================================  ======  ====================

The SRAM has 68 signals but the top banks hold only 60 pins in this
package, so the 60 signals that change on SRAM cycles take all of them and
the 8 static controls, held low, sit in bank 2, which also runs at 3.3 V.

16 Rates and margins
====================

16.1 Rates
----------

The main rates are derived in the following table and compared with the
capacity that carries them.

====================  ===============================================  ===============================
Quantity              Need                                             Capacity
====================  ===============================================  ===============================
Sample input          8 beams x 8 bits x 40 Msps = 2.56 Gb/s           one sample per beam per slot
SRAM accesses         40 M writes + 40 M reads = 80 M/s                93.3 M/s (70% of 133.33 MHz)
SRAM space            4 beams x 4 ms x 40 Msps x 8 bits = 5.12 Mbit    36 Mbit, each ring 26.2 ms
Lag products          4 x 128 x 40 M = 20.48 G/s                       4 x 43 cells x 120 MHz
                                                                       = 20.64 G/s
Rotations             4 x 128 lags x 4 cycles = 512 lane cycles        600 cycles per block (85%)
                      per block
Map output            4 x 2,048 x 32 bits per s = 0.26 Mb/s            QSPI 50 MHz x 4 lines
                                                                       = 200 Mb/s
====================  ===============================================  ===============================

With headers and trailers the maps are 4 x 2,080 x 32 = 0.27 Mb/s, and one
map's READ takes 16,666 SCK cycles, so the four maps occupy 1.33 ms of the
bus per second.

16.2 SRAM bandwidth
-------------------

The requirements compare 2.56 Gb/s of SRAM writes plus reads with 3.36 Gb/s
available (133.33 MHz x 36 bits x 70%). The 2.56 Gb/s is payload only,
while the 3.36 Gb/s counts every bit of the 36-bit word. The consistent
comparison counts word bits on both sides, so the traffic is 80 M accesses
x 36 bits = 2.88 Gb/s against 3.36 Gb/s. That is 86%, the same as 80 M
against 93.3 M accesses. The requirements' figures are kept, and the margin is stated
from the word count.

The schedule of section 7.1 uses 9 of the 13.33 cycles of a slot group in
steady state (68%), inside the requirements' 70%. A group in which all
four windows step needs 17 cycles (128%), and two groups together need 26
of 26.67 (97.5%). That can happen only at an interval start, or at a
restart within 32 slots of one, where three groups need 39 of 40 cycles
(section 7.1); interval starts are otherwise at least 1,600 slots apart,
and the read queue carries the excess into the next groups.

The SRAM holds 5.12 Mbit of payload (5.76 Mbit of 36-bit words) against
its 36 Mbit. The rings are sized to the part rather than to the delay, so
each ring spans 26.2 ms against the 4.0128 ms (4 ms + 512 slots) a read
can reach back.

16.3 Arithmetic bounds
----------------------

The width and bound of every sum are given in the following table.

=====================  ======  ================================  ===================
Value                  Bits    Bound                             Margin
=====================  ======  ================================  ===================
product component      9       -120 to 128                       exact
block sum              16      +/-25,600 (200 x 128)             32,767
rotated value          18      +/-36,204 (25,600 x 1.414)        131,071
coherent sum           24      +/-7,240,800 (200 x 36,204)       2^23 = 8,388,608
component after        18      sat18, clips only for             pre-shift >= 6 never
pre-shift                      PRE_SHIFT < 6                     clips (113,137)
power p                36      2^35 >> POST_SHIFT                --
power sum M            32      saturating at 2^32 - 1            counted
=====================  ======  ================================  ===================

At the default shifts (6 and 10) an interval adds at most 25,000,404 to a
bin, so a sum over 1,000 intervals can reach 2.5 x 10^10 and saturates
only for signals far above the noise.

16.4 Buffers
------------

The depths of the buffers are derived in the following table.

====================  =========  =============================================
Buffer                Depth      Need
====================  =========  =============================================
alignment FIFO        2,048      reflected: 512 + 32 slots, plus the
                                 synchronizer and decision lead (under 16
                                 slots) against the fill limit of 2,040, so
                                 about 1,480 slots (37 us) remain for skew
                                 between a front end and the PPS
SRAM write queue      16 groups  one entry per 100 ns, drained within a group
SRAM read queue       16         up to 12 reads in a group where all four
                                 windows step (section 7.1), at least 8.33
                                 served per group beside the writes; up to
                                 10 entries filled in the SRAM unit tests
                                 of window steps inside a group
SRAM response queue   16         limited by the credit rule of section 7.5
slot line             64 slots   32 slots of prefetch (800 ns) against a
                                 round trip of about 20 sram_clk cycles
lag sum buffer        129 x 32   a block's sums, written at most one per
                                 cycle from e + 9, read one per 4 cycles with
                                 the last leaving at e + 531, before the
                                 next block's first write at e + 609 (141
                                 entries and e + 579 at 140 lags)
lag sum FIFO          16         the NCO's 38 cycles at the head of a block,
                                 one lag sum per 4 cycles
power requests        4          at most one live pass per bank
====================  =========  =============================================

16.5 Peak delay error
---------------------

The delay of a reflection is read from its map as w + k, the window start
in header word 12 plus the lag k of the largest bin. No sub-sample estimate
is defined, so the delay error is that integer minus the true delay. It is
given here from the bit-exact model against the reflected beam's
signal-to-noise ratio (SNR), the ratio of its signal power to its noise
power per sample at 40 Msps. The direct beams are noise-free and every
component is quantized to 2.5 LSB RMS, as in the model's case generator
(Reference Model, ``model/README.md``, section 3.2). The model takes both
beams as aligned on their marker samples. Each marker is the first sample
after the PPS edge in its own front end's clock (section 6.1), so the two
front ends' markers can lie up to one sample period apart. That shifts the
delay of every track alike and is not in these figures.

The maps are of 200 x 10 blocks. Their coherent interval is the image's
1 ms, and each map sums ten intervals (10 ms) with a pre-shift of 3 and a
post-shift of 4, so that no map of the runs below saturated. A run holds
eight such seconds on all four tracks and discards the first, in which the
direct history is still filling. The tracks carry the delays of the
following table in every run.

=====  ===============  ============  =====
Track  Delay (samples)  Window start  Lag
=====  ===============  ============  =====
0      150,003          150,000       3
1      1,000            936           64
2      20,000.5         19,936        64.5
3      36,999.5         36,876        123.5
=====  ===============  ============  =====

The case generator takes whole-sample delays only. For the half-sample
delays the script passes the reflected beam's source through a 32-tap
Hann-windowed sinc interpolator with integer taps. A lag is right when it
lies within half a sample of the delay, so either neighbour of a
half-sample delay is right.

The runs take the Doppler cases of the following table in turn. Each is
set in register units, so its position in the map is exact. A bin is right
when it lies within half a bin of the reflection's Doppler, so between two
bins either is right.

============  =========  ==========  =======================================
Case          Steered    Reflection  Position in the map
============  =========  ==========  =======================================
bin 8 centre  -6,000 Hz  -5,750 Hz   centre of bin 8
bins 7 and 8  2,000 Hz   2,000 Hz    between bins 7 and 8
bin 12.25     15,000 Hz  17,375 Hz   a quarter bin past the centre of bin 12
============  =========  ==========  =======================================

The following table gives the figures per SNR, with the whole-sample
(integer) and the half-sample delays pooled by kind. It was made at commit e337f57 by ``python3
model/delay_error.py`` in 903 s on two processes. Each rate is the fraction
of maps whose peak has a right lag and bin, a right lag, or a lag error of
at most one sample (Within 1). Errors are in samples.

========  ===========  ======  ===========  ==============  =====  ========  =========  ===========
SNR (dB)  Delay        Trials  Lag and bin  95% interval    Lag    Within 1  RMS error  Worst error
========  ===========  ======  ===========  ==============  =====  ========  =========  ===========
-48       integer      168     0.089        0.055 to 0.142  0.107  0.131     52.94      123
-48       half-sample  168     0.018        0.006 to 0.051  0.042  0.042     56.31      123.5
-45       integer      168     0.310        0.245 to 0.383  0.351  0.363     45.94      119
-45       half-sample  168     0.083        0.050 to 0.135  0.107  0.107     54.00      121.5
-44       integer      168     0.464        0.391 to 0.540  0.506  0.518     44.35      124
-44       half-sample  168     0.125        0.083 to 0.184  0.167  0.167     53.75      121.5
-43       integer      168     0.649        0.574 to 0.717  0.679  0.685     32.32      124
-43       half-sample  168     0.232        0.175 to 0.302  0.250  0.250     49.71      120.5
-42       integer      168     0.899        0.844 to 0.936  0.929  0.929     14.30      122
-42       half-sample  168     0.387        0.317 to 0.462  0.423  0.423     41.10      123.5
-41       integer      168     0.964        0.924 to 0.984  0.982  0.982     6.36       63
-41       half-sample  168     0.613        0.538 to 0.683  0.631  0.631     36.55      119.5
-40       integer      168     0.988        0.958 to 0.997  1.000  1.000     0.00       0
-40       half-sample  168     0.792        0.724 to 0.846  0.815  0.815     25.29      120.5
-39       integer      168     0.988        0.958 to 0.997  1.000  1.000     0.00       0
-39       half-sample  168     0.929        0.879 to 0.959  0.952  0.952     17.01      123.5
-38       integer      168     1.000        0.978 to 1.000  1.000  1.000     0.00       0
-38       half-sample  168     0.988        0.958 to 0.997  0.994  0.994     0.76       7.5
-35       integer      168     1.000        0.978 to 1.000  1.000  1.000     0.00       0
-35       half-sample  168     0.994        0.967 to 0.999  1.000  1.000     0.50       0.5
-25       integer      168     1.000        0.978 to 1.000  1.000  1.000     0.00       0
-25       half-sample  168     1.000        0.978 to 1.000  1.000  1.000     0.50       0.5
0         integer      168     1.000        0.978 to 1.000  1.000  1.000     0.00       0
0         half-sample  168     1.000        0.978 to 1.000  1.000  1.000     0.50       0.5
========  ===========  ======  ===========  ==============  =====  ========  =========  ===========

Each row holds 168 maps, 12 runs of 7 seconds on two tracks. The interval
is the 95% Wilson score interval of the lag-and-bin rate. No interval in
the table reaches further than 7.6 points from its rate, and a row in which
every map is right bounds the miss rate below 2.2% with 95% confidence. A
lost peak falls anywhere in the window, so at low SNR the RMS and worst
errors show how often the peak is lost rather than how far.

The peak is at the right lag and bin in at least 90% of maps from -41 dB
for whole-sample delays and from -39 dB for half-sample delays. A
half-sample delay splits the peak between two lags with about 0.41 of the
power each, which costs about 3 dB. Every map has a lag error of 0 from
-40 dB for whole-sample delays, and of 0.5 from -35 dB for half-sample
delays, which is the resolution of an integer estimate.

The following table splits the lag-and-bin rate of the same run by delay
(84 maps each) and by Doppler case (112 maps each).

========  =====  ======  ========  =========  ============  ============  =========
SNR (dB)  lag 3  lag 64  lag 64.5  lag 123.5  bin 8 centre  bins 7 and 8  bin 12.25
========  =====  ======  ========  =========  ============  ============  =========
-48       0.071  0.107   0.000     0.036      0.045         0.089         0.027
-45       0.262  0.357   0.048     0.119      0.196         0.214         0.179
-44       0.381  0.548   0.155     0.095      0.330         0.277         0.277
-43       0.595  0.702   0.238     0.226      0.500         0.464         0.357
-42       0.893  0.905   0.405     0.369      0.652         0.661         0.616
-41       0.976  0.952   0.607     0.619      0.804         0.866         0.696
-40       0.988  0.988   0.810     0.774      0.920         0.893         0.857
-39       0.976  1.000   0.976     0.881      0.991         0.982         0.902
-38       1.000  1.000   0.976     1.000      1.000         0.991         0.991
-35       1.000  1.000   1.000     0.988      1.000         1.000         0.991
-25       1.000  1.000   1.000     1.000      1.000         1.000         1.000
0         1.000  1.000   1.000     1.000      1.000         1.000         1.000
========  =====  ======  ========  =========  ============  ============  =========

The lags at the window's ends agree with those in its middle within their
intervals (about 10 points at 84 maps). A reflection a quarter bin past a
bin centre is found least often. Its nearest bin holds 0.95 of the power
and the next bin, which is wrong, still holds 0.62 (the sinc^2 response of
a 1 ms interval at 125 Hz and 375 Hz). Between two bins each of the pair
holds 0.81, and either is right.

A second run of 200 x 40 blocks (40 ms maps) shows how the threshold moves
with the number of intervals summed. It was made at commit e337f57 by
``python3 model/delay_error.py --intervals 40 --snr -49 -47 -46 -45 -44
--runs 9 --seconds 5`` in 715 s, with 72 maps per row (intervals within
11.5 points), and gives the following table.

========  ===========  ======  ===========  ==============  =====  ========  =========  ===========
SNR (dB)  Delay        Trials  Lag and bin  95% interval    Lag    Within 1  RMS error  Worst error
========  ===========  ======  ===========  ==============  =====  ========  =========  ===========
-49       integer      72      0.278        0.188 to 0.390  0.319  0.347     48.15      116
-49       half-sample  72      0.056        0.022 to 0.134  0.083  0.083     57.15      123.5
-47       integer      72      0.667        0.552 to 0.765  0.694  0.694     33.29      121
-47       half-sample  72      0.139        0.077 to 0.237  0.167  0.167     47.88      120.5
-46       integer      72      0.833        0.731 to 0.902  0.875  0.875     23.82      123
-46       half-sample  72      0.181        0.109 to 0.285  0.222  0.222     53.03      121.5
-45       integer      72      0.917        0.830 to 0.961  0.972  0.972     5.48       44
-45       half-sample  72      0.472        0.361 to 0.586  0.542  0.542     39.06      120.5
-44       integer      72      1.000        0.949 to 1.000  1.000  1.000     0.00       0
-44       half-sample  72      0.681        0.566 to 0.777  0.736  0.736     34.55      121.5
========  ===========  ======  ===========  ==============  =====  ========  =========  ===========

At 40 intervals 90% of maps are right from -45 dB for whole-sample delays,
against -42 to -41 dB at ten intervals. Four times as many intervals gained
3 to 4 dB, close to the 5 log10 4 = 3 dB of an incoherent sum. By the same
rule the image's 1 s maps, which sum 1,000 intervals, are expected to reach
90% about 10 dB below the ten-interval maps, near -51 dB for whole-sample
delays and -49 dB for half-sample delays. That frame was not run. Each
track-second takes about 38 s on one core, so the first table would take
about 24 hours on two cores at the full frame.

17 Verification
===============

17.1 Testbench
--------------

The testbench (``tb/``, described in ``tb/README.rst``) drives the real top
level through its 142 pins. Behavioural front ends, a PPS source, a
reference, EHXPLLL and OSCG models, a pipelined NoBL SRAM model behind board
delays and a QSPI host replace the board. The host registers set short
frames (COH_BLOCKS and SEC_INTERVALS) without a change to the RTL. Every map
is read through QSPI and compared word for word with the model, or in its
header only where a fault case says so (section 10.2). The same sources run
in Verilator (two-state, speed and line coverage) and Icarus (four-state).
Faults are placed by plusargs: clock stops and runt edges of each front end,
reference stops, PLL unlocks and stops, skipped and stepped PPS edges, cut
QSPI frames and a host access gated to the end of a domain reset.

The testbench is itself checked on a pin-compatible stand-in with planted
faults (``tb/run.sh selftest``).

Two units also have their own testbenches. The lag array runs in lockstep
with its synthesized netlist on the ECP5 cell models (``tb/unit/lag``), and
the SRAM delay line runs against the testbench's SRAM and board models
(``tb/unit/sram``). ``make test`` runs the model's unit tests, both unit
testbenches, every top-level case in Verilator and the four-state run.
Cases that fail on the design as it stands are listed, each with its
reason, in ``tests/known_misses.csv``. A listed case that fails is reported
as a listed miss, and a listed case that passes fails the run.

17.2 Tests
----------

The tests are listed in the following table. The cover column names the
finding of ``doc/design_review.rst`` that the test covers. "pass" means
that the test passed on the current RTL in Verilator. "listed miss" means
that it fails there and is listed with its cause in
``tests/known_misses.csv``. "planned" means that the test does not exist
yet.

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - Test
     - Cover
     - Checks
     - Status
   * - tests/cases/smoke
     - --
     - 8 x 40 blocks for 3 seconds: window steps, a jump and back, the low
       clamp, saturated power sums
     - pass; also the four-state run (section 17.3)
   * - tests/cases/main_path
     - R2, S2
     - 8 x 50 blocks for 4 seconds: window steps of +1 and -1, jumps, both
       clamps, two commits in one second, a Doppler rate; line coverage
     - pass
   * - tests/cases/saturation
     - --
     - 200 x 2 blocks for 3 seconds with both shifts at 0: sat18 and
       saturated sums
     - pass
   * - tests/cases/commit_latch
     - R7
     - commits 20 us before and after the latch slot over 6 seconds, a
       late commit replaced by the next second's: sequence numbers as
       section 4.2
     - pass; a commit at the latch slot has a free order and is not tried
   * - directed/delay_steps
     - R2
     - window steps of +1 and -1, a jump of 3,333 and back, rates of
       +/-0.75 per interval
     - pass
   * - directed/window_step_in_group
     - --
     - the first boundary 2 slots into its slot group and windows stepping
       by -18, -22, +14 and +26 per interval, so that at every other
       interval boundary each reader needs three new words in one group:
       every map bit for bit
     - pass (a listed miss before the request buffer of four: track 3 lost
       one word at every such boundary)
   * - directed/falling_delay
     - S2, D3
     - window start falling by 1, 3, 0.5 and an accelerating rate per
       interval: no direct sample invalid after second 0
     - pass
   * - directed/qspi_cut_frame
     - R4
     - a READ cut in its data phase and a WRITE cut inside its first word:
       the next accesses answered, the register unchanged
     - pass
   * - directed/pps_at_sample_edge
     - R1, S1
     - PPS 60 ps after a fe_up edge with 400 ps of wander for 6 seconds:
       bit-exact maps, no flags, deviations as the marker logs
     - pass
   * - directed/fe_up_gap4
     - R3
     - fe_up drops four pulses: REACQUIRED, NOT_LOCKED and INVALID in the
       ending second, marker-to-marker count P - 4, bit-exact after it
     - pass
   * - directed/fe_up_runt
     - R3
     - one runt edge: marker 3 finds the fill changed and re-maps the
       stream (section 6.6), tag 3 REACQUIRED and INVALID with a
       marker-to-marker count of P + 1, later tags without deviation
     - pass
   * - directed/fe_up_stop
     - R3, S3
     - fe_up stops for 100 us: UP_CLOCK and PROVISIONAL, exact at the next
       marker, bit-exact one second later
     - pass
   * - directed/fe_dn_return_after_pps
     - R3, S3
     - fe_dn returns 5 us after a PPS edge: PROVISIONAL for that second,
       exact at the next marker
     - pass
   * - directed/pps_step
     - S4
     - PPS stepped 100 us earlier: PPS_MISSING and state 3, then the move
       of the flywheel with REACQUIRED and PARTIAL
     - pass
   * - directed/pps_step_late
     - --
     - PPS 25 us later from edge 3 on: PPS_MISSING and state 2, then
       PPS_MISSING and state 3 in the second that the flywheel also ends,
       whose headers are read as soon as MAP_SECOND shows it, then the
       move with REACQUIRED and PARTIAL, MAP_SECOND stepping by one
     - pass (a listed miss before the map hold of section 9.3: MAP_SECOND
       went from 3 to 5)
   * - directed/pps_step_short_76, _144, _188, _188_maps
     - K2
     - PPS 76, 144 and 188 slots later from edge 3 on (frame 8 x 4, headers
       read, and 8 x 40 with maps): every tag once, tag 4 PPS_MISSING,
       INVALID and state 3 with its own counts, tag 5, the short second of
       the move, a header-only map with REACQUIRED, PARTIAL and INVALID
     - pass
   * - directed/reference_loss
     - R6
     - reference stopped for 4.8 ms with the PLL model 1% fast: one map
       per PPS second, REFERENCE and state 4, realignment after the return
     - pass
   * - directed/reference_loss_slow
     - R6
     - the same with the PLL model 1% slow
     - pass
   * - directed/reference_loss_fast
     - G1, K2
     - reference lost with the PLL model 4% fast (frame 8 x 4, headers
       read): a tag for every boundary, the flywheel's second with
       PPS_MISSING and PARTIAL and the 56-slot second of the late edge
       with PARTIAL
     - pass
   * - directed/relock_ringing, directed/relock_ringing_two_edges, directed/relock_glitch
     - K5
     - every PPS edge rings (150 ns high, 40 ns low) or one 55 ns glitch
       during a reference loss over one or two edges (frame 8 x 4, headers
       read): MAP_SECOND steps through every tag, each edge counted once
     - pass
   * - directed/relock_edge_before_arm, directed/relock_edge_in_reset
     - K6
     - the relock's arm step 0.6 us after PPS edge 4 and 0.19 us before it
       (the edge in the reset step): tag 4 closed with REFERENCE and
       PARTIAL, the relock's second tag 5, every later tag the count of PPS
       edges
     - pass
   * - directed/relock_after_pps, directed/relock_after_pps_long
     - --
     - the relock reset 20 us after PPS edge 2 (a 2 us reference stop),
       and 17.8 us after PPS edge 4 (a stop of 2.4 ms): the map of the
       second that the edge ended delivered, bit for bit or as a second
       with the loss, and one map per PPS edge through the loss
     - pass (a listed miss before the hold reset of the track DSPs: that
       map never appeared)
   * - first frame
     - R4
     - the first QSPI frame after power-up returns CORR_RESET and
       UNLOCKED, so no command was lost
     - step of every top-level case
   * - tb/unit/lag
     - R10, D1
     - RTL and synthesized netlist in lockstep on the cell models, every
       lag sum against S_k(j), the lag order and the latency of section
       9.4, resets inside a readout
     - pass (29,415 checks, Verilator and Icarus)
   * - tb/unit/sram
     - R5, D2 to D5
     - 27 tests: every line sample against the reference, the 106-cycle
       latency, the SRAM pin rules, drops and per-second counts, the
       counterexamples C1 to C3, resets of either domain in mid-traffic,
       four readers each needing three words in one slot group, at each
       of the four slot positions, and two steps around a restart that
       ask five words in a row
     - 27 pass (CI run of 2c1d141)
   * - Murphi models (``make model``)
     - D2 to D4
     - ordering, data, credit, resets and deadlock of section 7, and the
       request buffer and scan of section 7.1 with three asks in a row,
       with 23 broken variants that must fail
       (``formal/murphi/FINDINGS.md``)
     - outside CI: 31 of 31 runs as expected at commit 959703f, all 23
       broken variants fail as required; the longest run 287 s
   * - primitive counts (``make primitives``, ``make primitives-star``)
     - R8
     - netlist counts of section 11.1 for the image and the lag array, and
       a failure on a copy with a ``*`` lag product
     - pass in CI (42 MULT18X18D on the planted copy)
   * - planted faults (``tests/mutants.csv``, ``make mutants``)
     - --
     - M01 in the SRAM reset synchronizer, M03 a pin LOCATE removed, M04 a
       carry-chain condition inverted; M02 is equivalent
     - each of M01, M03 and M04 caught
   * - 140-lag synthesis
     - R11
     - primitive counts of section 18
     - lag array 0 EBR and 0 MULT18X18D, track_dsp 37 EBR; not in CI
   * - SRAM budget
     - R9
     - interface section 7.3 from routed delays; the SRAM model enforces
       the cycle rules of section 7.2 in every run
     - SRAM model in place, budget from assumed figures only
   * - directed/reset_fe_up, directed/reset_fe_dn
     - R4
     - the front end's reset alone for 400 us, hitting a map READ 500 us
       after PPS edge 2: the READ and the first access after the release
       served, the damaged second flagged as section 13.2 gives, every
       other map bit for bit
     - pass
   * - directed/reset_sram
     - R5
     - sram reset alone in mid-traffic: the SRAM deselected throughout,
       the READ hit and the first access served, the damaged second flagged
       INVALID alone, every other map bit for bit
     - pass
   * - directed/reset_qspi
     - R4
     - qspi reset alone: the READ hit and the READ begun in the reset not
       answered, the next one served, every map bit for bit
     - pass
   * - directed/reset_corr
     - R4, R5
     - corr reset alone: the READ hit served from the last complete map,
       CORR_RESET during the reset, COMMITs taken, the SRAM deselected, the
       first access served, the restarted seconds bit for bit
     - pass (a listed miss on the RTL before commit df58094)
   * - directed/reset_ctrl
     - R4
     - ctrl reset alone between a READ's request and its answer: that READ
       refused with zero data, READ and WRITE refused during the reset,
       the first access refused only within 0.3 us, reset values read back,
       FAULTS 0 after power-up and after the reset, every map bit for bit
     - pass (a listed miss before the reset-free clock status: FAULTS
       read 0x1F)
   * - directed/reset_ctrl_ready
     - R4
     - as reset_ctrl, with the first access's request 330 ns after the
       release, which must be served
     - pass (a listed miss on the RTL before commit df58094)
   * - directed/skew_return_s3
     - S3
     - both front ends stop for 100 us in one second and return 20 us
       apart, fe_up's edges 17 ns later and fe_dn's 17 ns earlier, so that
       each provisional alignment is one sample off: the damaged second's
       flags and counts, the next marker setting both mappings exactly,
       every later map bit for bit
     - pass (each stream's offset shown by runs with one move alone,
       ``tb/README.rst`` section 8.3)
   * - directed/runt_worst_case
     - R3, S1
     - a runt on fe_up and a lost fe_dn pulse, each re-mapped at its next
       marker by the fill check (tags 2 and 4 REACQUIRED): every map bit for
       bit, and every map without an alignment flag within one slot between
       its direct and reflected deviations (a check of every case)
     - pass (a listed miss before the fill check, with the streams two
       slots apart and no flag)
   * - directed/slip_before_decision
     - G7
     - a runt on fe_up and a lost fe_dn pulse between the markers' write
       and their decision: the seconds around the decision flagged or
       re-mapped exactly, every stream set by the next marker at the
       latest, every map without an alignment flag within one slot
     - pass (a listed miss before slips after a marker were re-mapped at
       the next taken marker)
   * - directed/pll_relock
     - S5
     - PLL A relocks with a 20% overshoot settling over 400 us across a PPS
       edge, while the host writes frame and steering registers: those
       writes refused, the loss seconds flagged as the reference-loss rule
       gives, the registers read back as before the loss, and the two
       seconds after the relock bit for bit with no register written
     - pass (a listed miss before the relock rule of commit 8ff013c)
   * - directed/pll_relock_b
     - S5
     - PLL B relocks with a 20% overshoot of sram_clk: writes during it
       served, the loss seconds as section 14.2 gives for a PLL unlocked,
       the two seconds after it bit for bit
     - pass
   * - directed/commit_after_ctrl_reset
     - F2, F3
     - commits before and after a ctrl reset, one of them waiting for the
       latch and one made of three written words: the waiting model
       replaced, sequence numbers from 1, unwritten words committed as zero,
       every map bit for bit
     - pass
   * - directed/commit_four_per_second
     - F4
     - four commits of a track in one second, in the write slot and timed:
       the latched model in force for the whole second, the fourth used
       from the next, every map bit for bit
     - pass
   * - directed/power_shift_mid_run
     - --
     - POWER_SHIFT, COH_BLOCKS and SEC_INTERVALS (P kept) written in
       mid-second, and POWER_SHIFT written twice just after a PPS edge, with
       the data word ending 310 ns and 1,110 ns after it: every map and
       header words 10 and 11 bit for bit
     - pass (a listed miss before commit 8ff013c)
   * - directed/pps_outside_edges
     - --
     - a 40 ns PPS glitch, then three edges outside the window, each alone
       (15 slots late, 19 and 40 slots early): PPS_MISSING and state 3 in
       the seconds that they end, the mapping kept, marker-to-marker
       counts between the markers that decisions took (P, 0 and 2P), every
       map bit for bit
     - pass (a listed miss before markers were taken only with a taken PPS
       edge)
   * - directed/pps_ringing
     - --
     - every PPS edge rings (150 ns high, 40 ns low, high again): the second
       marker ignored, counts of P, every map bit for bit
     - pass (a listed miss before counts ran between taken markers)
   * - directed/reference_loss_no_pps
     - R6, G1
     - a reference loss over four seconds with PPS edge 4 missing: one map
       a second with its own tag, tag s read in second s, the loss seconds
       flagged as in reference_loss
     - pass (a listed miss before the held count followed the flywheel's
       boundaries)
   * - PPS missing outside a loss
     - --
     - a skipped edge with every clock present: section 14.2
     - planned
   * - map read across a swap
     - --
     - a map READ spanning the swap: tags differ, reread
     - planned
   * - host edge cases
     - --
     - READ past a map's end, WRITE to a read-only register (interface
       section 6)
     - planned
   * - tb/unit/snap
     - H4, H5
     - the unit on its ports against the model: captures at offset 0,
       run-on, clamp, missed, re-arm, clock stop and both resets
     - pass
   * - directed/snap_offset_zero
     - H14
     - tag 2 at offset 0 armed through QSPI: SNAP_CONTROL armed, then
       done no earlier than slot B + F + 4,607, SNAP_STATUS and all 8,192
       words against the model, every map bit for bit
     - pass
   * - directed/snap_run_on
     - H14
     - tag 3 at offset P - 1,500, so that 2,596 slots come from tag 4
     - pass
   * - directed/snap_missed
     - --
     - tag 2 armed again after its boundary: missed alone with
       SNAP_STATUS zero, and the previous snapshot read back whole
     - pass
   * - directed/snap_rearm
     - F9
     - a re-arm between the two READs of a snapshot, whose words must all
       be the previous capture, then a read across the new capture's
       writes: each word old or new as interface section 3.2 gives
     - pass
   * - directed/snap_fe_stop
     - --
     - fe_up_clk stopped for 40 us inside a capture: direct words zero
       while the stream is lost, SNAP_STATUS 0x0F, reflected words exact,
       maps as directed/fe_up_stop
     - pass
   * - directed/snap_cancel
     - --
     - a write of 0 to SNAP_CONTROL[0] before the boundary and 50 us into
       a capture: SNAP_CONTROL and SNAP_STATUS zero at once, nothing
       written by the first, the second's words kept up to the cut and
       none written after it, a new arm captured whole, a cancel after
       done changing nothing; all 8,192 words against the model
     - pass
   * - directed/snap_arm_at_boundary
     - --
     - arms whose WRITE ends 0.6 us before and after their boundaries
       (captured, missed) and 50 ns before and after (either outcome, each
       whole and consistent with SNAP_CONTROL); all 8,192 words after each
     - pass; the arm 50 ns before was captured and the one 50 ns after
       missed
   * - directed/snap_read_collision
     - F9
     - READs of four words every 2 us, each meeting the capture's write of
       its first word: a word served within 0.4 us of its write is
       undefined, every other word old or new by its time, all words of
       the new capture after done
     - pass (102 undefined words, of which 51 read old and 51 new)

17.3 Release checks
-------------------

The checks that a release needs are listed in the following table with
their state on the current image.

=======================================  ====================================  ===============================
Check                                    Rule                                  State
=======================================  ====================================  ===============================
line coverage                            testbench covers 90% of the RTL's     98.3% over 45 top-level cases
                                         lines (Verilator)                     (CI run of 2c1d141)
netlist smoke test                       smoke passes on the synthesized       passed on the netlist of
                                         netlist                               165cd7c; the netlist with
                                                                               folded registers was not
                                                                               simulated (its build did not
                                                                               finish)
four-state run                           short Icarus run, no unknown control  smoke, 20 us after acquisition
                                         output after reset                    (``make sim-icarus``)
clocks met                               every clock of 12.1, hold too, on     met on netlist R8 (router1):
                                         the committed seed and on at least    every clock on seeds 2 and 4
                                         one of three others, all four         (corr_clk 122.93 and 126.66 MHz),
                                         reported, with no allow-fail or       all but corr_clk on seeds 1 and
                                         allow-unconstrained option            3 (119.40 and 119.70 MHz), no
                                                                               hold violation reported
                                                                               (``runs/pnr-8/record.md``)
crossing bounds                          routed delays of section 12.3         ``scripts/check_crossings.py``
                                                                               after each routed run; holds
                                                                               each domain pair's longest
                                                                               path to the pair's smallest
                                                                               bound
synchronizer inputs                      every first stage fed by a flip-flop  passes in CI (``make
                                         of its source domain (12.3)           sync-check``), 104 first
                                                                               stages
ports                                    every port on its pin and I/O         in CI (``scripts/check_lpf.py``)
                                         standard
input pins                               setup and hold at the pins within     not met: setup met on every R8
                                         the interface budgets of the QSPI     seed (QSPI 2.48 to 3.78 ns,
                                         port and the front ends               front ends 0.21 ns); hold not
                                                                               found, because nextpnr gives the
                                                                               global clock networks no delay
                                                                               (``runs/pnr-8/record.md``)
full-length runs                         whole seconds at the stated rates in  ``make sim-long`` written, not
                                         Verilator                             run (about 8.8 h of simulation
                                                                               at the best measured speed)
bitstream                                ecppack packs the routed image        ``make pnr``; CI packs the
                                                                               synthesized netlist only
=======================================  ====================================  ===============================

18 Widening to 140 lags
=======================

The later release widens every window to 140 lags with the same slot
schedule, and every memory takes its size from the lag count. The following
table gives the figures that change.

=======================  ==========================  ============================
Quantity                 128 lags                    140 lags
=======================  ==========================  ============================
cells per track          43 (129 lags)               47 (141 lags)
products per second      20.64 G of 20.48 G needed   22.56 G of 22.40 G needed
rotator lane cycles      512 of 600                  560 of 600
coherent bank            512 x 48, two EBRs          560 x 48 in three 1,024 x 18
                                                     EBRs (96 in all)
power buffer             2,048 x 32, four EBRs       2,240 x 32, six EBRs (48 in
                                                     all)
track_dsp EBRs           25                          37 (synthesis, LAGS = 140)
image EBRs               136                         184 of 208 (188 with an EBR
                                                     FIFO in the host port)
map                      2,080 words                 16 + 2,240 + 16 = 2,272 words
=======================  ==========================  ============================

Doubling every coherent bank and power buffer instead (four and eight EBRs)
would need 232 EBRs of 208, which is why they change shape.
