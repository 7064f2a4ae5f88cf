# Full-image place and route, seventh series

## 1 Runs

The netlist R7 is the image at commit 3c1a2d6, whose RTL, synthesis
script and constraints are unchanged up to the commit that adds this
record. It holds every repair of this series: the SRAM request buffer of
four, the track DSP's status copies, relock close and map hold, the
alignment's taken markers and slip re-mapping, the monitor's registered
levels and held count, the reset-free clock status, mon_clk timed at
77.5 MHz and the QSPI pins into flip-flops only. It was synthesized on
this machine and placed and routed by `make pnr` (nextpnr-ecp5 0.11, the
column plan `FLOORPLAN=1`, the static placer, no allow-fail option) on the
committed seed 2 and seeds 1, 3 and 4 side by side, one process each. The
runs are named r7-sN.

| Seed | Placed | Routed | corr_clk MHz | Result |
|---|---|---|---|---|
| 2 (committed) | 75.34 MHz estimate | did not converge: lowest 31 overused wires at router2 iteration 74, 596 at iteration 343, stopped after 32 min of routing | no report | FAIL |
| 1 | 92.12 MHz estimate | routed, bitstream packed | 91.89 | FAIL (corr_clk) |
| 3 | 62.98 MHz estimate | did not converge: lowest 151 overused wires at iteration 42, 1,210 at iteration 163, stopped after 32 min of routing | no report | FAIL |
| 4 | 83.58 MHz estimate | routed, bitstream packed | 85.43 | FAIL (corr_clk) |

Seeds 2 and 3 were stopped by hand when their overuse had risen for more
than 250 and 120 iterations from its lowest point, as on the committed seed
in every earlier series. `make pnr` reported: "Result: FAIL (committed seed
fails, 0 of 3 others pass)". Placement took about 15 min and routing about
8 min on the two seeds that routed (file times of their logs).

## 2 Clocks of the routed runs

From `build/pnr/seedN/summary.md`, nextpnr's final timing analysis:

| Clock | Target MHz | r7-s1 | r7-s4 |
|---|---|---|---|
| corr_clk | 120.00 | 91.89 FAIL | 85.43 FAIL |
| ctrl_clk | 60.00 | 91.38 | 78.84 |
| sram_clk | 133.35 | 154.06 | 133.67 |
| fe_up_clk | 40.00 | 151.42 | 198.22 |
| fe_dn_clk | 40.00 | 173.73 | 206.78 |
| qspi_sck | 50.00 | 103.65 | 126.74 |
| mon_clk | 77.50 | 92.06 | 86.47 |
| ref_10m | 10.00 | 1154.73 | 1154.73 |

Hold: 0 violations reported by nextpnr on both (it prints a count only
when there are violations).

corr_clk endpoints later than 8.33 ns (`scripts/endpoints.py`):

| Run | > 8.33 ns | > 9 ns | > 10 ns | > 11 ns | worst | Units with most late endpoints |
|---|---|---|---|---|---|---|
| r7-s1 | 137 | 40 | 7 | 0 | 10.88 ns | align.g_fe[n] 69, steer.g_track[n] 16, align.timing 12, track[n].correlator 5, delay_line.core 4 |
| r7-s4 | 102 | 29 | 1 | 1 | | track[n].dsp 57, track[n].correlator 25, delay_line.core 7, steer.g_track[n] 6 |

As in the earlier series the late endpoints are spread over units and
differ from seed to seed.

## 3 Crossings and input pins

`scripts/check_crossings.py` passed on both routed runs. The longest
crossing into mon is 2.32 ns on r7-s1 and 3.30 ns on r7-s4 (ctrl to mon)
against 12.9 ns; the tightest bounded pair is corr to sram, 6.00 ns
(r7-s1) and 5.15 ns (r7-s4) against 7.50 ns, and mon to qspi_cs (CS#
setup) 6.93 ns and 7.33 ns against 10.00 ns.

`scripts/io_timing.py`:

| Interface | Figure | r7-s1 | r7-s4 | Bound |
|---|---|---|---|---|
| qspi | setup at the pins | 2.23 ns (qspi_io[3]) | 3.17 ns (qspi_io[0]) | 6.80 ns |
| fe_up, fe_dn | setup at the pins | 0.21 ns | 0.21 ns | 18.70 ns |
| qspi | hold at the pins | not found | not found | 8.80 ns |
| fe_up, fe_dn | hold at the pins | not found | not found | 1.70 ns |

The hold figures need the delay of each global clock network to its
loads, which nextpnr 0.11 gives as 0 ns, so the check fails on both runs.

## 4 Resources (r7-s1)

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 64983 | 83640 | 77.7% |
| TRELLIS_FF | 54575 | 83640 | 65.2% |
| TRELLIS_RAMW | 2167 | 10455 | 20.7% |
| DP16KD | 136 | 208 | 65.4% |
| MULT18X18D | 72 | 156 | 46.2% |
| IOLOGIC | 64 | 224 | 28.6% |
| SIOLOGIC | 59 | 141 | 41.8% |
| TRELLIS_IO | 142 | 365 | 38.9% |
| EHXPLLL | 2 | 4 | 50.0% |
| OSCG | 1 | 1 | 100.0% |

The logic share rose from 74.4% (netlist P2, `runs/pnr-5/record.md`) to
77.7% with the repairs of this series.

## 5 Placement

`placement-r7-s1.png` is the placement of r7-s1 drawn by
`scripts/placement_png.py` from its routed netlist.

## 6 router1 on the same placements

The placements of all four seeds were routed again with router1
(`ROUTE_ONLY=1 ROUTE_SETTINGS=router=router1 scripts/pnr.sh N`, the other
settings unchanged). Two router2 runs on seeds 2 and 3 with the history
weight doubled (`router2/histCongWeight=2.0`) were stopped after 151 and
123 iterations at 3,657 and 3,568 overused wires, worse than the default
weights.

| Seed | Router1 time | corr_clk MHz | > 8.33 ns | Worst | Other clocks | Crossings | QSPI setup |
|---|---|---|---|---|---|---|---|
| 1 | 517 s | 122.49 pass | 0 | 8.16 ns | all pass | pass, into mon 2.45 ns | 2.70 ns |
| 2 | 550 s | 111.05 FAIL | 29 | 9.01 ns | all pass | pass, into mon 1.65 ns | 2.16 ns |
| 3 | 575 s | 89.22 FAIL | 18 | 11.21 ns | all pass | pass, into mon 2.37 ns | 2.11 ns |
| 4 | 548 s | 118.26 FAIL | 3 | 8.46 ns | all pass | pass, into mon 3.47 ns | 2.98 ns |

Every run reported no hold violation, and the input pin check failed on
the hold figures as in section 3. On r7-s1 with router1 every clock met
its target, corr_clk for the first time on the full image:

    Info: Max frequency for clock                '$glbnet$corr_clk': 122.49 MHz (PASS at 120.00 MHz)

The late endpoints of seeds 2 to 4 are mostly the map hold counter of the
track DSPs, whose 16-bit compare fed its own reset and increment:

    | track[#].dsp.u_power.since_swap_TRELLIS_FF_Q_#_DI_LUT#_Z | DI | 15 | 9.01 |

The next netlist registers that compare, and the flow routes with router1
from then on (specification 11.5).
