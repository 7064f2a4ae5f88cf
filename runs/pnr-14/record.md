# Full-image place and route, fourteenth series

## 1 Change

Netlist R14 is the RTL, synthesis script and constraints of commit d7d50e2.
Against R13 (`runs/pnr-13/record.md`) the alignment stream's slip test
registers the differences from the taken and from the pending stamp side
by side with the take itself, and the fill load picks one flag, so the
take decision no longer selects the stamp ahead of the subtraction.
Synthesis gives TRELLIS_COMB 69,610 (83.2%) and TRELLIS_FF 56,664 (67.7%),
136 DP16KD and 72 MULT18X18D.

`make pnr` in a clean checkout of d7d50e2 placed R14 on the committed seed
2 and on seeds 1, 3 and 4 side by side, with the static placer and the
column plan, and routed each with router1. `make ci JOBS=5` of the same
commit ran beside it.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 113.01 FAIL | 115.98 FAIL | 123.52 | 125.91 |
| ctrl_clk | 60.00 | 119.95 | 127.55 | 110.57 | 119.80 |
| sram_clk | 133.35 | 140.90 | 158.58 | 168.72 | 176.90 |
| fe_up_clk | 40.00 | 218.34 | 224.27 | 266.03 | 226.91 |
| fe_dn_clk | 40.00 | 247.34 | 254.58 | 268.53 | 315.16 |
| qspi_sck | 50.00 | 136.87 | 144.30 | 151.61 | 134.23 |
| mon_clk | 77.50 | 110.69 | 97.97 | 101.97 | 105.12 |
| ref_10m | 10.00 | 1154.73 | 968.99 | 1154.73 | 1154.73 |
| placement estimate, corr_clk | | 79.92 | 94.44 | 81.91 | 97.81 |
| SA placement / router1 time | | 618 s / 1,729 s | 717 s / 1,532 s | 739 s / 2,367 s | 509 s / 1,378 s |

    ERROR: Max frequency for clock                '$glbnet$corr_clk': 113.01 MHz (FAIL at 120.00 MHz)   (seed 2)
    Info: Max frequency for clock                '$glbnet$corr_clk': 125.91 MHz (PASS at 120.00 MHz)   (seed 4)

Seeds 3 and 4 meet every clock, with worst corr_clk arrivals of 8.10 and
7.94 ns, and nextpnr reports no hold violation on any seed. All four
seeds placed; none stalled. The committed seed misses corr_clk, so the
release rule is not met.

The late corr_clk endpoints (`scripts/endpoints.py`):

| Seed | Late endpoints | Worst | Paths |
|---|---|---|---|
| 2 | 3 | 8.85 ns | the snapshot's clamp of COH_BLOCKS into the LSR of `blocks` (8.85 ns), an alignment stream's confirm register from the delivery update's next state (8.37 ns), the snapshot's three-term sum into `scaled_blocks` (8.34 ns) |
| 1 | 1 | 8.62 ns | the confirm register, as on seed 2 |

The after_marker register of R13 is off every list.

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on all four seeds (sram to corr at
most 6.26 ns against 7.50 ns, on seed 2). `scripts/io_timing.py` passed
every setup figure (QSPI 3.39, 3.92, 3.24 and 4.10 ns on seeds 2, 1, 3 and
4 against 6.8 ns) and failed every hold figure as before (README known
issue 21), so `make pnr` reports every seed as failed. Bitstreams were
packed on all four seeds.

## 4 Placement

`placement-r14-s2.png` is the placement of the committed seed 2, drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Fix and what was not checked

The confirm register now reads the mapping state itself: after a slot end
the stream is locked only if it was locked, is not faulted, is in range
and has no bad marker, which keeps its provisional flag and sets no
realign. The snapshot registers its clamp compares and splits the scaled
block count into two stages (commit da8d8e9, netlist R15). The routed
netlists were not simulated.
