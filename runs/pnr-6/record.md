# Full-image place and route, sixth series

## 1 Runs

Three timing checks of the flow were weaker than the documents' own
figures, and this series restores them. Every run places and routes the
whole image with nextpnr-ecp5 0.11 and the column plan (`FLOORPLAN=1`,
`scripts/pnr.sh`), with no allow-fail option. The netlists are given in the
following table.

| Netlist | Commit | Change |
|---|---|---|
| M | 4042e92 | the image as it stood (netlist P3 of `runs/pnr-5/record.md` and the later commits) |
| Q1 | dad5902 | M with the QSPI pins loading flip-flops only (section 3) |

Both ran with the constraints and checks of this series (mon_clk at
77.5 MHz, crossings into mon at 12.9 ns, the input pin check). The runs
are named by netlist and seed (q1-s3 is Q1 on seed 3).

## 2 mon_clk at the fast end of the oscillator

The LPF left mon_clk to nextpnr's derivation from the OSCG divider,
`scripts/pnr_summary.py` targeted 62 MHz and `scripts/check_crossings.py`
held the crossings into mon to 16.1 ns. The specification (12.2) takes the
oscillator anywhere within 25% of 62 MHz and bounds a level by one
destination period (12.3), so the shortest period, 12.9 ns, is the one to
meet. The clock table now gives mon_clk at 77.5 MHz, the LPF carries it as
a FREQUENCY NET line, and the crossings X20, X21, X28 and X29 are bounded
at 12.9 ns. nextpnr takes the line over its derived constraint but words
its warning the other way round:

    Warning: Overriding derived constraint of 77.5 MHz on net mon_clk with user-specified constraint of 62.0 MHz.
    Info: Max frequency for clock '$glbnet$mon_clk': 98.90 MHz (PASS at 77.50 MHz)

The longest routed crossing into mon on q1-s3 is 2.37 ns (corr to mon):

    Info: Max delay posedge $glbnet$corr_clk -> posedge $glbnet$mon_clk : 2.37 ns
    Info: Max delay posedge $glbnet$ctrl_clk -> posedge $glbnet$mon_clk : 2.03 ns

## 3 QSPI input setup

The README gave the QSPI input a margin of 0.65 ns. That figure took a
10.00 ns half period where the interface budget (2.4) takes the SCK low
time down to 9.0 ns and bounds the IO setup at the pins at 6.8 ns, and it
left out the LVCMOS33 input buffer (0.921 to 0.970 ns in the speed grade 8
database). The 6.85 ns pin-to-register path of the out-of-context run plus
that buffer is about 1 ns over the bound, and the path had never been timed
in the full image. The cause was the QSPI target's decode of the last
nibble straight from the pins: the command byte at edge 2, the write
address and the READ address adder at edge 8.

The command is now decoded at edge 3 and both addresses are taken at edge 9,
each from the shifter. A STATUS command still turns IO on at the falling
edge after edge 2, from the shifter. The pins load only the shifter's low
nibble and the two channels' write data, 12 flip-flop data inputs in the
synthesized netlist, and the frame timing at the pins is unchanged. The
top-level cases smoke, main_path, saturation, qspi_cut_frame, reset_qspi,
reset_ctrl, reset_ctrl_ready, commit_after_ctrl_reset,
commit_four_per_second, snap_offset_zero and snap_read_collision pass on
the change with every map and snapshot word compared.

nextpnr reports neither the buffers nor any delay on a global clock
network, so `scripts/io_paths.py` writes the routed delays of the pin nets
and of each clock pin to its DCCA in the routing run, and
`scripts/io_timing.py` adds the database's buffer and register figures.
On q1-s3 the farthest register is 2.42 ns from the qspi_io[3] buffer:

    | qspi | setup at the pins | qspi_io[3] | 2.21 | 6.80 | pass |

that is 0.970 + 2.42 + 0 (register setup) - 0.921 - 0.25 (SCK pin to its
DCCA) = 2.21 ns against 6.8 ns, a margin of 4.59 ns. Netlist M on seed 4
shows the path before the change, from the pin across the device into the
READ address adder's carry chain:

    Info:     source  0.00  0.00 Source qspi_io[3]$tr_io.O
    Info:    routing  3.91  3.91 Net qspi_io[3]$TRELLIS_IO_IN (126,41) -> (98,15)
    Info:      setup  0.00  6.69 Source host.target.expect_addr[1]_TRELLIS_FF_Q_21.DI
    Info: 1.82 ns logic, 4.88 ns routing

which gives 6.49 ns at the pins, 0.31 ns inside the bound on that
placement only. Netlist Q1 on the same seed gives 2.81 ns (qspi_io[2],
3.01 ns of routing).

## 4 Front-end inputs

Every front-end data pin is captured in its IOLOGIC input register, 0.05 ns
from its pad on q1-s3. Setup at the pins is 1.237 + 0.05 + 0.317 - 1.145 -
0.25 = 0.21 ns against the budget's 18.7 ns (interface 7.1). Hold at the
pins is the clock's path with the global network plus 0.258 ns, less the
data path, which is 0.55 ns plus the network's delay to the IOLOGIC
registers, and the budget's 1.7 ns allows that delay up to 1.15 ns. nextpnr
gives every load of every global network 0 ns (fe_up_clk 180 loads,
fe_dn_clk 180, qspi_sck 383), and the timing database holds no clock
network figure, so the hold figure is not found:

    | fe_up | hold at the pins | all | not found | 1.70 | FAIL |
    - fe_up: 32 pins into IOLOGIC registers, worst routed arrival 0.05 ns (fe_up_d[0]), fe_up_clk pin to DCCA 0.25 ns, global network not modelled

The same holds for the QSPI hold bound of 8.8 ns. The input check therefore
fails on every routed seed until a figure for the network is found.

## 5 Results

The routed runs are given in the following table.

| Run | corr_clk MHz | ctrl_clk MHz | sram_clk MHz | mon_clk MHz (77.5) | qspi_sck MHz | Longest crossing into mon ns (12.9) | QSPI setup ns (6.8) | Front-end setup ns (18.7) | Hold at the pins |
|---|---|---|---|---|---|---|---|---|---|
| main-s4 (before) | 85.37 | 99.39 | 139.02 | 86.90 | 112.18 | 3.09 | 6.49 | 0.21 | not found |
| q1-s3 (after) | 91.49 | 95.92 | 156.99 | 98.90 | 138.56 | 2.37 | 2.21 | 0.21 | not found |
| q1-s4 (after) | 80.41 | 105.15 | 153.14 | 112.04 | 107.60 | 2.70 | 2.81 | 0.21 | not found |
| q1-s1 (after) | 99.89 | 104.13 | 141.70 | 94.82 | 140.43 | 2.33 | 3.20 | 0.21 | not found |

Every other clock met its target with no hold violation reported, every
crossing met its bound, and each run packed its bitstream. Every run fails
on corr_clk (known issue 1) and on the hold figures (section 4).

Two placements did not route. On main-s3 the overused wires fell to 396 at
iteration 32 and then rose to 1,613 at iteration 49, and on q1-s2, the
committed seed, they fell to 633 at iteration 22 and rose to 1,068 at
iteration 33. Both were stopped, as the committed seed of netlists P2 and
P3 was in the fifth series.

## 6 Not checked

The hold figures at the pins of both front ends and of the QSPI port need a
delay of the global clock networks that neither nextpnr nor the timing
database gives. The QSPI output (IO valid after falling SCK, bound 6.0 ns)
was not compared with the routed image. The QSPI change ran eleven top-level
cases, not the whole regression. No netlist of the series routed on the
committed seed 2.
