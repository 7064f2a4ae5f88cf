# Full-image place and route, third series

## 1 Netlists

Every run places and routes the whole image at 128 lags with nextpnr-ecp5
0.11.1 (`--85k --package CABGA381 --speed 8`, `constraints/irc.lpf`) from
a netlist of Yosys 0.69 (`synth_ecp5 -nowidelut`). All runs are diagnostic
runs with `--timing-allow-fail`. The netlists are given in the following
table; the counts are nextpnr's after packing.

| Netlist | Commit | Change | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| E | c7ecbcc | end of the second series (`runs/pnr-2/record.md`) | 60,940 (72%) | 56,095 (67%) |
| F | 3b7687d | a kept register copy of every track input, status included | 60,902 (72%) | 57,751 (69%) |
| F2 | d429e75 | as F, the status read directly | 60,897 (72%) | 56,927 (68%) |
| H | d429e75 | F2 synthesized with every unit kept apart (`make synth-hier`) | 61,123 (73%) | 57,041 (68%) |
| G | 0476665, before its last edit | as F2, the timeline in two kept copies and steering's stages per track, with the copies written as elements of one array | 60,931 (72%) | 56,962 (68%) |
| G' | 0476665 | G as committed: each copy in its own register, which Icarus accepts; 18 more LUT4 than G | 60,949 (72%) | 56,962 (68%) |

Every netlist uses 120 of 208 DP16KD, 72 of 156 MULT18X18D, 142 of 365
TRELLIS_IO and 2 of 4 EHXPLLL.

## 2 Cause found in the placement of netlist E

`scripts/placed_paths.py` estimates path delays from a placed netlist with
the placer's distance formula (it is not a timing analysis; the script's
header gives the model). On the placement of netlist E
(seed 1, `FLOORPLAN=1`, `--no-route`), whose corr_clk estimate is nextpnr's
76.41 MHz, the worst estimated corr_clk paths ran through logic that
synthesis had merged across tracks or units: one correlator's `slot_first`
logic loaded the register enables of the other three tracks (14.5 to
16.5 ns), and the timeline decode that steering and the delay line's
readers share ran from the alignment unit across the device (16.9 ns).
The four tracks took one timeline, and identical control logic fed by one
net is merged by synthesis into one copy. Nets whose loads lay in more than
one track carried 18% of the placement's total source-to-load distance.

Netlist F gives every track its own kept register copy of what it reads
(two stages for the timeline, samples and steering values, one for the
frame values), so no logic is shared between tracks (specification,
section 9.2). On the placement of netlist F2 (seed 2) the nets spanning
tracks carry 15% of that distance, and the rest of them are the reset nets
and the host's receiver reset.

## 3 Runs

Placement runs use the static placer and `syn/floorplan.py`; the plan is
named in the table (`columns` is the image's plan, the others are the
variants of `FLOORPLAN`). The Fmax figures are nextpnr's estimates after
placement. "Overuse" is router2's count of overused wires, given as the
lowest count reached and the iterations run; every routing run was stopped
by hand.

| Run | Netlist | Placement | corr_clk | sram_clk | ctrl_clk | Routing | Overuse, lowest (iterations) |
|---|---|---|---|---|---|---|---|
| pE | E | columns, seed 1 | 76.41 | 77.15 | 45.13 | router2, default weights, not timing-driven | 10,100 (14), rising |
| q1 to q3 | E | quad, seeds 1 to 3 | 61.6 to 79.0 | 82.7 to 102.9 | 54.4 to 63.4 | router2, alternate weights | 10,047 to 13,694 (33 to 119) |
| lowE1 | E | low, seed 1 | 72.66 | 108.17 | 77.96 | as above | 14,528 (32) |
| F1, F2, Fl1, Fl2 | F | columns and low, seeds 1 and 2 | | | | | strict legalisation did not finish in 40 min |
| pF2 | F2 | columns, seed 2 | 64.57 | 110.42 | 56.51 | alternate weights, margin 3 | 4,841 (280) |
| | | | | | | alternate weights, margin 8 | 2,575 (364) |
| | | | | | | alternate weights, margin 15 | 2,228 (460) |
| | | | | | | alternate weights, margin 25 | 2,220 (343) |
| | | | | | | alternate weights, margin 50 | 2,632 (149) |
| | | | | | | margin 8, history weight 2.0 | 9,600 (34), slower than margin 8 |
| pF2s4 | F2 | columns, seed 4 | 64.28 | 69.55 | 50.96 | alternate weights, margin 3 | 5,850 (145) |
| | | | | | | alternate weights, margin 15 | 2,256 (332) |
| | F2 | columns, seeds 3 and 5 | 62.6, 72.3 | 80.2, 92.2 | 44.6, 51.8 | alternate weights, margin 3 | 12,898 and 13,744 (48 and 58) |
| | F2 | columns, seed 1 | | | | | strict legalisation did not finish in 23 min |
| pF2low2, pF2low4 | F2 | low, seeds 2 and 4 | 61.33, 68.35 | 91.58, 92.76 | 64.29, 68.19 | alternate weights, margin 15 | 20,707 and 18,476 (9 and 10) |
| pF2mid4 | F2 | mid, seed 4 | 57.42 | 85.90 | 71.40 | alternate weights, margin 15 | 11,988 (30) |
| | F2 | host, seeds 1 to 3; dsp, seeds 2 and 4 | | | | | strict legalisation did not finish in 20 to 45 min |
| | H | columns, seeds 1 to 3; sram, seed 1; sram+host, seeds 1 and 2 | | | | | strict legalisation did not finish in 20 to 50 min |

The margin is router2's bounding-box margin (`router2/bbMargin/x` and
`/y`, 3 tiles by default): a net is searched for only within its sources'
and loads' box widened by the margin. On the same placement a margin of 8
to 25 tiles halved the overuse that margin 3 levelled off at; none of these
runs converged.

The runs above were made with nextpnr commands issued by hand before
`scripts/pnr.sh` took them over; the margin runs set router2's alternate
weights through its `router2/alt-weights` flag. They re-read placed
netlists as the routing step of `scripts/pnr.sh` does, so their routing
most likely timed every clock at nextpnr's default of 12 MHz (section 4);
their logs were not kept.

## 4 Congestion weights, and the routed run

Router2 prices a wire by its delay times its history cost times its
present cost, and the present cost is 1 + (other nets on the wire) x the
present weight. The alternate weights start that weight at 5.0 and
multiply it by 0.0 after every iteration, so from the second iteration on
a shared wire costs no more than a free one and only the history cost,
which grows by 0.5 per iteration of overuse, pushes nets apart. Every run
with them levelled off. Router2's own weights start the present weight at
0.5 and double it every iteration (history 1.0 per iteration).

The following runs all route the pF2 placement (netlist F2, seed 2,
`columns`) with `scripts/pnr.sh`'s routing step (`ROUTE_ONLY=1`, placed
netlist copied). Initial weight, history weight and multiplier are given
as init/hist/mult; the estimate weight is 1.0 where init is 5.0 and 0.8
otherwise. "Lowest" is the lowest count of overused wires and its
iteration.

| Run | Margin | init/hist/mult | Clock targets | Lowest (iteration) | Then | Result |
|---|---|---|---|---|---|---|
| fA | 25 | 5.0/0.5/0.0 (alternate) | 12 MHz | 9,611 (18) | falling slowly | stopped |
| fC | 25 | 5.0/0.5/1.1 | 12 MHz | 1,328 (29) | rose to 4,266 at 49 | stopped |
| fD | 25 | 5.0/0.5/1.3 | 12 MHz | 1,206 (26) | rose to 4,540 at 45 | stopped |
| fE | 25 | 0.5/1.0/2.0 | 12 MHz | 421 (25) | rose to 2,292 at 43 | stopped |
| fG | 25 | 0.5/1.0/1.5 | 12 MHz | 226 (36) | rose to 2,216 at 57 | stopped |
| fI | 25 | 0.5/1.0/1.2 | 12 MHz | 22 (83) | rose to 167 at 150 | stopped |
| fJ | 25 | 0.5/2.0/1.5 | 12 MHz | 915 (22) | rose to 1,140 at 25 | stopped |
| fF | 50 | 0.5/1.0/2.0 | 12 MHz | 0 (81) | | routed, 973 s |
| fH | 50 | 0.5/1.0/1.5 | 12 MHz | 0 (97) | | routed, 1,067 s |
| fK | 50 | 0.5/1.0/2.0 | the specification's | 0 (89) | | routed, 1,175 s |

With the growing present cost and a 25-tile window every run fell far
below the alternate weights' plateau and then rose again; with a 50-tile
window the same weights converged.

The same settings did not converge on the other placements of F2 (seeds
3, 4 and 5, `columns`, placed and routed by `scripts/pnr.sh` of commit
2a7c1b2; placement estimates 62.57, 64.28 and 72.30 MHz on corr_clk):
seed 4 fell to 92 overused wires at iteration 46 and rose to 689 at 101,
seed 3 to 4,348 at iteration 14 and seed 5 to 4,495 at iteration 14, both
rising after, at about three minutes per iteration. All three were
stopped. The routing converges on one placement of four. The image's routing settings are now
margin 50 with router2's own weights and estimate weight 0.8
(`scripts/route_settings.py`, specification section 11.5).

Runs fA to fH were routed before the routing step carried the clock
targets: the placed netlist's global clock nets (`$glbnet$...`) are made
by the packer of the placing run, and the LPF's FREQUENCY lines and the PLL
constraints do not reach them when nextpnr reads the placed netlist again,
so every clock was timed at 12 MHz. `scripts/route_clocks.py` now
constrains those nets again from the placing run's timing report; fK is
the run with the specification's targets.

Netlists G and G' placed with the lag-array plan (`FLOORPLAN=lag`) route
worse. gE (G, seed 2; placement estimates 70.81, 86.47 and 58.33 MHz on
corr_clk, sram_clk and ctrl_clk) levelled off at 6,306 overused wires with
the alternate weights at margin 25 and rose again from 5,959 (iteration
17) and 4,222 (iteration 12) with the multipliers 1.1 and 2.0 at margin
25; with the image's settings (margin 50) it fell to 3,155 (iteration 15)
and rose to 4,959 (iteration 22). hA2 (G', seed 2; estimates 69.77, 79.80
and 68.96 MHz) fell to 1,412 (iteration 20) with the image's settings and
rose to 1,812 (iteration 27). All were stopped.

With the image's `columns` plan no placement of G or G' finished: G on
seeds 2 and 4 and G' on seeds 2, 3, 4 and 5 stayed in strict legalisation
for 40 to 60 minutes, and G on seed 3 and G' on seed 1 legalised but stayed
at the fifth iteration of the annealing refinement for 90 and 60 minutes;
all were stopped. Netlist F2 placed with the same plan on seeds 2, 3, 4
and 5 in about 15 minutes each (seed 1 stalled in the first half of the
series). G and G' differ from F2 by 35 flip-flops and 34 to 52 LUT4, and
their counts of clock, set/reset and enable groups are within 1% of F2's,
so the cause was not found. Commit e65335a took the change back: the
image's RTL is again that of d429e75, and `make synth` gives netlist F2.

## 5 The routed run fK (diagnostic)

Netlist F2 (commit d429e75, Yosys 0.69 `synth_ecp5 -nowidelut`), placed by
nextpnr-ecp5 0.11.1 with the static placer, seed 2, `FLOORPLAN=1`
(`columns`) and `--timing-allow-fail`; routed by `scripts/pnr.sh` of commit
3ad230b with router2, margin 50, weights 0.5/1.0/2.0, estimate weight 0.8
and the clocks constrained by `scripts/route_clocks.py`; packed by
ecppack into a bitstream. It is a diagnostic run: timing fails and the
release will not use it. Router2 took 1,175 s (89 iterations), router1's
check of the result 21 s.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM cells) | 60,897 | 83,640 | 72.8% |
| TRELLIS_FF | 56,927 | 83,640 | 68.1% |
| TRELLIS_RAMW | 1,883 | 10,455 | 18.0% |
| DP16KD (EBR) | 120 | 208 | 57.7% |
| MULT18X18D | 72 | 156 | 46.2% |
| TRELLIS_IO | 142 | 365 | 38.9% |
| IOLOGIC and SIOLOGIC | 64 and 59 | 224 and 141 | |
| EHXPLLL | 2 | 4 | |

| Clock | Target MHz | Routed Fmax MHz | Result |
|---|---|---|---|
| corr_clk | 120.00 | 73.72 | fail |
| sram_clk (sram_pll_clk) | 133.35 | 128.57 | fail |
| ctrl_clk | 60.00 | 61.60 | pass |
| fe_up_clk | 40.00 | 165.04 | pass |
| fe_dn_clk | 40.00 | 118.62 | pass |
| qspi_sck | 50.00 | 111.23 | pass |
| mon_clk | 62.00 | 183.02 | pass |
| ref_10m | 10.00 | 1,154.73 | pass |

nextpnr's final timing analysis reports no hold violation (it prints hold
violations only when it finds some).

`scripts/check_crossings.py` (run on fK's log after the run; `scripts/pnr.sh`
now runs it after every routed run) holds the longest routed path of each
pair of clock domains to the smallest bound among that pair's crossings in
specification section 12.3. Every bounded pair passes; the closest are
mon_clk to the qspi_cs_n edge, 9.41 of 10.0 ns (X17), qspi_cs_n to
qspi_sck, 7.82 of 10.0 ns (X23), ctrl_clk to corr_clk, 7.45 of 8.33 ns (X9,
X11), and corr_clk to sram_clk, 6.17 of 7.50 ns (X5, X6). The pairs that
carry only resets (mon_clk to fe_up, fe_dn and sram) and the paths from
asynchronous inputs are listed without a bound. Because a pair's longest
path bounds both the routed delay and the skew of each of its crossings,
a pass holds for every crossing; the check was seen to fail on a copy of
the log with the ctrl_clk to corr_clk delay raised to 8.45 ns and on one
with an unknown clock.

Worst paths, from nextpnr's critical path reports:

- corr_clk, 13.56 ns (1.87 ns logic, 11.69 ns routing): track 2's lag cell
  27, from its `delay[0]` register at (54,20) to the write data of its
  accumulator ring in distributed RAM at (60,19); the first hop alone
  takes 8.52 ns of routing over six columns, a detour around the congested
  area.
- sram_clk, 7.78 ns (0.75 ns logic, 7.02 ns routing): the delay line
  controller's `select_write` register at (57,2), next to the SRAM pins,
  to its write stage at (62,26).
- ctrl_clk, 16.24 ns (0.94 ns logic, 15.30 ns routing): the map-read
  handshake of track 3's DSP at (118,15) through the host register file's
  acknowledge logic to the register enables of track 0's `next_model`.

The same placement routed at 12 MHz targets (fF) gave 63.87 MHz on
corr_clk, limited by steering's `clamp_stage` register enabling track 3's
result registers across the device (15.26 ns of routing); netlist G kept
steering's stages per track against that path but did not place (section
4).

What failed and the fix that follows: corr_clk reaches 61% of its target
and sram_clk 96%. The corr_clk and ctrl_clk paths are routing, not logic:
long nets through the congested area between the SRAM pins and the host
port, and high-fan-out enables that span the device (the host register
file's per-track enables, steering's stage enables in F2). The fixes that
follow are to keep each track's enables and handshakes local to the track
(for steering in a form that places, unlike netlist G), to register the
host's per-track enables near each track, and to lower the demand in the
congested area (section 6).

## 6 What limits routing

The router2 heat map of a margin-15 run with the alternate weights on pF2
(iteration 460) put 60% of the overused wires in the box of columns 40 to
103 and rows 0 to 39, between the SRAM pins on the top edge and the host
port on the right edge. By net, the overuse belonged to the delay line's
core (14%), the host register file (14%), track 2's lag array (9%), the
alignment unit (6%), the DSPs of tracks 0 to 2 (their power and map
buffers 11%, their rotator lanes 8%) and steering (4%). Of the overused
wires, 1,073 were length-2 lines, 623 length-6 lines, 613 length-1 and
length-0 lines and 666 wires that nextpnr gives no type.

A reason for the length-2 lines: in the Trellis database's logic tile
(PLC2), a tile's set/reset inputs LSR0 and LSR1 are reached only from the
length-2 lines H02x0301 and H02x0501, the V00 lines and the global lines
G_HPBX04 to 08, 14 and 15. 38,635 flip-flops take an asynchronous reset
from 24 reset nets (up to 3,138 flip-flops each) and 18,486 a synchronous
clear, all on general routing, so nearly every logic tile in use draws one
of those few length-2 lines for its reset (counts of netlist F2). Resets that datapath registers
do not need, or reset nets carried on global lines, would free them; this
has not been tried.

The strict legaliser of the static placer stalled on every netlist or plan
that added flip-flops or placement regions: netlist F (824 more
flip-flops than F2), the hierarchical netlist H, every plan that
constrained logic rather than only multipliers and block RAMs, and
netlists G and G' (section 4). In the ECP5 architecture the eight
flip-flops of a logic tile share one clock and one set/reset net and each
slice one clock enable, and nextpnr's legaliser does not rip up a cell
that belongs to a cluster (a carry chain). At 72% LUT and 68% flip-flop
fill, with 432 distinct clock and set/reset groups and 1,078 clock,
set/reset and enable combinations in netlist F2, this is the likely reason
that the last cells find no legal free site near their targets; it was
reasoned from the code, not measured.

## 7 Open

The image has been routed once (fK, netlist F2, which the committed RTL
synthesizes to), but not at its clock targets: corr_clk 73.72 of 120 MHz
and sram_clk 128.57 of 133.35 MHz, and on one seed of four tried
(section 4). Steering's stage enables still span the four tracks. On the
placement of F2, `scripts/placed_paths.py` puts further estimated corr_clk paths on the reset copies' inverters, which
reach up to 3,138 flip-flops each (16.4 to 16.9 ns), and each track DSP's
block start, which reaches its NCO over 36 to 47 columns (16.5 to
16.7 ns). The host register file holds three copies of each track's
steering model (2,913 flip-flops) in the congested area.

A routing run is repeated from the committed files with, for example:

    make synth
    PNR_NAME=p3_s2 FLOORPLAN=1 make pnr-diagnostic SEED=2

and `ROUTE_SETTINGS="router2/bbMargin/x=25 router2/bbMargin/y=25"` for
another margin. That command with seed 2 repeats fK: the committed RTL
synthesizes to netlist F2, and the placing step is the one fK's placement
came from. Router2 was not checked to repeat its iterations exactly.

The picture (`placement.png`, colours as in `runs/pnr-1/`) is the routed
placement of fK, written by the committed flow.
