..
   ===========================================================================
   sram_budget.rst -- SRAM pin timing budget
   ===========================================================================

==============================================
SRAM Delay Line: Pin Timing Budget
==============================================

1 Design
========

Every SRAM signal leaves or enters the LFE5U-85F through a register in the
IOLOGIC of its own pad, clocked by sram_clk (133.33 MHz, T = 7.500 ns).
Address, chip enable and write enable come from output registers with a
synchronous clear or set (OFS1P3IX, OFS1P3JX). Each DQ pad holds an output
register, a tristate register and an input register (OFS1P3IX, OFS1P3JX,
IFS1P3IX). The clock is forwarded through an ODDRX1F with D0 = 0 and D1 = 1,
so the SRAM's rising edge follows the FPGA's by half a cycle plus the output
path of the clock pad, and it lands in the middle of every command and write
data bit.

The cycle rules are those of the specification, section 7.2. A command is
launched at FPGA edge e and sampled by the SRAM at its edge k, half a cycle
later. Write data are launched at e + 2 and sampled at SRAM edge k + 2. Read
data leave the SRAM after its edge k + 2 and are captured at FPGA edge e + 4.
One idle cycle separates a read from a following write, and none separates a
write from a following read.

The budget below adds the FPGA's routed and cell delays to the SRAM and board
figures. A check passes when its margin is zero or more.

2 Figures
=========

2.1 FPGA
--------

The FPGA figures are given in the following table. Cell delays are the speed
grade 8 entries of the device timing database that nextpnr-ecp5 0.11 is
built on, as minimum and maximum over its corners. nextpnr times the IOLOGIC
and pad cells with placeholder values, so their delays are taken from the
database directly. The routed figures come from the pad check run in
``runs/ooc-sram.md``.

=========================================  ==========  ==========  ==========
Figure                                     Symbol      Min (ns)    Max (ns)
=========================================  ==========  ==========  ==========
output register, clock to IOLDO            tOREG       1.018       1.018
tristate register, clock to IOLTO          tTSREG      0.763       0.763
ODDRX1F, clock to IOLDO                    tODDR       0.739       0.743
LVCMOS33 output buffer, PADDO to pad       tOB         1.819       2.193
LVCMOS33 output enable, PADDT to pad       tOE         2.113       2.542
LVCMOS33 input buffer, pad to PADDI        tIB         0.921       0.970
input register setup, DI                   tSU         0.317       0.317
input register hold, DI                    tHD         0.258       0.258
sram_clk skew between IOLOGIC sites        (routed)    0.000       0.000
=========================================  ==========  ==========  ==========

The controller's registers reach the IOLOGIC data inputs inside the sram_clk
domain, and nextpnr times those paths with the rest of the domain.

2.2 SRAM and board
------------------

The SRAM and board figures are given in the following table. Every one of
them is assumed. They must be replaced by the data sheet of the fitted part
and by the routed board before the budget is signed.

=====================================================  ==========  ==========
Figure (assumed)                                       Symbol      Value (ns)
=====================================================  ==========  ==========
clock to output valid                                  tCO         3.2 max
output hold after clock                                tDOH        1.5 min
input setup (address, control, write data)             tS          1.5 min
input hold (address, control, write data)              tH          0.5 min
clock to output low impedance                          tCLZ        1.0 min
clock to output high impedance                         tCHZ        3.0 max
board flight, every trace, each way                    tF          0.5
=====================================================  ==========  ==========

3 Address and control
=====================

The SRAM's clock edge for a command launched at FPGA edge e arrives at

   tK = e + T/2 + tODDR + tOB + tF

that is between e + 6.808 ns and e + 7.186 ns. The address reaches the SRAM
no later than e + tOREG + tOB,max + tF = e + 3.711 ns, and the next address
no earlier than e + T + tOREG + tOB,min + tF = e + 10.837 ns. The results
are given in the following table.

=====================  ==============  ==============  ==========
Check                  Available (ns)  Required (ns)   Margin (ns)
=====================  ==============  ==============  ==========
setup at the SRAM      3.097           1.5             1.597
hold at the SRAM       3.651           0.5             3.151
=====================  ==============  ==============  ==========

The same figures hold for chip enable and write enable, which use the same
register and buffer.

4 Write data
============

Write data are launched two edges after their command from the DQ output
registers and sampled two SRAM edges after the command, so their path
matches the address path edge for edge. The following table gives the
result.

=====================  ==============  ==============  ==========
Check                  Available (ns)  Required (ns)   Margin (ns)
=====================  ==============  ==============  ==========
setup at the SRAM      3.097           1.5             1.597
hold at the SRAM       3.651           0.5             3.151
=====================  ==============  ==============  ==========

5 Read capture
==============

Read data of a command launched at e are valid at the input register from

   tK,max + 2T + tCO + tF + tIB,max = e + 26.856 ns

until

   tK,min + 3T + tDOH + tF + tIB,min = e + 32.229 ns,

and are captured at e + 4T = e + 30.000 ns. The following table gives the
result.

=====================  ===========
Check                  Margin (ns)
=====================  ===========
setup at the IREG      2.827
hold at the IREG       1.971
=====================  ===========

The setup margin is e + 4T - tSU less the arrival, and the hold margin is
the end of the valid window less e + 4T + tHD.

Capture at e + 3 would fail setup by 4.67 ns, and capture at e + 5 would
fail hold by 5.53 ns, so e + 4 is the only edge that works.

6 Bus turnaround
================

After a read launched at e, the SRAM releases DQ at its pins no later than
tK,max + 3T + tCHZ = e + 32.686 ns. With the one idle cycle, the following
write drives DQ from e + 4T + tTSREG + tOE,min = e + 32.876 ns at the FPGA
pads. After a write launched at e, the FPGA releases DQ at its pads by
e + 3T + tTSREG + tOE,max = e + 25.805 ns, and the SRAM drives for a read
launched at e + 1 from e + 30.308 ns at its pins. Each release is compared
with the other device's drive at both ends of the trace in the following
table.

==========================  ================  ================
Switch                      At the SRAM (ns)  At the FPGA (ns)
==========================  ================  ================
read to write, one idle     +0.690            -0.310
write to read, no idle      +4.003            +5.003
==========================  ================  ================

The read-to-write switch overlaps at the FPGA pads by up to 0.31 ns, when
the SRAM's tCHZ is at its maximum and the FPGA's output enable at its
fastest corner. The overlap comes from the flight time of the SRAM's
release, because both devices turn relative to clocks that are one flight
apart. A second idle cycle would remove it but cannot be spent, because a
slot group with four window steps already takes 13 of its 13.33 cycles.

7 Path reset
============

A path reset (specification, section 7.7) is asserted asynchronously and
released on sram_clk. It reaches the pads only through synchronous set and
clear inputs, so every SRAM input changes at an sram_clk edge and the
margins of sections 3 and 4 hold through a reset. The pad registers are
given in the following table.

=============  ==========  =========================  ==========================
Register       Cell        On a path reset            After configuration
=============  ==========  =========================  ==========================
A[19:0]        OFS1P3IX    not reset                  0
CE#, WE#       OFS1P3JX    set at the next edge       1 (deselected)
DQ output      OFS1P3IX    not reset                  0
DQ tristate    OFS1P3JX    not reset                  1 (driver off)
DQ input       IFS1P3IX    not reset                  0
CLK            ODDRX1F     not reset                  0
=============  ==========  =========================  ==========================

The DQ registers share one IOLOGIC per pad, and with it one set/reset
signal and mode, so all three use the synchronous variant with the
set/reset input tied low. The tristate register is a set type because its configuration
value is what keeps the drivers off before the first sram_clk edge. The
reset synchronizer also starts asserted from configuration.

The address needs no reset, because the SRAM ignores it while CE# is high.

Let a path reset assert between edges e and e + 1, with a command launched
at e. The SRAM samples that command at its edge k as usual. That edge can
come after the reset has asserted, so one command launched before a reset
can reach the SRAM after it. A write launched at e keeps its data, because
the DQ registers and the stages of the controller's drive pipeline from the
launch on are outside the reset, and only the two stages ahead of the launch
are cleared. A read launched at e
is answered by the SRAM and its word is discarded, because the capture
pipeline is cleared. The sequence is given in the following table.

==============================================  ==================
Event                                           FPGA sram_clk edge
==============================================  ==================
last command launched                           e
SRAM deselected                                 e + 1
write data of a write launched at e             e + 2
DQ drivers off                                  e + 3
earliest command after the release              e + 5
==============================================  ==================

The synchronizer holds the reset for two edges after its input is released,
and the command passes two registers before the pads, so the first command
after a reset follows a read launched at e by at least five cycles. The turnaround of section 6 therefore holds without the
controller's record of the previous command, which the reset clears.

While sram_clk is stopped the pads hold their values, also when a reset
asserts during the stop, and they change at the first edge after the
restart. A gap of 50 ns or more between rising edges asserts a path reset
from the corr domain 58 to 75 ns after the last edge (specification,
section 7.7), which clears the capture pipeline before the clock returns.
A clock stopped low has already given the SRAM its edge for the last
command, and also the edge that puts the next read's word on DQ, which is
why a capture across such a stop is discarded. A shorter stop is not seen
by the corr domain. Its wrong word is dropped by the path reset that a PLL
B lock loss causes, provided that the loss is reported before the word's
slot. A clock stopped high gives it at the first falling edge after the
restart, and a write's data follow two edges later because the drive
pipeline is not reset.

8 Limits of this budget
=======================

The budget assumes equal flight times on every trace and takes the clock
skew between IOLOGIC sites from nextpnr, which models the primary clock
network with no delay to any of them. Neither has been measured. The
database gives one delay per I/O type, so drive strength and slew rate
settings do not enter it. Board loading and signal integrity are not
checked.

A path reset that asserts inside the setup or hold window of an edge is
sampled there separately by each command register at the pads and by the
drive pipeline. These can resolve differently, so that edge can launch a
partly cleared command. Any word such a command writes is older than the
realignment and is never read. If WE# resolves to a read while the drive
pipeline takes a write, however, the FPGA and the SRAM drive DQ together for
one cycle. Simulation does not model this case.
