# Full-image place and route, twelfth series

## 1 Change

Netlist R12 is the RTL, synthesis script and constraints of commit 8722171.
Against R11 (`runs/pnr-11/record.md`) the valid bits of each alignment
stream take their own kept copies of the delivery and marker check flag,
and the period multiplier's step enable reads a registered not-zero flag,
both without a change of behaviour. Synthesis gives TRELLIS_COMB 69,590
(83.2%), TRELLIS_FF 56,652 (67.7%), TRELLIS_RAMW 2,447, 136 DP16KD and
72 MULT18X18D.

`make pnr` in a clean checkout of 8722171 placed R12 with the static placer
and the column plan on the committed seed 2 and on seeds 1, 3 and 4 side by
side and routed each with router1. `make ci` of the same commit ran beside
it with six jobs.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 109.42 FAIL | 122.87 | 126.23 | 116.85 FAIL |
| ctrl_clk | 60.00 | 124.77 | 127.18 | 103.67 | 123.72 |
| sram_clk | 133.35 | 133.35 | 165.95 | 152.79 | 161.47 |
| fe_up_clk | 40.00 | 183.12 | 209.25 | 219.68 | 240.21 |
| fe_dn_clk | 40.00 | 208.42 | 303.77 | 228.47 | 262.81 |
| qspi_sck | 50.00 | 127.84 | 142.90 | 121.80 | 139.08 |
| mon_clk | 77.50 | 110.23 | 109.02 | 104.44 | 111.76 |
| ref_10m | 10.00 | 968.99 | 1154.73 | 1154.73 | 968.99 |
| placement estimate, corr_clk | | 88.14 | 92.42 | 93.88 | 97.23 |
| SA refinement / router1 time | | 864 s / 2,483 s | 1,007 s / 2,631 s | 988 s / 2,364 s | 901 s / 2,250 s |

    ERROR: Max frequency for clock                '$glbnet$corr_clk': 109.42 MHz (FAIL at 120.00 MHz)   (seed 2)
    Info: Max frequency for clock                '$glbnet$corr_clk': 122.87 MHz (PASS at 120.00 MHz)   (seed 1)

Seeds 1 and 3 meet every clock (worst corr_clk arrivals 8.14 and 7.92 ns),
and nextpnr reports no hold violation on any seed. The committed seed 2
misses corr_clk, so the release rule (the committed seed and one of three
others) is not met. sram_clk on seed 2 is 133.35 MHz against its 133.35 MHz
target, no margin. Every seed placed in 14 to 17 minutes of simulated
annealing; none stalled as seeds 1 and 2 of R11 did.

The late corr_clk endpoints (`scripts/endpoints.py`):

| Seed | Late endpoints | Worst | Paths |
|---|---|---|---|
| 2 | 6 | 9.14 ns | track 1's power unit: the request queue's tail through the pop and the extra-map decision into the enable of `host_extra` (3.50 ns of routing to a flip-flop beside the map port) and the reset of the swap select (8.80 ns); an alignment stream's `dev_small` into an enable (8.69 ns) |
| 4 | 6 | 8.56 ns | an alignment stream's change pointer through the 12-bit difference from the taken marker's stamp (`slip_after`) into `fill_lead_map` |

The data mask of R11 seed 3 and the multiplier enable are off every list.

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on all four seeds (sram to corr at most
4.20 ns against 7.50 ns). `scripts/io_timing.py` passed every setup figure
(QSPI 3.95, 3.66, 3.06 and 3.26 ns on seeds 2, 1, 3 and 4 against 6.8 ns,
front ends 0.21 ns against 18.7 ns) and failed every hold figure, which
needs the delay of the global clock networks that nextpnr gives as 0 ns
(README known issue 21). Bitstreams were packed on all four seeds.

## 4 Placement

`placement-r12-s2.png` is the placement of the committed seed 2, drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Not met or not checked

The release rule is not met: the committed seed misses corr_clk by six
endpoints. Next are the paths above: the power unit's select updates, whose
flip-flops sit beside the map port on the other side of the device, and the
stream's slip test, which can be formed from registers a cycle ahead of the
fill load. Neither change was made or run. The routed netlists were not
simulated.
