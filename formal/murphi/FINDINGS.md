<!--
==============================================================================
 FINDINGS.md -- SRAM delay line ordering, model-checking results
==============================================================================
-->

# SRAM Delay Line Ordering: Model-Checking Findings

## 1 Design checked

The SRAM delay line keeps one ring of W words per direct beam. The corr
domain owns every address. Once per slot group it queues the group's write,
and each reader asks for a word in the slots that need a new one, once a
group in steady state and up to three times in a row when its window steps
inside a group. The asks wait in the reader's request buffer until the
request scan moves them into the read queue. The sram-domain controller
executes both queues in order and returns each read word tagged with its
address. Two Murphi models check this protocol at the smallest size at
which requests collide: two beams, four ring words per beam, and queues two
to four entries deep.

`sram_messages.m` treats every request, response and reset as a message and
every queue as a channel, with no timing inside a slot group.
`sram_pipeline.m` steps the controller one sram_clk cycle at a time, with the
synchronizer delays, the select stage, the command pipeline of
specification section 7.2 and the DQ bus. In its scan runs the corr side
also steps one cycle at a time, through a group of four three-cycle slots,
the reader's request buffer, the request scan and the push register of
specification section 7.1. Both name every word by how many
groups ago it was written, so the state holds no free-running counter, and
both carry the data of each word as the group that wrote it, so a word from
the wrong lap or from before a realignment is caught where it is consumed.
The message model starts in steady state, and every reset takes it to the
cold state in which every word predates the realignment. The pipeline model
starts cold.

## 2 Decisions for the RTL

Each rule below is needed for a property to hold in the models, or is the
choice that the models were checked with. Section 4 gives the
counterexample that each rule prevents.

### 2.1 Queues

Three dual-clock FIFOs connect the corr and sram domains.

| FIFO     | Direction   | Entry                                                   | Depth needed |
|----------|-------------|---------------------------------------------------------|--------------|
| write    | corr → sram | one per slot group: ring address a[17:0] and the four beams' words | 2 groups |
| read     | corr → sram | one per read: beam[1:0] and ring address a[17:0]        | 2 groups of reads (16) |
| response | sram → corr | beam[1:0], ring address a[17:0] and the 36-bit word     | see 2.3 |

A group's four writes travel as one entry, so the controller sees them
together and issues them back to back. In every group the write entry is
pushed before the first read request of that group, at least one corr_clk
cycle earlier. The two pointer synchronizers can differ by one cycle, and
the write-first rule of 2.2 settles a tie. Two cycles are recommended for
margin.

### 2.2 Arbitration and select stage

The controller serves writes first. At each command slot it continues the
current write entry, or starts the next one if the write FIFO is non-empty
as seen through its synchronized pointer, with one idle cycle first when
the previous command was a read. Otherwise it issues the oldest read if the
response credit of 2.3 allows. Otherwise the slot is idle. A read therefore
never overtakes a write that was visible when the read was selected, and
every group costs at most one read-to-write switch.

The select stage decides and pops in the same cycle. Its empty tests must
use the current read pointer and the synchronized write pointer of this
cycle. A flag registered from the previous cycle either pops an empty FIFO
or lets a read pass a write that has just become visible.

### 2.3 Response credit

Read data are captured at e + 4 and cannot be held back, so a read is
launched only when the response FIFO's free space, as seen in the sram
domain, exceeds the reads already launched and not yet written into it. The
reader pops a response in the cycle it becomes visible, so the FIFO itself
stays short. Its depth sets the read rate instead, because a credit returns
only after the pop is seen back in the sram domain, about ten sram_clk
cycles after the launch. At full size that is ten cycles at up to twelve
reads per 13.33 cycles (specification section 7.1), so at least nine
entries. Sixteen are recommended.

### 2.4 Reader

Each reader keeps its requests in issue order, and a count (skip) of the
requests it gave up at their slot while their responses were still in
flight. The rules are given in the following table.

| Event                                        | Action                                   |
|----------------------------------------------|------------------------------------------|
| response while skip > 0                       | dropped, skip decremented, counted in header word 5 |
| response equal to the oldest awaiting address | word stored for its slot                 |
| any other response                            | dropped and counted (never seen in the models) |
| word not stored by its slot                   | samples invalid, request forgotten, skip incremented |
| word older than the last realignment          | samples invalid, whatever the word holds |
| realignment                                   | requests forgotten, skip cleared         |

The address compare alone is not enough. A response late by a ring lap
matches a newer request for the same ring address (counterexample C1).
The skip count pairs responses with requests by order, and the address
compare then checks the pairing.

### 2.5 Prefetch

A reader queues the words of a slot group K groups before they are needed.
K must cover the worst round trip, which is the request crossing, the wait
behind the turnaround and one write entry and the reads ahead, the select
and command pipeline up to the response write at e + 5, and the response
crossing, plus up to one group for a request queued at the end of its
group. The pipeline model needs K = 4 at its scale (counterexample C2). At
full size the same terms give about 25 sram_clk cycles (1.9 groups) plus
one group, so K must be at least 3. K = 4 is recommended.

### 2.6 Resets

A path reset is an sram-domain reset, a corr-domain reset, or an overflow
of the write FIFO. Its effect is given in the following table.

| Item                                   | On assertion                   | On release                        |
|----------------------------------------|--------------------------------|-----------------------------------|
| write, read and response FIFOs         | both ends cleared              | empty                             |
| controller command pipeline            | valid bits cleared, launched reads never written to the response FIFO | idle |
| write launched, data edge not reached  | SRAM stores whatever DQ holds  | word older than the realignment   |
| response credit                        | cleared with the FIFO          | every entry free                  |
| corr-side pushes                       | refused (writes dropped, reads not queued, samples invalid) | accepted once ready |
| readers                                | accept no response             | realign, forget requests, skip = 0 |

The corr side regards the path as ready when it is out of reset itself and
sees the controller's running level, synchronized from the sram domain. The
rising edge of ready is the realignment of every reader. Ready must be a
level, because a pulse sent while the corr domain is in reset is lost and
the path never returns. A corr-domain reset must also clear the
controller's pipeline and credit through the same FIFO reset, because a
launched read survives otherwise and its response reaches the readers after
the realignment. A read that finds the read FIFO full waits in the push
register (2.9). A write that finds the write FIFO full
is a path reset, because a silently lost write leaves the previous lap's
word in the ring with its valid bits set.

### 2.7 Bounds

Let D be a word's age in groups at its slot, q its age when its read is
queued, L the number of group boundaries its read can wait before it
executes, and W the ring size in words. A read never passes the write of
its word when the write was queued in an earlier group, or earlier in the
same group by the margin of 2.1. No ring word is overwritten before the
read that a reader still needs when

    q + L <= W

In the message model a read executes within its group or is forgotten
(L = 0, q = D - 1, so D <= W + 1). In the pipeline model a read queued late
in a group executes in the next one (L = 1, q = D - K, so D <= W + K - 1).
In its scan runs the request path can carry it over one more boundary
(L = 2, so D <= W + K - 2). At full size D lies between 128 groups (512 slots) and 40,129 groups
(160,512 + 3 slots), L is one or two, and W is 262,144, so the bound holds
with a wide margin.

### 2.8 SRAM behaviour

A read returns the word of the most recent write command before it, even
when that write's data reach the SRAM after the read was sampled. The
pipelined NoBL part does this itself. The testbench's SRAM model must do
the same, and must not read its array at the command edge. The idle cycle
goes only at a read-to-write switch. The models check DQ ownership by half
cycle with a write driving from e + 2 to just past e + 3 and the SRAM
driving a read from e + 2.5 to just past e + 3.5.

### 2.9 Request buffer and scan

Each reader writes its asks into a request buffer of four, and the request
scan visits one reader per corr_clk cycle. A visited request moves into the
push register when the register is empty or moves on in the same cycle.
The push register is closed in the two cycles from the group's write entry,
and while the read FIFO's room, registered a cycle earlier, is below two. An
ask that finds the buffer full, counted before that cycle's visit, is
refused and its word is lost.

The scan runs check this path with a reader that asks at most once per slot
and at most k + 2 times in any k groups, for any word in the age range, and
a second reader, visited in the cycle before it, that has a request at every
visit. That neighbour holds the push register at every turn of the checked
reader, so the checked reader moves a request on only when the register
moves on in that cycle. A buffer of four passes, and three requests wait at most. A buffer of three
also passes in all four runs, and a buffer of two loses a word
(pipe_f10_short_buffer in 4.2).

The request path adds up to one group boundary to the wait of a read, so
L = 2 in the scan runs and they ask for words at most W + K - 2 groups old
(2.7). At W + K - 1 the scan run fails "ring word overwritten before its
last read": a read asked in the last slot of a group waits behind the
neighbour's reads and the next write entry and executes two boundaries
later.

## 3 Runs

`make -C formal model` builds and runs every configuration and variant
below, and fails if a correct configuration reports an error or a broken
variant does not fail with its named property. Each run is limited to
900 s (`MODEL_TIMEOUT`), and a run that times out, does not build or prints
no state count is a failure. Broken variants run on one thread, so their
first failure is the shortest trace and the same on every run. The figures
in the following table are from one complete run at commit 959703f (the
models as committed in 9de4550) on this machine, with two threads for the correct configurations and one for the
broken variants, four place-and-route processes beside it, under the
earlier limit of 300 s. Every run ended as expected (31 of 31), in 23 min
in all. msg_main and pipe_normal took 287 s and 286 s, so an earlier run
on a busier machine cut msg_main and msg_three off at 300 s; the limit was
raised to 900 s for that reason.

| Run                     | Expected                                               |     States | Time (s) |
|-------------------------|--------------------------------------------------------|-----------:|---------:|
| msg_main                | pass                                                   | 16,108,305 |    286.9 |
| msg_three               | pass                                                   | 11,433,752 |    173.2 |
| msg_f01_any_order       | read executed before the write of its word             |     83,067 |      1.7 |
| msg_f02_short_age       | read executed before the write of its word             |      6,772 |      0.2 |
| msg_f03_long_age        | wrong word consumed as valid                           |      2,711 |      0.1 |
| msg_f04_no_realign      | word from before the realignment consumed as valid     |      9,059 |      0.2 |
| msg_f05_untagged        | wrong word consumed as valid                           |     12,379 |      0.2 |
| msg_f06_tag_only        | wrong word consumed as valid                           |    107,856 |      2.2 |
| msg_f07_silent          | wrong word consumed as valid                           |  3,954,294 |     97.1 |
| msg_f08_keep_read       | response from before a path reset reached a reader     |        976 |      0.0 |
| msg_f09_no_credit       | response FIFO overflow                                 |      3,956 |      0.1 |
| msg_f10_keep_skip       | response matches no expected request                   |     68,074 |      1.2 |
| msg_f11_credit_leak     | deadlock                                               |  4,749,449 |    152.3 |
| msg_f12_pulse           | path returns to ready (liveness)                       | 11,457,454 |    192.6 |
| msg_f13_drop_read       | response matches no expected request                   |     68,428 |      1.1 |
| pipe_normal             | pass                                                   |  7,788,535 |    286.2 |
| pipe_reset              | pass                                                   |  2,640,108 |     32.8 |
| pipe_f01_no_turnaround  | DQ driven by the FPGA and the SRAM at once             |     12,757 |      0.7 |
| pipe_f02_empty_flag     | FIFO popped while empty                                |        264 |      0.0 |
| pipe_f03_write_flag     | read executed before the write of its word             |        163 |      0.0 |
| pipe_f04_same_cycle     | read executed before the write of its word             |        139 |      0.0 |
| pipe_f05_flow_sram      | read after write across the pipeline returned old data |      2,229 |      0.0 |
| pipe_f06_short_prefetch | read missed its slot in normal operation               |    799,660 |     43.7 |
| pipe_f07_long_age       | ring word overwritten before its last read             |     27,803 |      1.6 |
| pipe_f08_no_realign     | word from before the realignment consumed as valid     |    368,519 |      6.9 |
| pipe_f09_keep_read      | response from before a path reset reached a reader     |      6,011 |      0.1 |
| pipe_scan_w2_r2         | pass                                                   |  3,595,183 |     18.7 |
| pipe_scan_w2_r3         | pass                                                   |  3,894,755 |     20.5 |
| pipe_scan_w3_r2         | pass                                                   |  3,567,708 |     19.1 |
| pipe_scan_w3_r3         | pass                                                   |  3,443,722 |     27.7 |
| pipe_f10_short_buffer   | word lost to a full request buffer                     |        958 |      0.0 |


The state count of a broken variant is the number explored up to its first
failure. The runner itself was seen to fail a correct model that was
expected to fail, a broken model that was expected to pass, an unknown
constant, and a run cut off by its time limit.

A correct run passes only when the search completes, no assertion or
liveness property fails, no deadlock is found, and every cover is reached.
A read that is never served holds back the group ends at the lateness
bound, so the verifier's deadlock check is what shows that every issued
read is answered or flushed by a reset and that the queues drain. A
response lost without a reset is caught by the reader's order check. The
covers include a read and a write of one word queued together, both
readers' reads in one queue, full write and response FIFOs, a second read
in a group, a late response on its way, both domains in reset at once, a
read launched two cycles after the write of its word, a turnaround idle,
and a late response dropped after a reset. The scan runs also reach three
requests in a request buffer, a visit lost while the push register is
closed, and both readers' reads in the read FIFO, but never a read two
cycles after the write of its word, because the request path puts at least
four cycles between them. msg_three reaches one word asked twice in a
group.

The property "ring word overwritten before its last read" fails in the
pipeline model only. In the message model's steady start the ring word
already holds the next lap, so the data check fires first.

The runs differ as follows.

| Run             | Settings                                                          |
|-----------------|-------------------------------------------------------------------|
| msg_main        | ring 4, K = 1, reads up to 3 groups late, 3 reset assertions, liveness on |
| msg_three       | as msg_main with a third ask, read FIFO of 3, reads up to 2 groups late, no reset, liveness off |
| pipe_normal     | group of 6 cycles, K = 4, crossings of 2 or 3 cycles, no reset    |
| pipe_reset      | as pipe_normal, one reset, write crossing 3 and read crossing 2 cycles |
| pipe_scan_wN_rM | group of 12 cycles in 4 slots, request buffer of 4 and scan, K = 4, words up to W + K - 2 groups old, write crossing N and read crossing M cycles, no reset |

## 4 Counterexamples and directed tests

Three counterexamples came from the design as first written, and changed
it. The rest come from the broken variants, which are kept as negative
checks, one for each property. Every one becomes a directed test of the
`sram_delay` testbench.

### 4.1 Found in the design

**C1, address compare alone (msg_f06_tag_only).** A reader queues a read of
a word four groups old. The controller is behind, the slot passes and the
reader forgets the request. The read is served two groups late. By then the
reader awaits a word two groups old, which lies one ring lap later at the
same ring address, so the late response matches the address and is stored
for it. A word from the wrong lap is consumed as valid. The first version
of the model, without the lateness bound, found the same alias. Fixed by
the skip count of 2.4.
Test `sram_late_response_lap`: ring reduced to 4 words per beam, the sram
clock held for three slot groups after reads are queued, then released with
the window chosen so that the next lap's word shares a ring address with a
late one. Expect the late responses in header word 5 and no valid sample
from the previous lap.

**C2, prefetch of three groups (pipe_f06_short_prefetch).** A reader queues
its reads in the last phases of a group. The next group's write entry
becomes visible first, so the controller issues the turnaround idle and two
write beats before the read. The read's response is written at e + 5 and
becomes visible two cycles after the slot, in normal operation. Fixed by
K = 4 (2.5).
Test `sram_read_late_phase`: all four readers step in the same group and
queue their eight reads in the last corr_clk cycles of the group, just
before a write group. Expect no invalid direct sample and a zero drop count.

**C3, read FIFO of one group.** With three entries the read FIFO overflowed
in normal operation when one group's reads were queued at its end and the
next group's at its start, with a write entry and a turnaround between
them. Fixed by a depth of two groups of reads (2.1). The same stimulus as
`sram_read_late_phase`, repeated for consecutive groups
(`sram_read_bunching`), must show no refused read.

### 4.2 Broken variants

The following table gives each variant, the property it breaks and the
shortest trace found, in words.

| Run | Broken rule | Property that fails | Trace |
|-----|-------------|---------------------|-------|
| msg_f01_any_order | reads and writes served in any order | read executed before the write of its word | a read of the word written last group is served while that write waits in the write FIFO |
| msg_f02_short_age | read queued in the group right after its word's write | read executed before the write of its word | the write is pushed at the group end, the read early in the next group, and the read pointer is seen first |
| msg_f03_long_age | word consumed one group after its ring word is rewritten | wrong word consumed as valid | a reader asks for a word five groups old, whose ring word already holds the next lap |
| msg_f04_no_realign | no realignment when the path becomes ready | word from before the realignment consumed as valid | an sram reset drops a group's write, and after ready the reader takes the old word as valid |
| msg_f05_untagged | reader takes any response for its oldest request | wrong word consumed as valid | a response late by one group is stored for the next group's slot, shifting the track by four samples |
| msg_f06_tag_only | address compare without skip count | wrong word consumed as valid | C1 |
| msg_f07_silent | write FIFO overflow drops the write silently | wrong word consumed as valid | the controller falls two groups behind, a write is lost, and its ring word's previous lap is read as valid |
| msg_f08_keep_read | launched read survives a corr reset | response from before a path reset reached a reader | a read launched before a corr reset writes its response after the release |
| msg_f09_no_credit | read launched without response credit | response FIFO overflow | two responses wait for the reader and a third read is launched |
| msg_f10_keep_skip | skip count kept across a realignment | response matches no expected request | the first response after the realignment is dropped as late, and the next one is compared with the wrong request |
| msg_f11_credit_leak | credit not cleared by a corr-side path reset | deadlock | reads launched before an overflow reset hold their credit forever, the queued reads are never served, and the group ends stop at the lateness bound |
| msg_f12_pulse | ready sent as a pulse | path returns to ready (liveness) | a corr reset clears the pulse after an sram reset, and the path stays down |
| msg_f13_drop_read | read discarded when the credit is exhausted | response matches no expected request | the discarded request is never answered, so the responses after it are compared with the wrong request |
| pipe_f01_no_turnaround | no idle cycle after a read | DQ driven by the FPGA and the SRAM at once | a write launched one cycle after a read drives DQ from e + 3 while the SRAM still drives the read |
| pipe_f02_empty_flag | read FIFO empty flag registered | FIFO popped while empty | the select pops the last read and pops again in the next cycle |
| pipe_f03_write_flag | write-visible flag registered | read executed before the write of its word | the write and a read of its word become visible in the same cycle and the stale flag lets the read go first |
| pipe_f04_same_cycle | reads pushed in the write's cycle | read executed before the write of its word | the read crosses in two cycles, the write in three |
| pipe_f05_flow_sram | SRAM model reads its array at the command edge | read after write across the pipeline returned old data | a read two cycles after the write of its word returns the old word |
| pipe_f06_short_prefetch | K = 3 | read missed its slot in normal operation | C2 |
| pipe_f07_long_age | q = W | ring word overwritten before its last read | a read queued late in a group waits past the group end, and the next lap's write goes first |
| pipe_f08_no_realign | no realignment when the path becomes ready | word from before the realignment consumed as valid | after an sram reset the reader takes a pre-reset word as valid |
| pipe_f09_keep_read | launched reads survive a corr reset | response from before a path reset reached a reader | a read in the command pipeline at a corr reset is written to the response FIFO after the release |
| pipe_f10_short_buffer | request buffer of two | word lost to a full request buffer | the reader asks in three slots in a row, its first visit after the first ask falls in the write entry's two closed cycles with the neighbour's request in the push register, and the third ask finds two requests waiting |

The directed tests of the `sram_delay` testbench that follow from these are
listed in the following table. Each one must also count the drops and
invalid samples that it expects, not only check the data.

| Test | Stimulus | Expected |
|------|----------|----------|
| sram_raw_next_group | window set so a reader asks for the word written in the previous group (unit level, age bound lifted) | new data, never the previous lap |
| sram_write_read_same_cycle | write entry and a read of its word pushed one corr_clk cycle apart, crossing delays at their extremes | write first |
| sram_overwrite_bound | reduced ring, delay at W + K - 1 groups, reads queued in the last cycle of a group | correct data at every slot |
| sram_reset_sram_mid_traffic | sram reset for 10 us in full traffic, then the first group after ready | flags set, no stale sample, first access after reset correct |
| sram_reset_corr_mid_traffic | corr reset with reads in the command pipeline | no response from before the reset reaches a reader |
| sram_reset_both | sram reset, then a corr reset before ready, then both released in either order | path returns, readers realign once |
| sram_write_overflow | sram_clk slowed until the write FIFO fills | path reset and realignment, no valid sample from the lost groups |
| sram_late_response_lap | C1 | see 4.1 |
| sram_read_late_phase | C2 | see 4.1 |
| sram_read_bunching | C3 | see 4.1 |
| sram_turnaround | read followed by a write group | one idle cycle, SRAM model checks DQ ownership |
| sram_nobl_forward | SRAM model unit test: write, then reads of the same address at e + 1 and e + 2 | new data |
| sram_credit_stall | response FIFO held full from the corr side in a unit test | no read launched without room, no loss |
| sram_step_in_group_0 to 3 | pipe_f10_short_buffer: all four readers ask in three slots in a row, from each slot of a group | no refused request, no invalid direct sample |

## 5 What the models leave out

The message model has no timing inside a slot group. It assumes that every
pointer crossing completes within the group in which it started (a few
sram_clk cycles against 13.33), and it bounds a read's lateness to LATE = 3
groups (C1 needs 2). It prefetches one group, and its ring holds four
words. Both beams are written by the same group entry, so one ring array
stands for both. It allows three reset assertions of either domain in all,
which covers each reset alone, both overlapping in either order, and a
reset during the recovery from another. A first version with unbounded
lateness and no reset budget passed 100 million states without finishing
in five minutes, and was cut down to this.
On two threads this run takes 277 s alone and passes 300 s on a loaded
machine, so it is not yet cut down far enough.

The assertions "reader list too short for the model", "response FIFO
overflow" in the pipeline model and "write FIFO overflow in normal
operation" are capacity guards of the models. The second is shown failing
in the message model only, and the third was never reached, because a
shorter group (4 or 5 cycles) misses a slot first.

The pipeline model has one checked reader on beam 0, and beam 1 appears
only as the second write beat of each group. Outside the scan runs its
group is 6 sram_clk cycles for at most 5 cycles of commands (2 writes, 2
reads and a turnaround), against 13.33 for up to 17 at full size, which the
next group evens out (specification section 7.1), so its margin is wider
than the real one and the prefetch it needs is not a full-size figure.
These runs push a reader's one or two reads straight into the read FIFO,
the first at phase 1 or 4 only. The model fixes the response crossing at
two cycles and checks resets with the request crossings fixed at the
tightest skew. The corr side runs on sram_clk cycles, so the 9 : 10 clock
ratio is not modelled. Its response credit never binds because the reader
pops every cycle, so the credit rule is shown failing in the message model
only.

The scan runs model two of the four readers. The checked reader and its
neighbour in the scan share the push register, and the two readers visited
before them never ask, so the read FIFO and the bus carry fewer reads than
all four windows stepping at once would put on them. The neighbour asks at
every visit without the k + 2 bound, and its words are not checked. The
write side of the read FIFO sees the controller's pops in the same cycle
instead of through the pointer synchronizer, against a depth of four
instead of sixteen. The two crossing delays are fixed for a whole run, once
in each combination, and no reset is applied. A run with both delays chosen
per group passed 30 million states without finishing in five minutes. The
bucket of three asks leaves out the fourth ask around a restart within 32
slots of an interval start.

The message model's main run lets a reader ask for at most two words in a
group. A third ask, for the first word again as a step of 4m + 2 makes it,
is checked in msg_three with a read FIFO of three, no reset, lateness
bounded to two groups and no liveness pass. The same run with one reset
passed 16 million states without finishing in five minutes. The message
model has no request buffer or scan, and a read that finds its read FIFO
full is neither queued nor listed, so a word lost that way goes unseen
there. The scan runs of the pipeline model check that path.

Neither model covers the data samples within a word or the barrel shift,
the realignment at a slot inside a group (both models realign on a group
boundary), clock loss without a reset, or the SRAM's electrical timing
beyond the half-cycle DQ ownership of 2.8.

## 6 Specification changes

Section 7 of the specification should take over the following points,
which the models decided.

- The reader pairs responses with requests by order, with a count of
  forgotten requests, and compares the address as a check (2.4).
- The prefetch is four slot groups, and the read FIFO holds two groups of
  reads (2.1, 2.5).
- A path reset is an sram-domain reset, a corr-domain reset or a write FIFO
  overflow, with the effects of 2.6. Ready is a level.
- The age bound of section 7.3 counts from different points at its two
  ends. Measured from the write of a word, a read asks for a sample between
  512 and 160,512 slots old (160,515 for the oldest sample of its word), and the
  bound that matters is q + L <= W of 2.7.
