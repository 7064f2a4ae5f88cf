# Full-image place and route, thirteenth series

## 1 Change

Netlist R13 is the RTL, synthesis script and constraints of commit 725cd0c.
Against R12 (`runs/pnr-12/record.md`) it carries the relock reload mends of
d4039c9 (the held count is loaded only after a relock reset, and the corr
count clears two edges after its reset asserts) and three timing changes
of 725cd0c: the power unit's select updates a cycle after registered
decisions, the alignment stream's confirm test from a register loaded at
the slot end, and its slip test from a registered difference (after_marker)
that took the stamp of a take at the same edge. Synthesis gives
TRELLIS_COMB 69,601 (83.2%), TRELLIS_FF 56,660 (67.7%), 136 DP16KD and
72 MULT18X18D.

`make pnr` in a clean checkout of 725cd0c placed R13 with the static placer
and the column plan on the committed seed 2 and on seeds 1, 3 and 4 side by
side and routed each with router1. `make ci JOBS=5` of the same commit,
with the unit run scripts of 86b3c3a, ran beside it and passed.

## 2 Clocks

From `build/pnr/seeds.md`:

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| corr_clk | 120.00 | 101.83 FAIL | 116.51 FAIL | no report | 119.83 FAIL |
| ctrl_clk | 60.00 | 112.23 | 119.13 | no report | 118.74 |
| sram_clk | 133.35 | 160.57 | 167.25 | no report | 157.93 |
| fe_up_clk | 40.00 | 263.71 | 159.59 | no report | 178.51 |
| fe_dn_clk | 40.00 | 235.24 | 283.85 | no report | 244.02 |
| qspi_sck | 50.00 | 120.89 | 136.61 | no report | 117.65 |
| mon_clk | 77.50 | 97.06 | 105.64 | no report | 103.41 |
| ref_10m | 10.00 | 1154.73 | 1154.73 | no report | 1154.73 |
| placement estimate, corr_clk | | 88.55 | 94.28 | | 101.33 |
| SA placement / router1 time | | 933 s / 1,296 s | 700 s / 1,501 s | | 929 s / 1,628 s |

    ERROR: Max frequency for clock                '$glbnet$corr_clk': 101.83 MHz (FAIL at 120.00 MHz)   (seed 2)
    ERROR: Max frequency for clock                '$glbnet$corr_clk': 119.83 MHz (FAIL at 120.00 MHz)   (seed 4)

Seed 3 wrote its last placer line (iteration 5 of the refinement) 15
minutes into the placement and nothing in the 32 minutes after it, as
seeds 1 and 2 of R11 did, and was stopped. Every other clock passes on
seeds 1, 2 and 4, and nextpnr reports no hold violation.

The late corr_clk endpoints (`scripts/endpoints.py`) are one to two on
each seed, all the D input of the new after_marker register:

| Seed | Late endpoints | Worst | Path |
|---|---|---|---|
| 2 | 1 | 9.82 ns | take decision (phase, decide, fault, marker and PPS flags) into the stamp select, then the 12-bit subtraction into after_marker |
| 1 | 2 | 8.58 ns | the same |
| 4 | 1 | 8.35 ns | the same |

The power unit's select updates, the stream's dev_small enable and the
slip test into fill_lead_map, R12's late paths, are off every list. At
7.81 ns (128 MHz) seed 2 and seed 4 list only after_marker, and seed 1
adds the held copy's count source enable (8.04 ns, 50 endpoints) and a
power unit's status hit (8.07 ns).

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on seeds 1, 2 and 4 (sram to corr at
most 4.77 ns against 7.50 ns). `scripts/io_timing.py` passed every setup
figure (QSPI 4.67, 3.85 and 3.23 ns on seeds 2, 1 and 4 against 6.8 ns,
front ends 0.21 ns against 18.7 ns) and failed every hold figure as before
(README known issue 21). Bitstreams were packed on seeds 1, 2 and 4.

## 4 Placement

`placement-r13-s2.png` is the placement of the committed seed 2, drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Fix and what was not checked

The take decision no longer selects the stamp ahead of the subtraction.
The differences from the taken and from the pending stamp are registered
side by side with the take itself, and the fill load picks one flag
(commit d7d50e2, netlist R14). The routed netlists were not simulated.
