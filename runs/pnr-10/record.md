# Full-image place and route, tenth series

## 1 Change

Netlist R10 is the RTL, synthesis script and constraints of commit ade6279.
Against R9 it carries the snapshot's registered take and result (the nine
late endpoints of R9 seed 2), the track DSP's second tags from the blocks,
its request queue written a cycle after the push (the late endpoint of R9
seed 1), the header-only map of a second whose only interval is cut, the
decision-slot rule of the alignment, and the relock changes of
`runs/relock-edges/record.md`. Synthesis gives TRELLIS_COMB 69,421 (82%),
TRELLIS_FF 56,492 (67%), TRELLIS_RAMW 2,447, 136 DP16KD and 72 MULT18X18D.

`make pnr` placed R10 with the static placer and the column plan on the
committed seed 2 and seeds 1, 3 and 4 side by side and routed each with
router1. `make ci` ran beside it with six jobs.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 125.85 | 114.69 FAIL | 117.01 FAIL | 111.05 FAIL |
| ctrl_clk | 60.00 | 122.91 | 115.23 | 115.14 | 126.74 |
| sram_clk | 133.35 | 152.00 | 166.00 | 157.06 | 170.27 |
| fe_up_clk | 40.00 | 225.94 | 216.73 | 231.54 | 222.02 |
| fe_dn_clk | 40.00 | 199.80 | 259.40 | 245.52 | 266.10 |
| qspi_sck | 50.00 | 137.59 | 167.22 | 143.06 | 161.03 |
| mon_clk | 77.50 | 108.59 | 98.26 | 94.89 | 103.19 |
| ref_10m | 10.00 | 1154.73 | 1154.73 | 1154.73 | 1154.73 |
| placement estimate, corr_clk | | 91.13 | 95.39 | 87.62 | 87.57 |
| router1 time | | 1,669 s | 1,709 s | 1,558 s | 1,696 s |

    Info: Max frequency for clock                '$glbnet$corr_clk': 125.85 MHz (PASS at 120.00 MHz)   (seed 2)
    ERROR: Max frequency for clock                '$glbnet$corr_clk': 114.69 MHz (FAIL at 120.00 MHz)   (seed 1)

The committed seed meets every clock, with a worst corr_clk arrival of
7.95 ns, and nextpnr reports no hold violation on any seed. The other
three seeds miss corr_clk on few endpoints (`scripts/endpoints.py`):

| Seed | Late endpoints | Worst | Paths |
|---|---|---|---|
| 1 | 1 | 8.72 ns | the alignment's `outside_near`: the 27-bit difference of the outside age and P, then three equality tests |
| 3 | 2 | 8.55 ns | enables of `map_set` and `lead_valid` in one alignment stream |
| 4 | 27 | 9.01 ns | `outside_near` as on seed 1, and 26 enables of the held copy's count source (the 32-bit difference of the corr count and the source, known issue 25) |

The snapshot and the track DSP's queue, the late paths of R9, are off
these lists on every seed.

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on all four seeds. `scripts/io_timing.py`
passed every setup figure (QSPI 2.33, 3.73, 3.06 and 2.90 ns on seeds 2, 1,
3 and 4 against 6.8 ns, front ends 0.21 ns against 18.7 ns) and failed every
hold figure, which needs the delay of the global clock networks that
nextpnr gives as 0 ns (README known issue 21). Bitstreams were packed on
all four seeds.

## 4 Placement

`placement-r10-s2.png` is the placement of the committed seed 2, drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Not met or not checked

The release rule (the committed seed and one of three others) is not met:
only the committed seed meets corr_clk. The next step is the two paths
above: `outside_near` can compare the age with P - 1, P and P + 1 kept
beside P, and the held copy's source can find a forward step by equality
with its value plus one to three. Neither change was run. The routed
netlist was not simulated.
