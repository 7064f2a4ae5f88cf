# Full-image place and route, eighth series

## 1 Change

Section 6 of `runs/pnr-7/record.md` showed two causes of the corr_clk
misses of netlist R7. router2 with the flow's settings routed the critical
paths long (91.89 and 85.43 MHz on seeds 1 and 4) or did not converge
(seeds 2 and 3), while router1 on the same placements reached 122.49,
111.05, 89.22 and 118.26 MHz. On seeds 2 to 4 the late endpoints with
router1 were mostly the map hold counter of the track DSPs
(`since_swap`), whose 16-bit compare with all ones fed its own clear and
increment.

Netlist R8 (commit 2c00944) registers that compare as `hold_over`, which
equals `since_swap == '1` in every cycle (the invariant is checked by a
simulation-only `$error` in `dsp_power.sv`; the DSP unit bench and the
cases pps_step_late, relock_after_pps, relock_after_pps_long, pps_step and
smoke passed on it before the run). The flow routes with router1 from this
commit (`scripts/route_settings.py`, specification 11.5).

`make pnr` placed R8 with the static placer and the column plan on the
committed seed 2 and seeds 1, 3 and 4 side by side, and routed each with
router1. Placement took about 11 min, routing 1,130 to 2,032 s.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 122.93 | 119.40 FAIL | 119.70 FAIL | 126.66 |
| ctrl_clk | 60.00 | 125.80 | 113.79 | 119.26 | 109.87 |
| sram_clk | 133.35 | 173.34 | 153.26 | 161.21 | 158.76 |
| fe_up_clk | 40.00 | 183.96 | 213.45 | 186.53 | 178.03 |
| fe_dn_clk | 40.00 | 243.19 | 261.16 | 252.27 | 276.78 |
| qspi_sck | 50.00 | 141.16 | 154.04 | 159.74 | 146.54 |
| mon_clk | 77.50 | 104.57 | 96.44 | 117.62 | 113.16 |
| ref_10m | 10.00 | 1154.73 | 1154.73 | 1154.73 | 1154.73 |
| placement estimate, corr_clk | | 90.57 | 81.09 | 88.10 | 92.65 |
| router1 time | | 2,032 s | 1,130 s | 1,259 s | 1,139 s |

    Info: Max frequency for clock                '$glbnet$corr_clk': 122.93 MHz (PASS at 120.00 MHz)   (seed 2)
    Info: Max frequency for clock                '$glbnet$corr_clk': 126.66 MHz (PASS at 120.00 MHz)   (seed 4)

Every clock meets its target on the committed seed and on seed 4. Seeds 1
and 3 miss corr_clk by one endpoint each: the snapshot's `result_missed`
reset at 8.38 ns and the alignment's `outside_near` at 8.35 ns. nextpnr
reported no hold violation on any seed.

corr_clk endpoints (`scripts/endpoints.py`):

| Seed | Endpoints | Worst | > 8.33 ns |
|---|---|---|---|
| 2 | 133,046 | 8.14 ns | 0 |
| 1 | 133,045 | 8.38 ns | 1 |
| 3 | 133,040 | 8.35 ns | 1 |
| 4 | 133,038 | 7.89 ns | 0 |

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on all four. The longest crossing
into mon is 3.53 ns (seed 2), 2.40 ns (1), 4.82 ns (3) and 2.80 ns (4)
against 12.9 ns, and corr to sram 3.36, 2.79, 4.30 and 4.22 ns against
7.50 ns.

`scripts/io_timing.py` passed every setup figure (QSPI 3.78, 3.21, 2.48
and 2.94 ns against 6.8 ns; front ends 0.21 ns against 18.7 ns) and failed
every hold figure, which needs the delay of the global clock networks that
nextpnr gives as 0 ns. That check alone makes `make pnr` report:

    Result: FAIL (committed seed fails, 0 of 3 others pass)

Resources of seed 4: TRELLIS_COMB 64,961 (77.7%), TRELLIS_FF 54,579
(65.3%), TRELLIS_RAMW 2,167, DP16KD 136, MULT18X18D 72, IOLOGIC 64,
SIOLOGIC 59, TRELLIS_IO 142, EHXPLLL 2, OSCG 1. Bitstreams were packed on
all four seeds.

## 4 Placement

`placement-r8-s4.png` is the placement of seed 4 drawn by
`scripts/placement_png.py` from its routed netlist.
