# Full-image place and route, fourth series

## 1 Netlists

Every run places and routes the whole image at 128 lags with nextpnr-ecp5
0.11.1 (`--85k --package CABGA381 --speed 8`, `constraints/irc.lpf`) from a
netlist of Yosys 0.69 (`synth_ecp5 -nowidelut`, `make synth`). The counts
of the following table are nextpnr's after packing, and the set/reset
figures come from `scripts/reset_stats.py` on the synthesized netlist.

| Netlist | Commit | Change | TRELLIS_COMB | TRELLIS_FF | FFs with set/reset | Largest set/reset net | EBR |
|---|---|---|---|---|---|---|---|
| F2 | d429e75 | end of the third series (`runs/pnr-3/record.md`) | 60,897 (72.8%) | 56,927 (68.1%) | 32,908 | 3,138 | 120 |
| R | 5527c0b | reset plan in every unit, steering models in distributed RAM, per-track host and steering registers, SRAM command stage and clock-stop reset, snapshot wired in | 62,104 (74.3%) | 55,256 (66.1%) | 11,188 | 90 (64 for a reset) | 136 |

Both use 72 of 156 MULT18X18D. Netlist R is the first with all 136 EBR of
the plan, the snapshot's 16 included.

## 2 Placers and plans on netlist F2

The static placer's strict legalisation had stalled on many plans in the
third series. These runs placed F2 (seed 2, placement only) to compare the
placers and to try plans that give every unit a region (`syn/floorplan.py`,
plans `full`, `wide`, `units` and `free`).

| Run | Placer | Plan | Outcome |
|---|---|---|---|
| pH2col | heap | columns | no analytic iteration finished in 80 min; stopped |
| pH2full | heap | full | stopped after 42 min with "Unable to find legal placement for cell '$nextpnr_CCU2C_394$CCU2_COMB0' ... after 196714707 attempts" |
| pS2full | static | full | strict legalisation did not finish in 32 min; stopped |
| pS2wide | static | full+wide (tracks 8 columns into their neighbours) | strict legalisation did not finish in 20 min; stopped |
| pS2units | static | units (columns, and the delay line, host and capture regions) | strict legalisation did not finish in 46 min; stopped |
| pS2ff | static | full+free (carry chains unconstrained) | strict legalisation did not finish in 20 min; stopped |

The heap placer did not place the image with either plan, so the static
placer stays. With the static placer, every plan that constrains more than
the hard blocks stalled in strict legalisation. Leaving the carry chains
unconstrained (half of the 120,244 packed cells are CCU2 halves) did not
help, so the chains are not the cause. The two flip-flops of an ECP5
slice share clock, set/reset and enable, so each distinct set/reset net
needs slices of its own, and in a small region the 415 set/reset nets of
F2 may leave too few legal sites (reasoned, not measured).

## 3 Netlist R, column plan, four seeds

Netlist R was placed and routed by `scripts/pnr_seeds.py 2 1 3 4` (the
`make pnr` flow of commit 0917665, `FLOORPLAN=1`): no `--timing-allow-fail`
in the routing run, router2 with the image's settings. Strict legalisation
finished on all four seeds, where F2 had failed it on seed 1. Every seed
routed (router2 converged in 47 to 73 iterations, 800 to 866 s), and its
bitstream was written. All clocks but corr_clk meet their targets on all
four seeds, and nextpnr reports no hold violation.

| Seed | Placement estimate corr / sram / ctrl | corr_clk | ctrl_clk | sram_clk | fe_up_clk | fe_dn_clk | qspi_sck | mon_clk | ref_10m |
|---|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 75.37 / 116.82 / 77.74 | 93.82 FAIL | 89.56 | 145.26 | 163.35 | 185.12 | 133.48 | 208.81 | 1154.73 |
| 1 | 81.47 / 115.29 / 62.46 | 89.79 FAIL | 81.59 | 139.98 | 149.16 | 161.66 | 108.81 | 221.93 | 1154.73 |
| 3 | 84.85 / 148.30 / 101.08 | 86.11 FAIL | 99.90 | 144.03 | 181.16 | 174.37 | 101.33 | 241.55 | 1154.73 |
| 4 | 70.13 / 135.65 / 99.51 | 81.41 FAIL | 103.03 | 151.68 | 136.65 | 159.08 | 125.41 | 209.73 | 733.68 |

Targets (MHz): corr_clk 120, ctrl_clk 60, sram_clk 133.33, fe_up_clk and
fe_dn_clk 40, qspi_sck 50, mon_clk 62, ref_10m 10.

Against run fK of the third series (F2, seed 2, the only seed that routed),
corr_clk rose from 73.72 to 93.82 MHz, sram_clk from 128.57 to 145.26 MHz
and ctrl_clk from 61.60 to 89.56 MHz on the committed seed.
`scripts/check_crossings.py` passes on all four seeds (seed 2: closest pair
corr to sram, 3.24 of 7.50 ns).

The worst corr_clk path of each seed (nextpnr's critical path report):

| Seed | Path | Delay | Routing |
|---|---|---|---|
| 2 | track 1's slot strobe through two LUTs to the clock enables of the lag array's finished tags, which sit by the track's readout (40,50) -> (89,19) | 10.66 ns | 9.90 ns |
| 1 | the monitor's corr release stage through its inverter to track 1's DSP reset copy, (122,25) -> (53,27) | 11.14 ns | 10.27 ns |
| 3 | the delay line's out_interval register through one LUT to the clock enables of its held steering values, (54,64) -> (87,17) -> (64,23) | 11.61 ns | 11.04 ns |
| 4 | the monitor's corr release stage through its inverter to steering's reset copy for track 3, (124,23) -> (95,8) | 12.28 ns | 11.42 ns |

Two of the four are the corr reset's first level, which runs from the
monitor at the right edge to thirteen unit copies all over the device in
one cycle. The others are enables with a wide fan-out whose loads the
placer spreads. The placement picture of seed 2 is
`placement-s2.png` (colours as in `runs/pnr-1/`): only the hard blocks are
held to their columns, and each track's logic spreads over about half the
device's width.

Netlist R with the plans full, units and dsp (the columns plan with each
track's DSP logic in its column) stalled in strict legalisation again
(stopped after 25 to 30 min).

## 4 Netlist R2: reset spread level and registered finished enable

From the worst paths of section 3, commit 8d053a0 changed two things.
The corr reset passes one more registered level at the top, four copies
that each serve one part of the device, so no single cycle has to carry
the release from the monitor to every unit copy; the corr ports now
release on edge R + 2. The lag array loads its finished tags from a
registered enable one cycle after the last slot, which the read lead of
10 cycles leaves room for (unit lockstep and main_path pass on that
commit). Netlist R2 (`make synth` of 8d053a0) has 55,458 flip-flops, 11,196
with a set/reset, 587 set/reset nets and the same primitives as R. It was
placed and routed as in section 3.

| Seed | Placement estimate corr / sram / ctrl | corr_clk | ctrl_clk | sram_clk | fe_up_clk | fe_dn_clk | qspi_sck | mon_clk | ref_10m |
|---|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 69.53 / 136.82 / 101.78 | 78.86 FAIL | 97.28 | 159.69 | 134.84 | 168.52 | 141.02 | 175.04 | 1154.73 |
| 1 | 83.15 / 115.11 / 99.30 | not routed | | | | | | | |
| 3 | 76.81 / 133.40 / 82.19 | 82.54 FAIL | 93.48 | 151.19 | 146.24 | 178.83 | 116.63 | 188.96 | 1154.73 |
| 4 | 73.02 / 132.33 / 79.23 | 89.86 FAIL | 90.78 | 140.15 | 157.23 | 176.55 | 122.29 | 210.13 | 1154.73 |

Router2 converged on seeds 2, 3 and 4 (93, 52 and 51 iterations, 898, 676
and 712 s). On seed 1 it fell to 1,057 overused wires at iteration 18 and
rose to 4,812 at iteration 36, and the run was stopped, so this netlist
routed on three seeds of four. On the routed seeds every other clock meets
its target, nextpnr reports no hold violation, and
`scripts/check_crossings.py` passes.

Neither changed path is the worst on any seed now, but corr_clk did not
rise: the placements differ from those of section 3, and the next paths
limit.

| Seed | Path | Delay | Routing |
|---|---|---|---|
| 2 | the fe_up stream's marker check through deliver_now to the sample data registers of the alignment unit: (31,59) -> (101,24) -> (68,48) | 12.68 ns | 11.57 ns |
| 3 | the same path, (45,68) -> (102,25) -> (80,25) | 12.12 ns | 11.00 ns |
| 4 | track 0's block_last through new_block and the NCO's start to the clock enables of its request registers, (34,21) -> (66,41) -> (33,35) -> (76,35) | 11.13 ns | 9.83 ns |

Both are control decodes of two to five LUT levels whose cells the placer
puts far apart, because the unit's registers spread over half the device:
the alignment stream's deliver_now feeds the sample registers of four
beams, and a track DSP's block start reaches the NCO and its 32-bit
request registers. `scripts/placed_paths.py` on the placement of section 3
(seed 2) listed the same two paths among the worst estimates, so they are
not new. The next change is to register deliver_now and the DSP's block
start at their loads, as the finished enable was, and to keep each unit's
logic together; region plans did not legalise (section 2 and 3).

The placement picture of seed 2 is `placement-s2b.png`.

## 5 Not checked

The placement estimates are nextpnr's and are not timing analyses. Hold
is nextpnr's own check on its one timing model, and no other corner was
run. The runs of sections 3 and 4 share the machine with simulations and
with one another, so their times are not comparable with earlier series.
The netlists of sections 3 and 4 do not include the later changes of the
reset fixes and the snapshot cancel (commits df58094 and later), which
were not placed.
