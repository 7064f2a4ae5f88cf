# Full-image place and route, fifth series

## 1 Where corr_clk is lost

The routing of netlist R2 on seed 4 (`runs/pnr-4/record.md` section 4,
89.86 MHz) was repeated with nextpnr's `--detailed-timing-report`, whose
report gives for every timing endpoint the latest arrival that nextpnr's
own analysis finds. Of 128,346 corr_clk endpoints, 584 arrive later than
8.33 ns, 236 later than 9 ns and 62 later than 10 ns. They fall in few
places, given in the following table by the unit of the endpoint.

| Unit | Endpoints over 8.33 ns | Paths |
|---|---|---|
| track DSPs | 181 | multiplier outputs to the product registers; the block start (new_block) through the NCO start to its 41 request registers; the entry load enable; header data |
| SRAM delay line | 175 | reader path_ready and buffer_addr enables, status reset control, slot registers enabled by the timeline strobe |
| steering | 109 | model state (tau, rho, doppler, accel) from the model-store word through the rate adders |
| lag arrays | 60 | slot_first to the clock enables of the block tags |
| alignment | 49 | deliver_now to the sample registers, deviation and PPS-window enables |
| host links, snapshot | 10 | corr reset copy to the link registers, snapshot interval clear |

Two figures of the timing database explain the block paths. A DP16KD at
REGMODE NOREG (all 136 in R2, as Yosys maps them) takes 4.26 ns from its
clock to its data output, against 0.72 ns with OUTREG, and a MULT18X18D
without registers (all 72) takes 3.07 ns from its inputs to its product,
against 0.58 ns from the clock with input and output registers. The RTL
already registers the read data and the multiplier operands and products
with nothing in between, so those registers can move into the blocks
without a change of latency (`scripts/pack_registers.py`, specification
11.5).

## 2 Folding the registers into the blocks

The netlist of commit 121750f (the reset fixes and snapshot cancel
included) was folded three ways and placed with the column plan on seed 2.

| Netlist | Folded | Flip-flops removed | Static placer |
|---|---|---|---|
| H+EM | 115 EBR read ports, 128 operands, 72 products | 7,000 | EBR overlap at 23 to 29% at iteration 780 on seeds 2 and 3; seed 3 spread them at iteration 812 (seed 2 was stopped); without the column plan 29% after 1,330 iterations (stopped) |
| H+E | 115 EBR read ports | 2,360 | EBR overlap stuck at 18% after 750 iterations |
| H+M | 128 operands, 72 products | 4,640 | EBR overlap 0% at iteration 640 |

With the EBR read ports folded, the placer spread the block RAMs late or
not at all, where every earlier netlist and H+M spread them by about
iteration 640. The
cause inside the placer was not found. The flow folds the multiplier
registers only (`make synth`, `--skip ebr`), and the EBR paths keep their
fabric read registers.

Seed 3 of H+EM did reach 0% EBR overlap at iteration 812, and that
placement routed, but at 67.42 MHz on corr_clk (worst arrival 14.83 ns,
552 late endpoints), against 88.02 MHz for H+M on seed 2 (section 3): with
the read registers inside the EBRs, the placer pulls the block RAMs and
their loads apart. The EBR read ports keep their fabric registers.

## 3 Netlist H+M

H+M was placed and routed on seed 2 with the column plan (`scripts/pnr.sh`
with `NETLIST` set to the folded netlist). It routed in 54 iterations;
every clock but corr_clk met its target and nextpnr reported no hold
violation.

| Netlist | TRELLIS_COMB | TRELLIS_FF | corr_clk | sram_clk | ctrl_clk | Late corr endpoints (over 8.33 / 9 / 10 ns) |
|---|---|---|---|---|---|---|
| R2, seed 4 (section 1) | 62,080 (74%) | 55,264 (66%) | 89.86 | 140.15 | 90.78 | 584 / 236 / 62 |
| H+M, seed 2 | 62,291 (74.5%) | 50,706 (60.6%) | 88.02 | 160.44 | 96.95 | 384 / 169 / 47 |
| H+EM, seed 3 | | | 67.42 | 149.99 | 99.86 | 552 / 251 / 88 |

The multiplier paths are gone from the list, and the late endpoints that
remain are the control decodes of section 1 (`scripts/endpoints.py` on the
run's report): the NCO start's request enables (111), the DSP entry load
(36), the alignment timeline's reset copy (21 set/reset inputs), the lag
arrays' slot_first enables (19), the power stage (18), the NCO lookup
enables (16) and the delay line readers' path_ready (15 and more). A
routing of the same placement with router2's timing-driven rip-up
(`--tmg-ripup`) had not converged after 136 iterations, ripping up 450 to
530 failing nets in each, and was stopped.

## 4 Netlist P2: registered control decodes

The control decodes of sections 1 and 3 were shortened in the RTL
(commits b3169a6 to 46b88aa for steering and the delay line, 049314e to
127ffdf for the track DSP, the alignment unit and the lag arrays; each
commit names the path, its LUT levels and its loads before and after).
Most decodes are now computed a cycle early where the slot schedule leaves
room and registered in copies of 16 to 35 loads each; no latency at a unit
boundary changed, and every top-level case and unit test passed on the
changed RTL. Netlist P2 (`make synth` of commit e4fe900, multiplier
registers folded) has 62,252 TRELLIS_COMB (74.4%) and 52,191 TRELLIS_FF
(62.4%) after packing. It was placed and routed on the four seeds by
`scripts/pnr_seeds.py 2 1 3 4` with the column plan.

| Seed | Placement estimate corr / sram / ctrl | corr_clk | ctrl_clk | sram_clk | fe_up_clk | fe_dn_clk | qspi_sck | mon_clk | Late corr endpoints (over 8.33 / 9 / 10 ns) |
|---|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 74.64 / 129.28 / 61.90 | not routed | | | | | | | |
| 1 | 75.31 / 134.68 / 102.33 | 102.66 FAIL | 104.96 | 150.56 | 126.50 | 169.69 | 134.92 | 201.33 | 110 / 29 / 0 |
| 3 | 88.10 / 127.10 / 64.22 | 91.11 FAIL | 86.47 | 149.84 | 156.40 | 178.35 | 130.68 | 178.99 | 66 / 18 / 4 |
| 4 | 83.97 / 119.37 / 100.25 | 105.01 FAIL | 100.65 | 137.19 | 165.67 | 181.59 | 117.38 | 254.65 | 44 / 13 / 0 |

On seeds 1, 3 and 4 router2 converged (105, 78 and 64 iterations), every
clock but corr_clk met its target, nextpnr reported no hold violation and
`scripts/check_crossings.py` passed. corr_clk rose to 105.01 MHz, the best
of the series, against 93.82 MHz for netlist R, and the late endpoints fell
from 584 (R2, seed 4) to 44, none of them later than 9.52 ns.
On the committed seed 2 router2 fell to 223 overused wires at iteration 32
and rose to 1,962 by iteration 62, and the run was stopped, as seed 1 of
R2 had been in the fourth series.

The endpoints still late on seed 4 are the alignment stream's sample data
(17 endpoints, 9.26 ns at most), the DSP input valid to its FIFO's write
enable (8), the timeline strobe (5), carry paths inside lag cells (5) and
the deviation enables of the alignment stream (3). Seed 1 adds the DSP
header data (20) and the alignment unit's raised flags (16), and seed 3 the
steering model-store read (15, 10.15 ns) and the delay line's out_interval
(10.98 ns), so the remaining paths differ from seed to seed and each is a
decode of two or three LUT levels whose ends the placer puts apart.

The placement picture of seed 4 is `placement-p2-s4.png` (colours as in
`runs/pnr-1/`).

## 5 Netlist P3: held configuration

Netlist P3 (`make synth` of commit 356560d) adds the held configuration
and relock rule (specification 13.5) to P2, with the new ports of the
alignment unit and steering. It has 62,649 TRELLIS_COMB (74.9%) and 52,738
TRELLIS_FF (63.1%) after packing. It was placed and routed on the four
seeds with the column plan (`scripts/pnr.sh` per seed, side by side with
the other runs of the evening, so its times are not comparable).

| Seed | Placement estimate corr / sram / ctrl | corr_clk | ctrl_clk | sram_clk | fe_up_clk | fe_dn_clk | qspi_sck | mon_clk | Late corr endpoints (over 8.33 / 9 / 10 ns) |
|---|---|---|---|---|---|---|---|---|---|
| 3 | 77.14 / 122.09 / 86.63 | 101.06 FAIL | 88.72 | 148.06 | 117.72 | 182.05 | 135.65 | 110.80 | 98 / 24 / 0 |
| 1 | 100.13 / 128.12 / 104.61 | not routed | | | | | | | |
| 2 (committed) | not placed | | | | | | | | |
| 4 | not placed | | | | | | | | |

On seed 1 router2 fell to 102 overused wires at iteration 42 and rose to
1,642 by iteration 80, and the run was stopped. Seeds 2 and 4 were still
in the placer's annealing refinement after 90 minutes, at a low priority
beside the CI run, and were stopped too, so netlist P3 has one routed seed
of four.

On seed 3 every clock but corr_clk met its target, nextpnr reported no
hold violation and `scripts/check_crossings.py` passed. Its late endpoints
are the alignment unit's raised flags (19), carry paths inside lag cells
(13), the alignment stream's sample data (19), slot end and marker load
enables (14), the DSP header data (5) and the snapshot's result registers,
the same kind of short decodes as on P2. The placement picture of seed 3
is `placement-p3-s3.png`.

## 6 Not checked

The placement estimates are nextpnr's and are not timing analyses. Hold is
nextpnr's own check on its one timing model, and no other corner was run.
The runs of this series shared the machine with simulations and with one
another. The fill check of the alignment unit (commit c6a1560) and later
commits were not placed. The folded netlist was not simulated as a whole
image; the folding is checked on the probes of `tb/unit/pack`.
