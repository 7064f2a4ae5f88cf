# Full-image place and route, eleventh series

## 1 Change

Netlist R11 is the RTL, synthesis script and constraints of commit 219c712.
Against R10 (`runs/pnr-10/record.md`) it removes the three late corr_clk
paths of R10's seeds 1, 3 and 4 without a change of behaviour: the
alignment tests the outside age against P - 1, P and P + 1 kept beside P by
equality, each alignment stream takes the decision outputs from kept
registers of its own, and the held copy's count source finds its forward
step by equality with its value plus one to three. Synthesis gives
TRELLIS_COMB 69,628 (83.2%), TRELLIS_FF 56,643 (67.7%), TRELLIS_RAMW 2,447,
136 DP16KD and 72 MULT18X18D.

`make pnr` placed R11 with the static placer and the column plan on the
committed seed 2 and on seeds 1, 3 and 4 side by side, and routed each
placed seed with router1. `make ci` ran beside it with six jobs.

## 2 Clocks

From `build/pnr/seeds.md` and each seed's `summary.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | not placed | not placed | 92.38 FAIL | 128.02 |
| ctrl_clk | 60.00 | | | 121.40 | 123.99 |
| sram_clk | 133.35 | | | 179.89 | 134.43 |
| fe_up_clk | 40.00 | | | 228.89 | 213.31 |
| fe_dn_clk | 40.00 | | | 261.64 | 260.62 |
| qspi_sck | 50.00 | | | 150.65 | 133.33 |
| mon_clk | 77.50 | | | 100.07 | 106.77 |
| ref_10m | 10.00 | | | 1154.73 | 968.99 |
| placement estimate, corr_clk | | | | 64.24 | 90.02 |
| SA refinement / router1 time | | | | 794 s / 2,352 s | 722 s / 2,055 s |

    Info: Max frequency for clock                '$glbnet$corr_clk': 128.02 MHz (PASS at 120.00 MHz)   (seed 4)

Seed 4 meets every clock, with a worst corr_clk arrival of 7.81 ns and no
hold violation reported. Seeds 2 and 1 reached the placer's simulated
annealing refinement 15 minutes after the start, printed its fifth
iteration and no line after it; seeds 3 and 4 took 722 and 794 s for all
of their 25 to 27 iterations. Both processes were stopped after 2 h 50 min
of CPU time each, so neither seed has a routed result. The cause was not
found: a debugger showed the main thread running and the worker threads
waiting, in a binary without symbols.

## 3 Seed 3

Seed 3 misses corr_clk by 38 endpoints (`scripts/endpoints.py`), 32 of them
in the data of one alignment stream (worst 10.82 ns). The routed path:

    lanes register            X21/Y59
    mask decode of lane pair 0 X79/Y20   routing 4.54 ns
    data bit's LUT            X27/Y68   routing 4.62 ns

The decode of a lane pair's delivery was packed into the slice of a
`sample_valid` flip-flop, which the far loads of the valid bits had pulled to
the other side of the device, so every data bit's path went there and back.
The four other late endpoints are the enables of the period multiplier
(8.57 ns, the 10-bit not-zero test) and two of the timeline strobe and the
delay line. Commit 8722171 gives the valid bits their own kept copies of the
delivery and marker check flag and the multiplier a registered not-zero
flag; its netlist is R12 (`runs/pnr-12/record.md`).

## 4 Crossings, input pins and resources

`scripts/check_crossings.py` passed on seeds 3 and 4 (sram to corr at most
3.32 ns against 7.50 ns). `scripts/io_timing.py` passed every setup figure
(QSPI 4.23 and 2.77 ns against 6.8 ns, front ends 0.21 ns against 18.7 ns)
and failed every hold figure, which needs the delay of the global clock
networks that nextpnr gives as 0 ns (README known issue 21). Bitstreams
were packed on seeds 3 and 4.

## 5 Placement

`placement-r11-s4.png` is the placement of seed 4, drawn by
`scripts/placement_png.py` from its routed netlist; the committed seed has
no placement to draw.

## 6 Not met or not checked

The release rule is not met by R11: the committed seed was not placed. The
routed netlists were not simulated.
