# Full-image place and route, fifteenth series

## 1 Change

Netlist R15 is the RTL, synthesis script and constraints of commit da8d8e9.
Against R14 (`runs/pnr-14/record.md`) the alignment stream's confirm
register reads the mapping state itself rather than the delivery update's
next state, and the snapshot registers its clamp compares and forms the
scaled block count in two stages. The relock reload mends of d4039c9 are
in the netlist, as in R13 and R14. Synthesis gives TRELLIS_COMB 69,657
(83.3%), TRELLIS_FF 56,673 (67.8%), 136 DP16KD and 72 MULT18X18D.

`make pnr` in a clean checkout of da8d8e9 placed R15 on the committed seed
2 and on seeds 1, 3 and 4 side by side, with the static placer and the
column plan, and routed each with router1. `make ci JOBS=5` of the same
RTL ran beside it and passed.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 127.21 | 121.94 | 134.17 | 108.21 FAIL |
| ctrl_clk | 60.00 | 121.46 | 116.74 | 122.25 | 124.47 |
| sram_clk | 133.35 | 161.11 | 170.18 | 160.28 | 150.29 |
| fe_up_clk | 40.00 | 187.69 | 214.13 | 212.00 | 229.20 |
| fe_dn_clk | 40.00 | 242.13 | 261.99 | 234.47 | 272.78 |
| qspi_sck | 50.00 | 123.67 | 125.82 | 119.90 | 134.05 |
| mon_clk | 77.50 | 110.36 | 98.32 | 100.25 | 100.63 |
| ref_10m | 10.00 | 1154.73 | 1154.73 | 1154.73 | 1154.73 |
| placement estimate, corr_clk | | 97.82 | 95.34 | 94.22 | 70.16 |
| SA placement / router1 time | | 678 s / 1,612 s | 617 s / 1,932 s | 611 s / 1,661 s | 722 s / 1,424 s |

    Info: Max frequency for clock                '$glbnet$corr_clk': 127.21 MHz (PASS at 120.00 MHz)   (seed 2)
    Info: Max frequency for clock                '$glbnet$corr_clk': 134.17 MHz (PASS at 120.00 MHz)   (seed 3)
    ERROR: Max frequency for clock                '$glbnet$corr_clk': 108.21 MHz (FAIL at 120.00 MHz)   (seed 4)

The committed seed 2 and seeds 1 and 3 meet every clock, with worst
corr_clk arrivals of 7.86, 8.20 and 7.45 ns, and nextpnr reports no hold
violation on any seed, so the clock and hold part of the release rule is
met. All four seeds placed and routed; none stalled.

Seed 4 misses corr_clk on 36 endpoints (`scripts/endpoints.py`):

| Last driver | Pin | Late endpoints | Worst |
|---|---|---|---|
| the held copy's count source filter (`source_load`) | CE | 29 | 8.45 ns |
| the monitor's corr release request into a reset copy | LSR | 4 | 9.24 ns |
| a steering result | LSR | 1 | 9.10 ns |
| an alignment stream's lead_valid | CE, DI | 2 | 8.79 ns |

At 7.81 ns (128 MHz) the committed seed lists the count source filter
(7.86 ns, 14 endpoints) and a track NCO's phase (7.84 ns), and seed 1 the
count source filter, lead_valid and two stream enables (up to 8.20 ns).

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on all four seeds (sram to corr at
most 3.12 ns against 7.50 ns). `scripts/io_timing.py` passed every setup
figure (QSPI 2.92, 3.01, 3.39 and 3.89 ns on seeds 2, 1, 3 and 4 against
6.8 ns, front ends 0.21 ns against 18.7 ns) and failed every hold figure as
before, because nextpnr gives the global clock networks 0 ns (README known
issue 21). `make pnr` therefore reports every seed as failed. Bitstreams
were packed on all four seeds.

## 4 Placement

`placement-r15-s2.png` is the placement of the committed seed 2, drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Not met or not checked

The input hold figures at the pins are not found (known issue 21). Seed 4
misses corr_clk. The count source filter is the most common late path
across seeds (known issue 25). The routed netlists were not simulated.
