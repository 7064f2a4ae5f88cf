# Reference Model

## 1 Design

The reference model computes every word of every map that the image
delivers, from the aligned direct and reflected sample streams and the host
register writes. It is written in Python 3.11 with NumPy and uses integer
arithmetic throughout. The RTL must match it bit for bit, and where the
specification's text and the model differ, the model is right.

The model follows the datapath of specification sections 4 and 5. For every
track and interval it builds the lag line input x_0[n] = d[n - w(n)], forms
the block sums of the 128 lags, counter-rotates them for the 16 Doppler bins
and sums the interval coherently. The coherent sums are then squared and
accumulated over the second, and the map is assembled with its header and
trailer.

The package `irc_model` is organized in the modules listed in the following
table.

| Module          | Content                                                          |
|-----------------|------------------------------------------------------------------|
| `arith.py`      | phasor table, NCO phases, rotation, sat18, power and accumulator |
| `steering.py`   | steering model fields, forward differences, window clamp         |
| `host.py`       | register map, `host.hex` format, replay of writes per second     |
| `correlator.py` | sample streams, lag line input, block sums, coherent sums        |
| `engine.py`     | per-interval steering, parallel coherent sums, maps per second   |
| `maps.py`       | map layout, header fields, flags, word names                     |
| `markers.py`    | marker logs, deviations, deviation counts, marker-to-marker counts |
| `faults.py`     | fault entries, expected flags and compared words per second, fault streams |
| `signal.py`     | synthesis of direct and reflected beams                          |
| `case.py`       | `case.json` schema, stimulus files, plusargs, model of a case    |
| `hexio.py`      | fixed-width hex files, sample packing                            |

### 1.1 Exactness

The lag products are the only place where floating point is used. Each
block is correlated with `numpy.correlate` on complex128 values. Every
product component is an integer from -120 to 128 and every partial sum of a
200-sample block is at most 25,600 in magnitude, so each intermediate value
is an integer far below 2^53 and the result is exact in any summation
order. Everything else is int64. The largest intermediate values are the
rotation products (below 2^33) and the squared components (below 2^35).

The quarter-wave table is computed from its formula when the package is
imported. The build refuses to finish if any entry lies within 10^-6 of a
rounding tie, so the table cannot depend on the last bit of the sine.

### 1.2 Readings of the specification

Where the specification leaves a choice, the model defines the outcome as
follows.

1. A latch slot with no commit since the previous latch leaves the steering
   state running, so the time index runs on across seconds. Any commit,
   even of an unchanged model, reloads the state at the next latch.
2. x_0[n] for n < 0 is invalid, so lag k of the first slots of second 0
   adds nothing. Such slots are not counted, since they belong to no second.
3. A saturated sum is one where M + p exceeds 2^32 - 1. In the first
   interval of a second, p itself is clamped to 2^32 - 1 and counts as a
   saturated sum when it exceeds it.
4. A healthy run reports PPS state 1 and no SRAM drops in every second,
   including second 0. Only the INVALID and SATURATED flags (and ANY) can
   be set. Header words 7 to 9 follow the markers (section 1.3).
5. The frame size (COH_BLOCKS and SEC_INTERVALS) is fixed for a run. The
   power shifts can change and apply from the second after the write.
6. Register values are clamped into range when they are applied, using the
   whole 32-bit value written.

### 1.3 Markers

Each stream keeps the mapping that the acquisition marker set, so marker k
is expected on stream sample kP. The deviation of marker k is its sample
index minus kP, positive when the marker falls later in the stream. Marker
k ends second k - 1, and its decision is reported in the map of that second,
because specification section 14.2 reports a decision at boundary B in the
second that ends at B + 512. The fields of header words 7 to 9 in the map of second s
are therefore set as follows.

| Field                     | Value in second s                                               |
|---------------------------|-----------------------------------------------------------------|
| deviation                 | deviation of marker s + 1, two's complement in two bits         |
| deviation count           | markers 1 to s + 1 with a nonzero deviation, modulo 256         |
| marker-to-marker count    | samples from marker s to marker s + 1                           |

The direct fields come from the up-looking front end and the reflected ones
from the down-looking front end, and all four tracks carry the same values.
A deviation of one slot keeps the mapping, so the samples and every bin are
unchanged. A deviation of more than one slot, a missing marker or an
acquisition marker off sample 0 would re-acquire the stream. In a healthy case
the model refuses to run then, and only a fault case (section 1.5) explains
such a marker.

In a testbench run the positions come from the marker logs that the front-end
models write, `markers_fe_up.txt` and `markers_fe_dn.txt`, one line per marker
with its number and file sample. Without a testbench the markers are taken on
sample sP exactly.

### 1.4 Commits against the latch slot

A write-slot commit of second s is latched at the latch slot of s and used
from s + 1. A timed write carries its time after the PPS edge of its second,
and a timed commit is placed against the latch slot of that second, which
lies

   t_latch = (32 + 512 + 200 x COH_BLOCKS x (SEC_INTERVALS - 1)) x T

after the PPS edge, where T is the nominal sample period (25 ns). This is the
latch slot of specification section 4.3 plus the 32 slots from the PPS edge
to the boundary. At 8 x 50 blocks this is 78,944 slots, or 1,973.6 us. A
commit before t_latch is used from s + 1 and a later one from s + 2. The
newest commit latched at a slot is the one used, so a late commit of s is
replaced by any commit of s + 1 that comes before its latch slot, and its
sequence number never appears in a header.

The order of a commit and the latch slot is free within the crossing delay
(specification 4.2). The write lands some hundred nanoseconds after its issue
time (the QSPI frame, the ctrl handshake and the synchronizer), and the
boundary follows the PPS pin edge by about 0.1 us more than its 32 slots. The
model therefore refuses a timed commit within 2 us of t_latch, and any timed
write within 2 us of the end of its second, so that a case cannot depend on
that order.

### 1.5 Fault cases

A case with a `faults` list (section 3.1) names the faults that the testbench
places. From them and the specification's rules the model derives, for every
second, whether the map is compared word for word (a map second) or in its
header only (a header second), the flags of header word 2 that must be set,
the flags whose value the specification leaves open, the PPS state, and the
aligned streams that the map seconds see. A header second is compared in
words 0, 1, 2 and 10 to 15, in the trailer, and in words 8 and 9 where the
rules fix the marker-to-marker count. A brief second is a map second whose
map the next one replaces within microseconds, so the testbench reads its 16
header words alone and they are compared word for word. A case whose
`testbench` object sets `header_reads` has every map read in its 16 header
words alone, because its seconds are too short to read four maps whole, so
a map second is then compared as a brief second and a header second without
its trailer. Every other flag of word 2 must be
clear unless the following table leaves it open, so SRAM_DROP and SATURATED
stay clear outside a reference loss. The power shifts of the committed fault
cases leave the largest bin about eight times below 2^32.

The rules applied to each fault are given in the following table. A second is
counted on the reflected timeline, and an event belongs to the second that
holds its slot, so a marker decision at boundary B belongs to the second that
ends at B + 512.

| Fault | Rule | Seconds and flags |
|---|---|---|
| `fe_stop` up to 200 ns (gap) | 14.2 short gap, 6.2 | header second that ends at the next marker: REACQUIRED, NOT_LOCKED, INVALID; marker-to-marker count P minus the lost samples |
| `fe_stop` of 1 us or more (loss) | 14.2 clock lost, 6.2, 13.2 | UP_CLOCK or DN_CLOCK in every second with the loss; NOT_LOCKED from the loss to the provisional target; INVALID in every second that holds a lost sample; PROVISIONAL from the return to the next marker's decision; header seconds up to that decision; a marker-to-marker count of 0 for a marker missed or first after the reset |
| `fe_runt` | 14.2 runt edge, 6.2 | header second that ends at the next marker: REACQUIRED, and INVALID for fe_up; marker-to-marker count P + 1 |
| `fe_runt` or a one-pulse `fe_stop` 4 to 20 slots after a PPS edge | 14.2, 6.5, 6.6 | header seconds that end at that edge's marker and at the next: REACQUIRED in both; INVALID in the first for fe_up; in the second the flags of a slip (NOT_LOCKED and INVALID for a lost pulse, INVALID for a fe_up runt); counts P and P plus the slip |
| `reference_stop` | 14.2 reference lost, 6.3, 13.5 | header seconds from the loss to the first PPS after lock returns; REFERENCE and PPS state 4 in every second with the loss; REACQUIRED, NOT_LOCKED and INVALID in the second that this PPS ends (the relock's second); NOT_LOCKED, REACQUIRED, MARKER_MISS, PPS_MISSING, PARTIAL, INVALID, SRAM_DROP and SATURATED open during the loss; a second whose PPS edge came before the loss starts is either a map second or a second with the loss (two variants, `ENDED_BEFORE_LOSS` in `faults.py`) |
| `reference_stop`, clock more than P/32 fast | 2.1, 6.3, 14.2 | as above, with two seconds for every PPS edge that comes more than P/32 + 40 slots after the flywheel's expected edge (`pll_free_ppm` of the testbench, free-running from 0.5 us after the stop to 1 us after the return): the one that the flywheel ends, with PPS_MISSING and PARTIAL and its marker-to-marker counts open, and the short one that the edge ends, with PARTIAL; each takes a tag, so every later tag is one higher per such edge and its second starts that many P slots earlier; an edge from 8 slots before the moved expected edge to 8 slots after the flywheel's boundary is refused |
| `reference_stop` with a PPS edge at the arm step | 13.5 | an edge from 0.70 us before to 0.45 us after the relock's arm step is counted by the monitor and sets no corr boundary; the second that it ends is closed after the release with REFERENCE, PARTIAL and PPS state 4 and its marker-to-marker counts open, and the next edge ends the relock's second and re-acquires |
| `reference_stop` with a PPS edge soon after the arm step | 13.5 | an edge from 0.6 us after the arm step, before the follow step or after it, rises after corr's PPS filter runs and is the relock's acquisition: the second that it ends is the relock's second, and the streams are acquired at it |
| `reference_stop` with a `pps_skip` whose flywheel boundary comes just before the relock reset | 13.5, 6.3 | the boundary, placed P + P/32 slots after the boundary of the edge before (found 80 ns after that edge's rise, `pll_free_ppm` fast during the loss), at least 33.4 ns before the earliest relock reset (5 mon_clk cycles after the arm step) is counted; when the reset comes before that second's last lag sum, 738 slots after the boundary, the second is closed after the release with REFERENCE, PARTIAL and PPS state 4 and PPS_MISSING open; a boundary closer to the reset or after it is refused, unless the `pps_skip` entry gives `reset_after_ps` (section 3.1), and the boundary is then counted in any corr_clk cycle before the reset |
| `pps_ring`, `pps_glitch` with one `reference_stop` | 6.3, 6.4, 13.5 | as the reference stop alone, since corr takes a ringing edge once and no glitch under 66.7 ns, and the held count must follow it |
| `pps_step`, earlier | 14.2 PPS step, 6.3 | PPS_MISSING and state 3 in the second that the flywheel ends after the first stepped edge (a map second, marker-to-marker counts 0); REACQUIRED, PARTIAL, INVALID and state 3 in the second of the move (header), with counts of 2P plus the step; later seconds start P slots after the moved marker |
| `pps_step`, later | 14.2 PPS step and PPS missing, 6.3, 5.1 | PPS_MISSING in the two seconds that the flywheel ends after the first stepped edge, the one due to end at that edge (a map second) and the next (a brief second), with the PPS states of 6.3 (3 and 3 for a step of 5 to 24 slots, 2 and 2 for 25 to 30 slots, 2 and 3 from 31 slots), and INVALID in the second one for a step under 512 slots, whose move comes before that second's reflected timeline ends, so that its last 512 minus step slots read direct samples older than the realignment; REACQUIRED, PARTIAL, INVALID and state 3 in the second that the move cuts, however short (header, marker-to-marker counts open); later seconds start P slots after the moved marker, each ended by the marker of the edge before its tag |

Where the specification leaves a choice, the model reads it as follows.

1. NOT_LOCKED is set in a second in which either stream had no sample to
   deliver at some slot, because it was unlocked, its clock was lost, or an
   early marker was held at the FIFO head. A provisional alignment that
   delivers samples is not counted as not locked.
2. INVALID follows its definition in section 3.4. A realignment of the direct
   stream makes every direct sample older than it invalid (section 5.1), so
   the second whose last 512 slots read after a realignment carries INVALID.
3. A marker-to-marker count runs from the last marker that a decision took.
   It is not measured, and reads 0, when no marker was taken at the
   boundary, or when the front end's domain or the corr domain (a corr
   reset or the relock after a reference or PLL A loss) was reset since
   that marker.
4. The flags listed for a fault in section 14.2, together with those that
   follow from the definitions of section 3.4, are all the flags of that
   second. MARKER_MISS is not expected for a marker that a lost clock never
   wrote.
5. The second that a reference loss ends by re-acquiring every stream is a
   second with the loss, so it reports PPS state 4.
6. "The second after the step" of a PPS step is the second that ends at the
   flywheel boundary following the first stepped edge. A later edge on the
   slot before the flywheel's boundary (a step of 31 slots) is taken as one
   after that boundary, as the image records it (6.3). A later step is
   modelled from 5 slots, one slot outside the window, to a quarter second.
7. A decision at a boundary B is reported in the second that ends at
   B + 512 (14.2), also when it comes before the reflected timeline of the
   second before that one has ended, as the move of a later step under 520
   slots does. Every second's status is copied when that second ends, so a
   second cut short by a restart keeps its own status and tag.

A provisional alignment is right to within one sample, so the marker after it
either confirms it or corrects it. The model gives both outcomes as variants:
the corrected one raises REACQUIRED and realigns the direct history at that
marker, and the confirmed one keeps the history. A run passes when one variant
matches every map, and the comparison reports the variant with the fewest
failing maps.

The model predicts a map second only when no direct sample that it reads comes
from a damaged span, unless the realignment rule makes that sample invalid. It
checks this against the case's windows and refuses the case otherwise. The
following are not predicted, and those seconds are compared in their header
only: the bins and invalid counts of any second that holds shifted, lost or
provisionally aligned samples or a realignment; everything that a wrong clock
decides while the reference is lost; and the deviation field of word 7 in a
second whose marker re-acquired its stream. Two faults in the same or
neighbouring seconds, a PPS step or reference stop with any other fault
(ringing and glitches apart, with a reference stop), a steering model that
changes the window in a PPS-step or reference case, a host write after second
-1, and a realignment that would come more than a second after a return are
refused. A PPS edge at the relock's arm step, and a missing edge after the
return, are the exceptions to the last rule: the streams then realign at the
next edge, up to a second and the relock time (about 15 us) after the
return.

The arm step is placed as the testbench's models place it. PLL A locks
`pll_lock_ns` (in steps of 10 ns) after eight good reference periods, and
the monitor enters the arm step 257 to 258 mon_clk cycles after LOCK rises,
so 14.945 to 14.971 us after the return with the defaults. Without
`testbench.ref_restart` the reference comes back on its own grid, up to one
period after the stop ends, and the window widens by that period. Any other
edge from 2 us before the return until 0.6 us after the latest arm step is
refused. A `pll_relock` fault has no arm window in the model, and any edge
from 2 us before its lock returns until 2 us after the lock is seen (6 us
later) is refused.

## 2 Running

The command-line entry points are listed in the following table. They run
from the repository root.

| Command                                   | Action                                                    |
|-------------------------------------------|-----------------------------------------------------------|
| `python3 model/gen_case.py CASE...`       | write the stimulus files of each case folder              |
| `python3 model/compare.py CASE OUT`       | compare the testbench maps in OUT with the model          |
| `python3 model/run_model.py CASE OUT`     | write the model's maps of a case into OUT (one folder per outcome of a fault case, uncompared bits zero) |
| `python3 model/run_model.py --markers DIR CASE OUT` | as above, with the marker logs in DIR           |
| `python3 model/delay_error.py`            | peak delay error against SNR (section 6)                  |
| `python3 model/bench_second.py`           | run time of one full second of the default frame          |
| `python3 -m pytest model/tests`           | unit tests                                                |

The comparison reads the marker logs from OUT and takes every map with a tag
from 1 to the case's number of seconds. It prints each failing map and its
first mismatching words (track, tag, word, header field or lag and bin,
expected and got value) and ends with the line `N passed, M failed`. It
exits with status 0 only when every map is present and equal, 1 when a map
is missing, malformed or different, and 2 when the model cannot run, which counts as one failure. A missing or
unparsable marker log, and a marker that the model does not cover, stop the
model in the same way. The model also refuses stimulus files whose
`generated.txt` digest does not match the current `case.json`.

## 3 Case files

### 3.1 case.json

A case folder holds one `case.json`. Every key in the following table is
required except `testbench` and `faults`, and unknown keys are refused.

| Key                                | Type   | Content                                                      |
|------------------------------------|--------|--------------------------------------------------------------|
| `description`                      | string | purpose of the case                                          |
| `seconds`                          | int    | model seconds compared (second tags 1 to `seconds`)          |
| `frame.coh_blocks`                 | int    | COH_BLOCKS, 8 to 200                                         |
| `frame.sec_intervals`              | int    | SEC_INTERVALS, 2 to 1000                                     |
| `frame.pre_shift`, `post_shift`    | int    | power shifts, 0 to 31                                        |
| `reference.ppm`, `phase_ps`        | number | 10 MHz reference offset and phase                            |
| `front_ends.up`, `.dn`             | object | `period_ps`, `ppm`, `phase_ps`, `wander_ps`, `wander_period_us` |
| `pps.offset_ps`                    | int    | PPS edge after a nominal fe_up edge                          |
| `pps.width_us`, `pps.lead_us`      | number | pulse width, and delay of the acquisition PPS after second -1's writes |
| `pps.min_margin_ps`                | int    | least distance allowed between a PPS edge and a clock edge   |
| `signal.seed`                      | int    | seed of every random stream of the case                      |
| `signal.level`                     | number | RMS of each quantized component in LSB, 0.5 to 8             |
| `tracks[t].delay_samples`          | int    | delay of reflected beam t behind direct beam t               |
| `tracks[t].doppler_hz`             | number | Doppler of reflected beam t                                  |
| `tracks[t].snr_db`                 | number | signal-to-noise ratio of reflected beam t, -60 to 40 dB      |
| `tracks[t].steering[]`             | list   | models in register units, in the order they are written      |
| `testbench`                        | object | further plusargs, passed as they are                         |
| `faults`                           | list   | faults that the testbench places (section 1.5), optional     |

A steering entry has the keys `delay`, `delay_rate`, `delay_accel`,
`doppler`, `doppler_rate` and `lead`, in the register units of
specification section 4.1 (a delay of 1,000 samples is 65,536,000), and
either of the following.

| Keys                   | Written                                                                 |
|------------------------|-------------------------------------------------------------------------|
| `second`               | in the write slot of second - 1, so the model is used from `second`     |
| `written`, `commit_us` | as timed writes of second `written`, the COMMIT `commit_us` after its PPS edge |

A fault entry has a `kind` and the keys in the following table. Times count
in ns from the acquisition PPS edge, as the testbench's fault plusargs do,
and the generator writes those plusargs from the list. A case with faults
must not place a fault through `testbench` as well.

| Kind             | Keys                                | Plusargs                                   |
|------------------|-------------------------------------|--------------------------------------------|
| `fe_stop`        | `front_end` (up, dn), `at_ns`, `length_ns` | `fe_<fe>_stop_at_ns`, `fe_<fe>_stop_ns` |
| `fe_runt`        | `front_end`, `at_ns`                | `fe_<fe>_runt_at_ns`                       |
| `reference_stop` | `at_ns`, `length_ns`                | `ref_stop_at_ns`, `ref_stop_ns`            |
| `pps_step`       | `second` (first stepped edge), `step_ns` (negative is earlier) | `pps_step_second`, `pps_step_ns` |

A `pps_skip` entry may add `reset_after_ps`, the time from the flywheel's
boundary for that edge to the relock's corr reset, as measured in a run of
the case. The model estimates that boundary without the phase of the slot
grid, and in the relock tag cases of the testbench the estimate came 8 to
32 ns before the simulated boundary, so a boundary that the estimate puts
within 33.4 ns of the reset is refused. With the measured time the model
takes the boundary as set before the reset (the value must be positive).
The time is checked only by the outcome, because a boundary that comes
after the reset is not counted and fails the case.

A later PPS step also writes `brief_tags`, the tag of its brief second, and
a reference stop with a clock more than P/32 fast the tag of every second
that the flywheel ends before a short one. A
reference stop in a case with `testbench.header_reads` writes `late_tags`,
the tags of the seconds that its relock closes: an edge of the loss up to
20 us before the arm step (the boundary and the second's last lag sum) or up
to 0.45 us after it. The swap rule of specification 9.3 holds such a map
until the next power request, which after a relock comes only with the next
PPS edge, so in a short frame the testbench may find it in the next second.

Two entries with the same `second` give two commits in one second, and only
the later is used. A timed entry says only when its commit is issued. The
model works out the second from which it is used (section 1.4).

Both front ends must have the same nominal period. The testbench places the
PPS edges P fe_up periods apart, so the generator checks that every edge
stays `min_margin_ps` away from the edges of both clocks, with the wander
amplitudes and any ppm difference over the run taken as worst cases.

### 3.2 Stimulus

The generator writes the files of specification section 10.1 and a
manifest, `generated.txt`, with the SHA-256 digests of `case.json` and of
each file. The sample files hold (seconds + 1) x P samples, so the
testbench can finish the last compared second. `host.hex` and
`plusargs.txt` start with a `#` banner line, and the sample files have
none because their format allows no comment.

Each track has its own source s, approximately Gaussian with integer
values, formed from sums of four 16-bit fields of a PCG64 stream. The
direct sample is d[n] = Q(s[n + D]), and the reflected sample is
r[n] = Q(g s[n] e^(j 2 pi f n / 40 MHz) + v[n]) with an independent noise
stream v, g = 10^(SNR / 20), and the rotation taken from the model's own
phasor table. Q scales to `signal.level` LSB per component, rounds and
clips to -8 to +7. Only integer arithmetic and PCG64 (whose streams NumPy
keeps stable across releases and platforms) touch the samples, so the same
`case.json` always gives the same bytes.

Timed entries go to `timed.hex` (testbench datasheet, section 5), which carries
the same banner. The eight fields of a timed model are written 2 us apart and
the COMMIT 2 us after the last, so a model takes 16 us before its commit.
Every timed write must follow the write slot (20 us after the PPS edge) and
lie at least 2 us from the previous timed write of its second. A `timed.hex`
without the banner was written by hand. The generator leaves it in place and
the model reads it with the other writes, and a case with timed entries
refuses to overwrite it.

### 3.3 Plusargs

`plusargs.txt` holds one plusarg per line, as listed in the following
table. Lines that start with `#` are comments.

| Plusarg                                  | Source                                      |
|------------------------------------------|---------------------------------------------|
| `+seconds`, `+pps_period`, `+seed`       | `seconds`, P, `signal.seed`                 |
| `+ref_ppm`, `+ref_phase_ps`              | `reference`                                 |
| `+fe_up_period_ps`, `_phase_ps`, `_ppm`, `_wander_ps`, `_wander_us` | `front_ends.up` |
| `+fe_dn_period_ps`, `_phase_ps`, `_ppm`, `_wander_ps`, `_wander_us` | `front_ends.dn` |
| `+pps_offset_ps`, `+pps_width_us`, `+pps_lead_us` | `pps`                              |
| any other                                | `testbench`                                 |

### 3.4 Committed cases

The committed cases are given in the following table. Every track's Doppler
is placed on the centre of bin 7 or 8 of its steered Doppler, where it stays
until a Doppler rate moves it.

| Case           | Frame            | Seconds | Purpose                                                        |
|----------------|------------------|---------|----------------------------------------------------------------|
| `main_path`    | 8 x 50 (80,000)  | 4       | window steps, jumps, both clamps, double commit, Doppler rate  |
| `smoke`        | 8 x 40 (64,000)  | 3       | short frame, steps of +1 and -1, jump, saturated power sums    |
| `saturation`   | 200 x 2 (80,000) | 3       | sat18 and saturated sums with both shifts at 0                 |
| `commit_latch` | 8 x 50 (80,000)  | 6       | commits 20 us before and 20 us after the latch slot            |

The tracks of `main_path` use the delays in the following table. They span
the window range, so together they exercise the lower clamp, short and long
SRAM reads, the upper clamp and a direct history still filling after one
second.

| Track | Delay    | Steering                                                                      |
|-------|----------|-------------------------------------------------------------------------------|
| 0     | 37       | delay 37.5 rounds to 38 and lead 64 clamps w to 0; second 2 has two commits (sequence 3) and a Doppler rate of 25 Hz per interval |
| 1     | 1,000    | rate +0.2 and acceleration -0.008 sample per interval give steps of +1 then -1, running on through second 1; mirrored from second 2 |
| 2     | 20,000   | jump of +3,333 samples at second 2 and back at second 3 with rate -0.5        |
| 3     | 150,000  | direct history short of the delay in seconds 0 and 1; second 3 starts clamped at 160,000 and steps by -206.125 per interval to the peak |

Every track of `commit_latch` starts with a write-slot model of lead 64 and
then receives the timed commits of the following table, at 1,953.6 us (20 us
before the latch slot) or 1,993.6 us (20 us after). Each later model has its
own lead (40, 90 or 20), so the window, and with it the peak's lag, shows
which model a second used. The sequence numbers expected in seconds 0 to 5
are given in the last column.

| Track | Commits                                                                    | Sequence per second |
|-------|----------------------------------------------------------------------------|---------------------|
| 0     | before the latch of second 0, after the latch of second 3 (new Doppler)    | 1, 2, 2, 2, 2, 3    |
| 1     | before and after the latch of second 1                                     | 1, 1, 2, 3, 3, 3    |
| 2     | after the latch of second 2, replaced by one before the latch of second 3  | 1, 1, 1, 1, 3, 3    |
| 3     | after the latch of second 0, write slot of second 2, before the latch of second 4 | 1, 1, 2, 3, 3, 4 |

The fault cases are directed testbench cases under `tb/directed/`. They
use 8 x 40 blocks (P = 64,000), or 8 x 4 (P = 6,400) for the relock cases
read in their headers, steady windows of 236, 636, 1,436 and 2,536 samples on
tracks 0 to 3, and no host write after second -1. They are given in the
following table, with their header-only tags. Every other tag is compared
word for word, in its 16 header words alone in the cases of 8 x 4 blocks.

| Case                     | Seconds | Fault                                                   | Header-only tags |
|--------------------------|---------|---------------------------------------------------------|------------------|
| `fe_up_gap4`             | 5       | fe_up stops for 100 ns (four edges) in second 2         | 3                |
| `fe_up_runt`             | 5       | one runt edge on fe_up in second 2                      | none             |
| `fe_up_stop`             | 5       | fe_up stops for 100 us in second 2                      | 3                |
| `fe_dn_return_after_pps` | 6       | fe_dn stops 95 us before PPS edge 3, returns 5 us after | 3, 4             |
| `pps_step`               | 6       | PPS 100 us earlier from edge 3                          | 4                |
| `pps_step_late`          | 6       | PPS 25 us later from edge 3                             | 5 (4 brief)      |
| `relock_after_pps`       | 4       | reference stops for 2 us from 3 us after PPS edge 2     | 3 (2 either)     |
| `relock_after_pps_long`  | 6       | reference stops from 800 us after PPS edge 2 to 2.8 us after PPS edge 4 | 3 to 5 |
| `reference_loss`         | 8       | reference stops for 4.8 ms, PLL model 1% fast           | 3 to 6           |
| `reference_loss_slow`    | 8       | the same stop with the PLL model 1% slow                | 3 to 6           |
| `relock_ringing`         | 6       | reference stops from 45 us after PPS edge 2 to 85 us after edge 3, every edge rings | 3, 4 |
| `relock_ringing_two_edges` | 7     | as relock_ringing, back 2.8 us after edge 4             | 3 to 5           |
| `relock_glitch`          | 6       | as relock_ringing without ringing, a 55 ns glitch 40 us after edge 3 | 3, 4 |
| `relock_edge_before_arm` | 7       | reference back 145.642 us after edge 3, arm step 0.6 us after edge 4 | 3 to 5 |
| `relock_edge_in_reset`   | 7       | reference back 144.865 us after edge 3, edge 4 in the relock reset | 3 to 5 |

## 4 Interface

The package's main entry points are given in the following table.

| Name                                              | Returns                                                   |
|---------------------------------------------------|-----------------------------------------------------------|
| `ReferenceModel(direct, reflected, writes, seconds, status=None, slot_ns=25.0)` | model of a run; `direct` and `reflected` are four `Beam` each |
| `ReferenceModel.run(workers=None)`                | `{(track, tag): numpy.uint32[2080]}`                      |
| `Beam(i, q, valid=None)`                          | one aligned stream indexed from the marker sample of second 0 |
| `HostWrite(second, address, data, at_ns=None)`    | one host write; `host.parse_writes` reads `host.hex` and `host.parse_timed_writes` reads `timed.hex` |
| `AlignmentStatus(...)`                            | per-second alignment fields; `status(track, second)` overrides the healthy default |
| `markers.status_from_logs(folder, seconds, P)`    | `status` callable from the marker logs in a folder        |
| `expected_maps(folder, workers=None, markers=None)` | `(Case, maps)` of a generated healthy case folder, markers from the logs in folder `markers` |
| `expected_results(folder, workers=None, markers=None)` | `(Case, variants)`, each variant `(label, {(track, tag): (words, care)}, plans)` with the compared bits in `care` |
| `FaultPlan(case, faults, windows, writes)`        | per-second plans, variants and streams of a fault case    |
| `generate(folder)`                                | writes the stimulus files of a case folder                |
| `word_name(index)`                                | header field, lag and bin, or trailer word of a map word  |

## 5 Performance

One full second of the default frame (200 x 1,000 blocks, 40,000,000
samples per beam, four tracks) was run with `bench_second.py` on the
15-core build machine. The results are given in the following table.

| Step                                   | Time   |
|----------------------------------------|--------|
| synthesis of eight beams, 15 processes | 6.2 s  |
| model, 15 processes                    | 2.7 s  |
| model, 1 process                       | 18.7 s |

The model's time is spent on the block sums (about 3.5 ms per
interval and track) and the rotations (about 2 ms). `main_path` takes
0.4 s to generate and 0.4 s to model.

## 6 Peak delay statistics

`delay_error.py` runs the model on short frames that keep the 1 ms
coherent interval, takes the delay of each map from its largest bin, and
prints the rates and errors per SNR as tables ready for the specification.
The cases, the scoring rules and the figures of the default run are given
in specification section 16.5. The default run takes about 15 minutes on
two processes (`--jobs`), and `--intervals`, `--snr`, `--runs`, `--seconds`
and `--seed` change the frame and the sweep.

Whole-sample delays use the case generator (section 3.2) unchanged. The
generator takes no fractional delay, so for a half-sample delay the script
passes the reflected beam's source through a 32-tap Hann-windowed sinc
interpolator with 14-bit integer taps scaled to unit power, and advances
the direct beam by 17 samples to match. The stimulus stays integer, and a
tap that falls within 10^-6 of a rounding tie stops the script.

## 7 Tests

The unit tests in `tests/` compute their expected values by hand in the
test. Tests that need a generated case use the smoke case at the shortest
frame, 8 x 2 blocks. They are listed in the following table.

| File                  | Covers                                                                    |
|-----------------------|---------------------------------------------------------------------------|
| `test_arith.py`       | single product and conjugate, one block sum, table entries, quadrants, bin increments, rotation rounding, sat18, pre- and post-shift, saturating accumulator |
| `test_steering.py`    | window rounding and clamp, forward differences, wrap, latch rule, sequence numbers, run-on and recommit, frame register timing, register masks, latch time, timed commits before and after the latch slot, a late commit replaced, commits near the latch slot refused, `timed.hex` format |
| `test_markers.py`     | marker log format, deviations against the held mapping, counts and their wrap, marker-to-marker counts, unmodelled markers refused, header words 7 to 9 |
| `test_line.py`        | window steps of +1 and -1 at the input and down the line, invalid samples counted and zeroed, coherent restart per interval, vectorized path against a direct loop |
| `test_engine.py`      | header, trailer, flags, bins as power sums, peak position                 |
| `test_case.py`        | case validation, deterministic stimulus, file layout, PPS margins, stale stimulus, timed models in `timed.hex`, hand-written and stale `timed.hex`, bad timed entries |
| `test_compare.py`     | comparison passing, failing on corrupted, short and missing maps, on a wrong or unpredicted marker deviation, on missing marker logs and on a case it cannot run |
| `test_delay_error.py` | scoring of right and wrong peaks and bins, Doppler cases in register units, interpolator taps, half-sample source against the direct beam, Wilson interval, a 200 x 2 frame at 10 dB with every peak right and its table |
| `test_faults.py`      | fault entries and plusargs, gap, runt, loss, return after a PPS edge, reference loss and PPS step plans, refused timings and steering, marker logs that contradict a fault or lack a step, header-only comparison failing on a flag, a count and a bin, healthy maps failing a fault case, one outcome for every map, committed fault cases |
