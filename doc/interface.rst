..
   ===========================================================================
   interface.rst -- ports, host protocol and registers
   ===========================================================================

=====================================================
Interferometric Reflectometry Correlator: Interface
=====================================================

1 Ports
=======

The image has 142 ports, listed in the following table. Pins, banks and I/O
standards are given in the specification's pin plan and in
``constraints/irc.lpf``.

=================  =====  ======  ===================================================
Port               Dir    Width   Function
=================  =====  ======  ===================================================
fe_up_clk          in     1       up-looking front end sample clock, 40 MHz
fe_up_d            in     32      direct beams 0 to 3, beam b in bits 8b+7 to 8b
fe_dn_clk          in     1       down-looking front end sample clock, 40 MHz
fe_dn_d            in     32      reflected beams 0 to 3
ref_10m            in     1       10 MHz spacecraft reference
pps                in     1       pulse per second, rising edge on time
qspi_sck           in     1       host clock, up to 50 MHz
qspi_cs_n          in     1       host chip select
qspi_io            inout  4       host data
sram_clk           out    1       SRAM clock, sram_clk forwarded inverted
sram_a             out    20      SRAM address
sram_dq            inout  36      SRAM data
sram_ce_n          out    1       SRAM chip enable
sram_we_n          out    1       SRAM write enable
sram_adv_ld_n      out    1       SRAM advance or load, held low (load)
sram_oe_n          out    1       SRAM output enable, held low
sram_bw_n          out    4       SRAM byte write enables, held low
sram_cen_n         out    1       SRAM clock enable, held low
sram_zz            out    1       SRAM sleep, held low
sram_mode          out    1       SRAM burst order, held low (linear)
=================  =====  ======  ===================================================

The front-end data are sampled at the rising edge of their own clock, and
pps is asynchronous to every clock. After configuration and throughout
every reset, sram_ce_n and sram_we_n are high and sram_dq is not driven.
qspi_io is driven only in the phases of section 2.1.

2 QSPI protocol
===============

2.1 Frames
----------

The port is a QSPI target in mode 0. SCK idles low and runs only while
CS# is low. The host changes IO on falling SCK edges and the image samples
on rising edges; the image launches its data on falling edges and the host
samples on rising edges. Every phase uses all four IO lines, most
significant nibble first, so a byte takes two SCK cycles and a 32-bit word
eight.

A frame starts with CS# falling and a command byte. The following table
lists the commands.

=======  ========  ===============================================================
Code     Name      Phases after the command byte
=======  ========  ===============================================================
0x02     WRITE     24-bit word address (6 SCK), then 32-bit data words
0x0B     READ      24-bit word address (6 SCK), 16 dummy SCK, status byte, words
0x05     STATUS    status byte, repeated unchanged until CS# rises
=======  ========  ===============================================================

Addresses count 32-bit words and increment after every data word, wrapping
from 0xFFFFFF to 0. The image drives IO only in the status and data phases
of READ and STATUS, from the first falling edge of the status phase until
CS# rises. A frame ended in the middle of a word discards that word. An
unknown command is ignored until CS# rises.

The phases are placed on the rising SCK edges of the frame, counted from 1
after CS# falls, as given in the following table.

============  ==================  =================  ==============  ===========
Phase         READ                WRITE              STATUS          Driver
============  ==================  =================  ==============  ===========
command byte  1, 2                1, 2               1, 2            host
address       3 to 8              3 to 8             --              host
dummy         9 to 24             --                 --              none
status byte   25, 26              --                 3, 4, repeated  image
data word n   27 + 8n to 34 + 8n  9 + 8n to 16 + 8n  --              image, host
============  ==================  =================  ==============  ===========

The image turns IO on at the falling edge after rising edge 24 (READ) or
rising edge 2 (STATUS). The host must have released IO by then, which for
STATUS leaves half an SCK cycle (section 2.4).

2.2 Status byte
---------------

The status byte is given in the following table. Bits 4 to 7 are sampled
when CS# falls. Bits 2 and 3 are sticky and collect events since they were
last returned. They are cleared at the rising edge at which the host
samples the byte's low nibble, so a frame cut before that edge leaves them
set. In a STATUS frame the sticky bits are cleared once, at the first
byte's low nibble. READY and REFUSED both read as zero in a STATUS frame.
The later words of a refused READ read as zero without setting UNDERRUN.

=====  ==============  ========================================================
Bit    Name            Meaning
=====  ==============  ========================================================
0      READY           READ only: the first data word was ready at rising
                       edge 25; otherwise that word reads as zero
1      REFUSED         READ only: the first word's request was refused (ctrl
                       domain in reset or its clock absent), and every word of
                       the frame reads as zero
2      UNDERRUN        a later word of an earlier READ was late or refused
                       and read as zero
3      WRITE_REFUSED   a word of an earlier WRITE was refused and not written
4      CORR_RESET      the corr domain is in reset
5      UNLOCKED        the reference or a PLL lock is lost
6      UP_LOST         fe_up_clk is absent
7      DN_LOST         fe_dn_clk is absent
=====  ==============  ========================================================

The first frame after power-up is taken whole, because the port leaves its
reset only at a CS# falling edge. Before the PLLs lock it returns
CORR_RESET and UNLOCKED.

2.3 Transfers to the control domain
-----------------------------------

Each data word is a request to the ctrl domain, carried on one of two
channels in turn (word n on channel n mod 2) and tagged with the frame
number. The ctrl domain serves the channels in the order in which it sees
them, channel 0 first when both arrive together. A request is refused, never
queued, when the ctrl domain is in reset or its clock is absent, and a
request pending when such a reset asserts is cancelled and reported as
refused, so no stale request is served after a reset. An answer tagged with
an earlier frame is discarded.

A READ requests words 0 and 1 at rising edge 9, or at edge 10 if the level
sampled at edge 7 showed the ctrl domain not ready (section 6), and each
later word as soon
as its channel's previous word has been sent, so a host that streams words
at 50 MHz never waits. A word's round trip must fit in 16 SCK cycles (320 ns
at 50 MHz). Counted from the RTL with ctrl_clk at 60 MHz it takes at most
230 ns: up to three ctrl_clk cycles through two flip-flops into ctrl, seven
ctrl_clk cycles of service and three SCK edges back. A map word spends four
of the seven cycles in the map port's registers, one at each end and two in
the track. The 16 dummy cycles of section 2.1 therefore still cover the
first word. A WRITE word whose channel still waits for its previous answer
is refused, which cannot happen at 50 MHz while ctrl_clk runs.

A COMMIT occupies the ctrl domain for eight more ctrl_clk cycles (133 ns),
in which the model is copied and no request is taken. A later word of the
same WRITE frame waits for the copy. The first request of the next frame
arrives at least 250 ns after the COMMIT word's last SCK edge (CS# setup
and hold, CS# high time, eight SCK cycles and two flip-flops), when the copy
has ended 200 ns after that edge at the latest, so a READ after a commit is
never delayed.

2.4 I/O timing budget
---------------------

The budget at 50 MHz is given in the following table. Figures marked
assumed describe a host and board that are not part of the image. The
image's own figures come from the routed image and must meet the bounds
derived here.

======================================  ===========  ====================
Figure                                  Value        Basis
======================================  ===========  ====================
SCK period                              20.0 ns      50 MHz, the maximum
SCK high and low time                   >= 9.0 ns    assumed (45% to 55%)
host IO valid after falling SCK         0 to 2.0 ns  assumed
host IO off after falling SCK (STATUS)  <= 2.0 ns    assumed
host input setup before rising SCK      2.0 ns       assumed
host input hold after rising SCK        0 ns         assumed
board flight of SCK and of IO, each     0.5 ns       assumed
IO to SCK skew on the board             <= 0.2 ns    assumed
CS# low to the first rising SCK         >= 10 ns     specified
last rising SCK to CS# high             >= 10 ns     specified
CS# high between frames                 >= 40 ns     specified
======================================  ===========  ====================

The image's bounds follow from those figures as given in the following
table. Times are at the image's pins.

===================================  =========================================  =========
Image figure                         Derivation                                 Bound
===================================  =========================================  =========
IO setup before rising SCK           9.0 low time - 2.0 host valid - 0.2 skew   <= 6.8 ns
IO hold after rising SCK             9.0 high time + 0 - 0.2 skew               <= 8.8 ns
IO valid after falling SCK           9.0 - 2.0 setup - 0.5 - 0.5 flight         <= 6.0 ns
IO on after falling SCK (STATUS)     host off 2.0 + 0.5 flight - 0.5 flight     >= 2.0 ns
IO off after CS# high                CS# high time between frames               <= 40 ns
===================================  =========================================  =========

Output hold needs no bound, because the image changes IO only at the falling
edge that follows the host's sampling edge. The 6.0 ns clock-to-output
includes the SCK input buffer, the clock network, the launch register and
the output buffer, so it is the figure most likely to need the launch
registers in IOLOGIC.

The IO pins load flip-flop inputs only (the shifter's low nibble and the
write data), so no logic lies between a pin and its registers. The image's
input setup at the pins is the LVCMOS33 input buffer (0.921 to 0.970 ns in
the speed grade 8 timing database), the routed delay to the register and
the register's setup (0 ns), less the SCK path from its pin through the
input buffer to the global clock buffer. nextpnr gives the global clock
network no delay, so that part of the SCK path is counted as zero, which
can only raise the setup figure. The hold figure needs it and is not yet
known. The figures of the routed image are given in the following table
(``runs/pnr-6/record.md``).

=============================  ==========  =======  =====================
Image figure                   Image       Bound    Run
=============================  ==========  =======  =====================
IO setup before rising SCK     2.21 ns     6.8 ns   q1-s3, commit dad5902
IO hold after rising SCK       not known   8.8 ns   q1-s3, commit dad5902
=============================  ==========  =======  =====================

The setup figure is 0.970 ns of buffer and 2.42 ns of routing to the
farthest register, less 0.921 ns of SCK buffer and 0.25 ns from the SCK pin
to its DCCA, which leaves 4.59 ns of margin at the 9.0 ns low time.

3 Address spaces
================

The word address spaces are listed in the following table.

===================  ==========================================================
Address              Content
===================  ==========================================================
0x000000 - 0x00003F  global registers (section 4)
0x000040 - 0x00007F  steering registers, track t at 0x40 + 0x10 t (section 5)
0x010000 - 0x013FFF  maps, track t at 0x10000 + 0x1000 t, 2,080 words each
0x020000 - 0x021FFF  snapshot, 8,192 words
===================  ==========================================================

Reads of unused addresses return zero and writes to them are ignored. Both
are answered normally, so neither sets REFUSED or WRITE_REFUSED.

3.1 Maps
--------

Word i of track t's map (the layout of the specification's section 3.3) is
at 0x10000 + 0x1000 t + i. Words 2,080 to 4,095 of each track's window read
as zero. The host reads the buffer that holds the newest complete map. The
map of a second is complete no later than 2 ms after the PPS edge that ends
that second, and MAP_SECOND then shows its tag. It stays readable until the
next map replaces it, one second later. A map completed within 546 us
(65,535 corr_clk cycles) of the previous swap is swapped in when the next
power pass starts or when those 546 us have passed, whichever comes first,
so the map before a second cut short by a restart stays readable until
about one interval after the restart (specification, section 9.3).

3.2 Snapshot
------------

Word 2s of the snapshot space holds direct beams 0 to 3 of slot s and word
2s + 1 holds reflected beams 0 to 3, beam b in bits 8b+7 to 8b with I in
the upper nibble, in the layout of the specification's section 3.5. Slot s
is aligned sample SNAP_OFFSET + s of the second whose tag is SNAP_SECOND,
with SNAP_OFFSET clamped to 0 to P - 1 when that second starts, and the
slots run on into the following seconds where the offset is late. An
invalid sample reads as zero.

A capture is made as follows:

1. Write the tag to SNAP_SECOND and the first slot to SNAP_OFFSET.
2. Write 1 to SNAP_CONTROL[0]. SNAP_CONTROL then reads armed.
3. Poll SNAP_CONTROL until armed clears. Done set means the capture is
   complete and SNAP_STATUS describes it. Missed set means that SECOND had
   already reached SNAP_SECOND when the arm reached the corr domain, or that
   the corr domain was reset before the capture completed. A missed arm
   that was not yet capturing leaves the buffer unchanged.
4. Read the 8,192 words.

An arm is cancelled by writing 0 to SNAP_CONTROL[0] while armed is set.
Armed then clears with done and missed clear, and the words that the
capture has already written stay in the buffer.

The arm reaches the corr domain within 0.1 us of the write, so an arm for
the tag after SECOND, written at least 0.1 us before the next boundary, is
captured. A word keeps the previous snapshot until the new capture writes
it, at slot SNAP_OFFSET + s (direct) or SNAP_OFFSET + 512 + s (reflected)
after the boundary, so the previous snapshot can still be read after a
re-arm until the armed second starts. A read that meets the write of the
same word (within 0.1 us of it) returns an undefined word, which can mix
bits of both values.

4 Global registers
==================

The global registers are listed in the following table. Frame registers
(COH_BLOCKS, SEC_INTERVALS and POWER_SHIFT) are applied by the corr domain
at a second boundary, after the rule of the specification's section 2.2.
Every served write of a frame register is also copied to the clock
monitor, whose held copy is the one the corr domain uses and the one the
registers are reloaded from after a PLL relock (specification, section
13.5). The reset values are those after a ctrl reset.

======  ==============  ======  ======================  ==========================
Addr    Name            Acc     Reset                   Content
======  ==============  ======  ======================  ==========================
0x00    ID              R       0x49524331              image identifier
0x01    VERSION         R       0x00010000              register map version
0x02    STATUS          R       --                      [0] fe_up_clk present,
                                                        [1] fe_dn_clk present,
                                                        [2] PLL A locked,
                                                        [3] PLL B locked,
                                                        [4] reference present,
                                                        [7:5] PPS state,
                                                        [11:8] direct beams 0 to
                                                        3 locked, [15:12]
                                                        reflected beams 0 to 3
                                                        locked
0x03    SECOND          R       0                       second count of the corr
                                                        domain
0x04    COH_BLOCKS      RW      200                     blocks per interval, 8 to
                                                        200
0x05    SEC_INTERVALS   RW      1000                    intervals per second, 2
                                                        to 1000
0x06    POWER_SHIFT     RW      0x0A06                  [4:0] pre-shift, [12:8]
                                                        post-shift; reads back
                                                        its two fields, other
                                                        bits read as zero
0x07    MAP_SECOND      R       0                       second tag of the newest
                                                        complete maps
0x08    SNAP_SECOND     RW      0                       snapshot second tag,
                                                        taken at the arm
0x09    SNAP_OFFSET     RW      0                       snapshot first slot
                                                        after the boundary,
                                                        taken at the arm,
                                                        clamped to 0 to P - 1
0x0A    SNAP_CONTROL    RW      0                       write 1 to [0] to arm,
                                                        0 to cancel an arm;
                                                        reads [0] armed, [1]
                                                        done, [2] missed
0x0B    SNAP_STATUS     R       0                       [3:0] direct and [7:4]
                                                        reflected beam had an
                                                        invalid sample in the
                                                        last completed capture
0x0C    FAULTS          R/W1C   0                       [4:0] sticky, set while
                                                        the matching STATUS bit
                                                        is clear
======  ==============  ======  ======================  ==========================

Values outside a register's range are clamped into it when applied, using
the whole 32-bit value written. A read returns the value written, not the
clamped one. The PPS state codes are given in section 3.4 of the
specification. The four lock bits of one front end are equal, because its
beams share one mapping. A lock bit is set while its stream is locked and
not provisional, from the slot that delivers its marker sample (B direct,
B + 512 reflected). A FAULTS bit whose loss persists is set again at once
after it is cleared. The clock status keeps the monitor's levels through a
ctrl reset, so after the release FAULTS sets only the bits of losses
present then or later, and reads 0 while every clock is present.

An arm that is accepted sets SNAP_CONTROL to armed alone and clears
SNAP_STATUS. A write of 1 to SNAP_CONTROL[0] while armed is ignored. A
write of 0 while armed cancels the arm and clears armed, and a write of 0
while armed is clear changes nothing. SNAP_SECOND and SNAP_OFFSET are taken
when the arm is accepted, so writing them while armed does not change the
capture. When the capture ends, armed clears and done sets, or missed sets
for a missed arm. A ctrl reset clears SNAP_CONTROL and SNAP_STATUS and
cancels the arm. A corr reset ends an arm whose capture has not completed
as missed, and leaves the result of a completed capture unchanged
(specification section 3.5).

5 Steering registers
====================

Each track has the steering registers listed in the following table, at
offsets from 0x40 + 0x10 t. The fields and their units are given in the
specification's steering model.

======  =================  ====  ==============================================
Offset  Name               Acc   Content
======  =================  ====  ==============================================
0x0     DELAY_LO           RW    DELAY[31:0]
0x1     DELAY_HI           RW    DELAY[39:32] in [7:0]
0x2     DELAY_RATE_LO      RW    DELAY_RATE[31:0]
0x3     DELAY_RATE_HI      RW    DELAY_RATE[39:32] in [7:0]
0x4     DELAY_ACCEL        RW    DELAY_ACCEL
0x5     DOPPLER            RW    DOPPLER
0x6     DOPPLER_RATE       RW    DOPPLER_RATE
0x7     LEAD               RW    LEAD in [17:0]
0x8     COMMIT             W     any write commits the staging registers
0x9     SEQUENCE           R     [15:0] sequence number of the last commit
======  =================  ====  ==============================================

All steering registers reset to zero with the ctrl domain. Reads return the
staging registers, not the committed model, and COMMIT reads as zero. A
commit copies every staging word as a read returns it, so a word not written
since a ctrl reset is committed as zero. A commit that is made while the
previous one is still crossing to the corr domain waits and is sent after
its acknowledge, and a further commit replaces the waiting one.

SEQUENCE counts the commits since the last ctrl reset. That reset drops a
commit that is still waiting, but the model in force and a model still
crossing are kept, so the corr domain goes on with the last model sent
(specification, section 4.2). After a corr reset the last model sent is
latched again without a new commit.

6 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - map read across a buffer swap
     - Every word comes from the buffer that is current when it is read,
       so the header and trailer tags differ. The host reads the map
       again. A READ that starts after MAP_SECOND changes and ends within
       0.99 s never crosses a swap, unless a restart cuts the second short.
   * - MAP_SECOND read during a swap
     - returns either tag, and the map's own tags decide
   * - commit near the latch slot
     - Before the slot, used from the next boundary; after it, from the
       boundary after. Within the crossing's synchronizer delay (under
       0.2 us) the order is free, and the header's sequence number tells
       which model was used.
   * - two commits in one second
     - The later one is used, and SEQUENCE counts both. The earlier one
       never appears in a header.
   * - ctrl reset while a commit waits or crosses
     - A model already sent to the corr domain is delivered once, and the
       model in force is kept. A commit still waiting behind an earlier one
       is dropped, although SEQUENCE had counted it, and SEQUENCE reads 0
       after the reset.
   * - snapshot arm during a capture
     - ignored while armed or capturing; the capture in progress completes,
       and a write of 0 to SNAP_CONTROL[0] cancels it
   * - snapshot read during a capture
     - may return words of the previous snapshot or of the capture in
       progress, and a read that meets the capture's write of the same word
       returns an undefined word; the host reads after done is set
   * - register access during a ctrl reset or ctrl clock loss
     - Refused, with REFUSED for a READ's first word, UNDERRUN for a
       later one and WRITE_REFUSED for a write. A request pending when the
       reset asserts is cancelled, so it is never served after the reset.
   * - register access during a corr reset
     - Served. Frame values written then are held and used from the first
       boundary after the release, and the last model committed before or
       during the reset is used from the first restarted second. Map reads
       return the last complete map until the first restarted second is
       complete. CORR_RESET is set in the status byte.
   * - register access during a PLL A loss or relock
     - READs are served throughout, and may return wrong values while the
       PLL domains run on the unlocked clock. Every WRITE word is refused
       (WRITE_REFUSED) from about 0.1 us after PLL A's LOCK falls until
       the follow step, about 37 mon_clk cycles after the relock reset
       ends (specification, section 13.5: 0.48 us at the oscillator's fast
       end, 0.80 us at its slow end), which can be after
       the status byte has shown CORR_RESET and UNLOCKED clear. After that
       COH_BLOCKS, SEC_INTERVALS and POWER_SHIFT read the values last
       served before the loss, and the other registers keep their values (specification,
       section 13.5).
   * - frame register read after a ctrl reset alone
     - returns the reset value until written, while the corr domain goes
       on with the held value; the next served write replaces both
   * - register access during a front-end clock loss or an sram reset
     - served normally; STATUS and the status byte show the loss
   * - access in the first cycle after a reset ends
     - After a ctrl reset, a request is refused until the port sees the
       ctrl domain ready, which takes up to 0.3 us from the release
       (through the monitor, the receiver's settling and two SCK
       flip-flops), and is served after that. Neither outcome serves a
       request made before the reset. The port samples the ready level
       only on SCK edges, so the 0.3 us count to the SCK edge that
       samples it. Words 0 and 1 of a READ are requested at rising edge 9
       on the level sampled at edge 7, or, if that level shows the domain
       not ready, at edge 10 on the level sampled at edge 8, which still
       leaves 15 SCK cycles (300 ns at 50 MHz) for the round trip of
       section 2.3. A READ whose rising edge 8 comes 0.3 us or more after
       the release is therefore served, even when the host paused SCK
       before the last address nibble. corr and sram resets do not affect
       the port, so an access right after them is served.
   * - frame register written mid-second
     - Applied from the next second, with COH_BLOCKS, SEC_INTERVALS and
       both shifts taken together at the boundary. A write whose data word
       ends less than 0.4 us after a PPS edge applies from the second that
       this edge starts, and one that ends 1.0 us or more after it from the
       next second. Between the two the order is free, and header words 10
       and 11 tell which (specification, section 2.2).
   * - READ that runs past the end of a map
     - Words 2,080 to 4,095 of the track's window read as zero and the
       READ runs on into the next track's map at the next multiple of
       0x1000. Past 0x013FFF the words read as zero. No status bit is set.
   * - WRITE to a read-only register
     - ignored and answered as served, so WRITE_REFUSED stays clear;
       FAULTS clears the bits written as 1, and writes to the map and
       snapshot spaces are ignored
   * - WRITE followed by a READ of the same register in the next frame
     - The READ returns the written value. The write is served within
       about 0.1 us of its last rising SCK edge, while the READ's request
       follows at least 9 SCK cycles and the CS# high time later.
   * - FAULTS cleared while the loss persists
     - the bit is set again at once

7 Other external interfaces
===========================

7.1 Front ends
--------------

Each front end launches its data on the rising edge of its own clock, and
the image captures them in IOLOGIC input registers at the next rising edge.
The budget is given in the following table. The front-end figures are
assumed, as no part is selected, and are the ones the testbench uses.

==============================================  ===================  =========
Figure                                          Value                Basis
==============================================  ===================  =========
sample clock                                    40 MHz (25.0 ns)     specified
data change after the rising clock at the pins  2.0 to 6.0 ns        assumed
data to clock skew on the board                 <= 0.3 ns            assumed
image input setup at the pins                   <= 25.0 - 6.0 - 0.3  bound
                                                = 18.7 ns
image input hold at the pins                    <= 2.0 - 0.3         bound
                                                = 1.7 ns
==============================================  ===================  =========

Each data pin reaches its IOLOGIC input register over the pad's own path
(0.05 ns routed). The setup at the pins is the LVCMOS18 input buffer (1.145
to 1.237 ns), that path and the register's setup (0.317 ns), less the
clock's input buffer and its route to the DCCA (0.25 ns). The hold at the
pins is that clock path with the global network, plus the register's hold
(0.258 ns), less the data path. nextpnr gives the global network no delay,
so the hold figure is 0.55 ns plus the network's delay to the IOLOGIC
registers, and the budget allows that delay up to 1.15 ns. The figures of
the routed image are given in the following table (``runs/pnr-6/record.md``).

=============================  ==========  =======  =====================
Image figure                   Image       Bound    Run
=============================  ==========  =======  =====================
input setup at the pins        0.21 ns     18.7 ns  q1-s3, commit dad5902
input hold at the pins         not known   1.7 ns   q1-s3, commit dad5902
=============================  ==========  =======  =====================

A clock that stops, shortens or returns is handled by the image as the
specification's section 14 describes. The front ends must be locked to the
reference. A stream whose fill changes between markers is re-acquired at
each marker (REACQUIRED, and INVALID for the direct front end), and the
marker-to-marker count reports the offset.

7.2 PPS and reference
---------------------

The PPS is asynchronous to every clock of the image. Its rising edge marks
the second. The source must hold each level for at least 1 us (assumed).
The image accepts a level that holds for 8 corr_clk cycles (66.7 ns) and
ignores shorter glitches in the corr domain. The reference drives the PLL
input at 10 MHz, and the monitor declares it lost after about 0.4 us
without an edge.

7.3 SRAM
--------

The SRAM port follows the cycle rules of the specification's section 7.2.
Commands and write data leave IOLOGIC output registers at a rising
sram_clk edge, the clock leaves inverted through ODDRX1F, and read data are
captured in the DQ input registers at the fourth edge after the command's
launch. The SRAM figures in the following table are assumed, as no part is
selected, and so are the board paths, each of which includes the FPGA's
pad delay. The testbench's SRAM model uses the same figures.

==========================================  ===========  =========
Figure                                      Value        Basis
==========================================  ===========  =========
sram_clk period T                           7.5 ns       specified
SRAM clock to data valid (tCO)              3.2 ns       assumed
SRAM data hold after the next clock (tDOH)  1.5 ns       assumed
SRAM input setup and hold (tS, tH)          1.5, 0.5 ns  assumed
SRAM output on and off (tCLZ, tCHZ)         1.0, 3.0 ns  assumed
SRAM shortest clock period (tCYC)           6.0 ns       assumed
sram_clk pin to SRAM clock                  4.5 ns       assumed
commands and write data to the SRAM         4.78 ns      assumed
read data to the DQ input register          1.5 ns       assumed
==========================================  ===========  =========

With those figures the SRAM edge falls T/2 + 4.5 = 8.25 ns after the
FPGA edge that launches a command. The margins that follow are given in the
following table.

===================================  ==========================================  ========
Check                                Derivation                                  Margin
===================================  ==========================================  ========
command and write data setup         8.25 - 4.78 = 3.47 ns against tS 1.5 ns     1.97 ns
command and write data hold          7.5 + 4.78 - 8.25 = 4.03 ns against tH      3.53 ns
                                     0.5 ns
read data setup at capture (4T)      30.0 - (2T + 8.25 + 3.2 + 1.5) = 30.0 -     2.05 ns
                                     27.95
read data hold at capture            (3T + 8.25 + 1.5 + 1.5) - 30.0 = 33.75 -    3.75 ns
                                     30.0
read-to-write turnaround             write from 4T + 4.78 = 34.78 ns, read off   1.03 ns
                                     at 3T + 8.25 + 3.0 = 33.75 ns
===================================  ==========================================  ========

The read margins are before the DQ input register's own setup and hold.
The routed figures replace the assumed board paths once the image places.
