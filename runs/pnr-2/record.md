# Full-image place and route, second series

## 1 Runs

Every run places and routes the whole image at 128 lags with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8`, `constraints/irc.lpf`, router2) through
`scripts/pnr.sh`, from a netlist of `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`). All
are diagnostic runs with `--timing-allow-fail`. The netlists differ in the lag array and the
resets, as the following table gives.

| Netlist | Commit | Change | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| A | 40ef516 | first series (`runs/pnr-1/record.md`) | 68,335 (81.7%) | 49,796 (59.5%) |
| B | 691679d | staggered dump into one EBR per track | 60,517 (72%) | 55,367 (66%) |
| C | 019b506 | phase and reset carried down the cells | 60,676 (72%) | 55,786 (66%) |
| D | 165cd7c | no constant on the cells' carry and RAM inputs | 60,919 (72%) | 55,786 (66%) |
| E | c7ecbcc | a registered corr reset copy per unit | 60,940 (72%) | 56,095 (67%) |

Every netlist uses 120 of 208 DP16KD, 72 of 156 MULT18X18D, 142 of 365 TRELLIS_IO and 2 of
4 EHXPLLL. The runs are given in the following table. The Fmax figures are nextpnr's
estimates after placement, and "overuse" is router2's count of overused wires.

| Run | Netlist | Placement | corr_clk | sram_clk | Router2 outcome |
|---|---|---|---|---|---|
| b | B | static, seed 1 | 66.9 MHz | 112.8 MHz | overuse 15,150 at iteration 11, rising at 15, stopped |
| f | C | static, seed 1 | | | 26,157 at iteration 9, stopped |
| g | C | heap, lag arrays in stripes | | | no legal place for a lag cell flip-flop, nextpnr stopped |
| h | C | static, lag arrays in stripes | | | strict legalisation did not finish in 20 min, stopped |
| n2 | D | static, seed 2 | 63.8 MHz | 108.3 MHz | 26,519 at iteration 10, stopped |
| n5 | D | static, seed 1, hard blocks in stripes | 68.4 MHz | 90.1 MHz | 5,210 at iteration 16, 19,203 at 29, stopped |
| n7 | D | as n5, seed 2 | | | 8,015 at iteration 13, 13,086 at 22, stopped |
| n8 | D | as n5, seed 3 | 67.5 MHz | | 8,957 at iteration 14, 10,923 at 18, stopped |
| n13 | E | as n5 | 76.4 MHz | 77.2 MHz | 14,432 at iteration 9, 17,362 at 15, stopped |
| n25 | E | as n5, seed 5 | 70.5 MHz | 90.1 MHz | 9,409 at iteration 14, 18,941 at 22, stopped |
| n12, n14 | E | as n5, seeds 1 and 2, `--no-tmdriv` | | | the analytic placer did not settle in 40 min, stopped |
| n24, n26 | E | as n5, seeds 4 and 6 | | | strict legalisation did not finish in 30 min, stopped |
| r1, r3 | E | static, lanes and power on fixed rows of their quarter | | | the analytic placer did not settle in 30 min, stopped |
| D1alt | D | as n5, `--router2-alt-weights` | 68.4 MHz | 90.1 MHz | 3,836 at best, 4,400 to 5,200 from iteration 110 to 440, stopped |
| D2alt | D | as D1alt, seed 2 | 61.6 MHz | 115.2 MHz | 6,053 at best in 228 iterations, stopped |
| D3alt | D | as D1alt, seed 3 | 67.5 MHz | 103.4 MHz | 6,443 at best in 260 iterations, stopped |
| A1 | E | as D1alt | 76.4 MHz | 77.2 MHz | 10,142 at best in 109 iterations, stopped |
| A5 | E | as D1alt, seed 5 | 70.5 MHz | 90.1 MHz | 6,828 at best in 133 iterations, stopped |

Router1 on the placement of n5 (run n9) still had 290,361 of about 400,000 arcs to route
after 140,000 iterations and was stopped. With the default weights router2's overuse fell
for 13 to 16 iterations and then rose on every run. The alternate weights use about 5% fewer
wires and keep falling for longer, but they too level off, at 3,800 to 5,200 overused wires
on the best placement:

    Info:     iter=433 wires=1497431 overused=4637 overuse=4640 archfail=NA A heap placement with a density limit of 0.75 gave
a placed wirelength 30% above the static placer's and was stopped.

## 2 Cause

Router2 writes a heat map of its overused wires by tile and by net (`--router2-heatmap`).
On netlist C the most congested net was the ground net with 409 overused wires, then the
corr reset with 308 and the ctrl reset with 185. After packing, 28,368 LUT and RAM inputs
hung on the ground net and 5,906 on the supply net, because nextpnr keeps a carry cell's
constant inputs and routes them from one driver across the device. Nearly all came from the
lag cells: the unused operands of the carry chains, the constant address bits of each ring
RAM and its write enable. The corr reset reached 21,075 flip-flops on netlist B and 10,383 on
C.

The tile map showed a band of overuse eight rows high around row 58 across the whole
width. That row holds a third of the multipliers, and the placer had put 48 of the 72
there, with the four multipliers of one rotator lane up to 55 columns apart. The other
overuse was spread over the upper half of the device, where the SRAM delay line, the host
port and the alignment meet the tracks.

## 3 Fixes

Netlist D ties every carry input that its LUT function ignores to a signal the cell already
uses, lets a segment's carry start depend on one input only, and addresses each ring by the
phase on all four address bits with the idle phase as the write enable. The ground net then
has 2,568 sinks and the supply net 402. Netlist E gives every corr-domain unit its own
registered reset copy. The floorplan option (`make pnr FLOORPLAN=1`, `syn/floorplan.py`)
keeps each track's multipliers and block RAMs in one quarter of the columns and leaves
everything else to the placer. It legalises, where stripes of whole tracks or of the lag
arrays did not, and it brought the best overuse from 15,150 to 5,210, and to 3,836 with
router2's alternate weights.

## 4 Open

No run has finished routing, so there is no routed Fmax, hold report, bitstream or crossing
check yet. The picture (`placement.png`, colours as in `runs/pnr-1/`) is the placement of
D1alt, repeated with the same netlist, seed and floorplan and `--no-route`, which gives the
same estimates (68.35 MHz corr_clk, 90.11 MHz sram_clk). Each DSP now sits in its quarter,
but the lag array of track 1 (light red) lies at the bottom left, far from its DSP (light
blue) at the top of the second quarter, and the host port (cyan) and alignment (green)
crowd the upper right. The last heat maps put the remaining overuse in the upper right
quarter, where the host port, its map readout from the four tracks and the ctrl reset meet
the DSPs of tracks 2 and 3, so the next change is there: the map readout and the host
registers are the densest logic left outside the tracks. The placement estimates of corr_clk (64 to 76 MHz) and sram_clk (77 to 112 MHz)
are far below 120 and 133.33 MHz although every unit meets 160 and 178 MHz alone, so the
critical paths are long routes between units or across spread units. They will be read from
the first routed report.
