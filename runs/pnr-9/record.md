# Full-image place and route, ninth series

## 1 Change

Netlist R9 is the RTL, synthesis script and constraints of commit 206acf8
(unchanged in the later commits of this series, which touch documents,
run records and the testbench only). Against R8 it adds the repairs of
`runs/map-tags/record.md`: each track DSP's 16-second status history in
LUT RAM, the late closes of a skipped second and of a relock-pending second,
a third header set, the alignment's held decisions for the second after the
running one, and the monitor's 8-sample PPS filter and relock counting.
Synthesis gives TRELLIS_COMB 68,977 (82.5%, R8 77.7%), TRELLIS_FF 56,142
(67.1%, R8 65.3%), TRELLIS_RAMW 2,447, 136 DP16KD and 72 MULT18X18D.

Three earlier netlists of the series were placed and stopped when the RTL
changed under them. On the one routed seed of 96f467f (seed 1, 113.26 MHz)
the worst corr_clk path was the request pop to swap to swap-count reset of
the track DSP (8.83 ns, 7.53 ns of routing), which 1579f9e takes from a
register. The header store took one DP16KD a track in 1579f9e (140 in the
image), which 297fd2c returns to distributed RAM.

`make pnr` placed R9 with the static placer and the column plan on the
committed seed 2 and seeds 1, 3 and 4 side by side and routed each with
router1. The machine also ran `.ci/run` for the first half hour of
placement, which took about 40 min.

## 2 Clocks

From each seed's `summary.md` (seed 4 had not finished placing when this
record was written; see section 5):

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 |
|---|---|---|---|---|
| corr_clk | 120.00 | 109.75 FAIL | 115.79 FAIL | 125.09 |
| ctrl_clk | 60.00 | 106.72 | 116.65 | 118.67 |
| sram_clk | 133.35 | 174.76 | 157.65 | 155.84 |
| fe_up_clk | 40.00 | 210.00 | 177.94 | 222.37 |
| fe_dn_clk | 40.00 | 242.37 | 242.48 | 260.42 |
| qspi_sck | 50.00 | 141.60 | 134.10 | 145.90 |
| mon_clk | 77.50 | 105.10 | 103.83 | 113.47 |
| ref_10m | 10.00 | 1154.73 | 1154.73 | 1154.73 |
| placement estimate, corr_clk | | 76.85 | 88.63 | 90.52 |
| router1 time | | 2,161 s | 2,024 s | 1,671 s |

    Info: Max frequency for clock                '$glbnet$corr_clk': 125.09 MHz (PASS at 120.00 MHz)   (seed 3)
    ERROR: Max frequency for clock                '$glbnet$corr_clk': 115.79 MHz (FAIL at 120.00 MHz)   (seed 1)

Seed 3 meets every clock with no hold violation reported. The committed
seed 2 misses corr_clk on 9 endpoints of 141,581, all in the snapshot unit
(`result_status`, `blocks` and the `multiplicand` register), worst 9.11 ns;
its placement estimate was the lowest of the three (76.85 MHz). Seed 1 misses
corr_clk by one endpoint of 141,591: the write enable of the track DSP's
request queue entry for `queue_extra` (track 2) at 8.64 ns, 7.34 ns of it
routing from the NCO's lookup flag through the push decision. Seed 3's
worst corr_clk arrival is 7.99 ns.

## 3 Crossings, input pins and resources

`scripts/check_crossings.py` passed on seeds 2, 1 and 3. Into mon the longest
is 7.70 ns to qspi_cs (X17, bound 10.0 ns) and 2.05 ns from corr; corr to
sram 2.44 ns (seed 3) against 7.50 ns, and sram to corr 4.27 ns (seed 3)
and 2.43 ns (seed 1) against 7.50 ns.

`scripts/io_timing.py` passed every setup figure (QSPI 3.15, 3.26 and 3.25 ns
against 6.8 ns, front ends 0.21 ns against 18.7 ns) and failed every hold
figure, which needs the delay of the global clock networks that nextpnr
gives as 0 ns (README known issue 21). Bitstreams were packed on seeds 2,
1 and 3.

## 4 Placement

`placement-r9-s3.png` is the placement of seed 3 drawn by
`scripts/placement_png.py` from its routed netlist.

## 5 Not finished or not checked

Seed 4 was still in the placer's annealing refinement when this record
was written, so `make pnr` had not written `seeds.md`. The committed seed
misses corr_clk, so the release rule (the committed seed and one other) is
not met by R9 whatever seed 4 gives, and the input hold check fails on
every seed as before. The snapshot's late paths were not worked on in this
series. The netlist was not simulated.
