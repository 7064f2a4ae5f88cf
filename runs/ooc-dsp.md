# Track DSP: out-of-context timing

## 1 Result

The track_dsp unit at 128 lags meets corr_clk at 160 MHz (a third above
120 MHz) and ctrl_clk at 80 MHz (a third above 60 MHz) on seeds 1, 2 and 3,
placed in a one-track region. The following table gives the final figures.

| Seed | corr_clk Fmax | ctrl_clk Fmax | corr to ctrl crossing | Worst corr_clk path |
|------|---------------|---------------|-----------------------|---------------------|
| 1    | 162.13 MHz    | 134.97 MHz    | 0.91 ns               | 6.17 ns, multiplier operand register to MULT18X18D to product register |
| 2    | 164.85 MHz    | 137.31 MHz    | 0.78 ns               | 6.07 ns, same path in another lane |
| 3    | 162.95 MHz    | 139.70 MHz    | 1.17 ns               | 6.14 ns, same path |

The crossing is the two-flop synchronizer input of the map buffer select.

The unit alone synthesizes to the resources in the following table, which
match the plan's primitive counts. The 140-lag column was taken before the
status copies of section 6 and was not rerun.

| Resource     | 128 lags | 140 lags | Plan at 128 lags |
|--------------|----------|----------|------------------|
| LUT4         | 2,860    | 2,894    | |
| CCU2C        | 446      | 416      | |
| TRELLIS_DPR16X4 | 163   | 106      | |
| LUT total (nextpnr) | 4,737 | 4,380 | 4,900 (2,200 + 1,800 + 900) |
| TRELLIS_FF   | 5,222    | 4,786    | |
| DP16KD       | 25       | 37       | 25 (1 NCO, 16 coherent, 8 power) |
| MULT18X18D   | 18       | 18       | 18 (16 rotator, 2 power) |

At 140 lags the coherent banks take three EBRs per lane and bank (24) and the
power buffers six each (12), as the widening plan gives.

## 2 How it was run

The shell `rtl/dsp/ooc/track_dsp_ooc.sv` registers every input on its own
clock and the map port on ctrl_clk. `rtl/dsp/ooc/run_ooc.sh LAGS SEED` runs
the synthesis command of `scripts/ooc.sh` and then nextpnr with
`rtl/dsp/ooc/clocks.py` (corr_clk 160 MHz, ctrl_clk 80 MHz) and
`rtl/dsp/ooc/region.py`:

```
rtl/dsp/ooc/run_ooc.sh 128 SEED    (seeds 1, 2, 3)
rtl/dsp/ooc/run_ooc.sh 140 SEED    (seeds 1, 2)
```

The region holds rows 0 to 31 of the device, with one MULT18X18D row (y = 10)
and one EBR row (y = 22), which is the shape of a track region in the
floorplan.

`scripts/ooc.sh` was tried first. Its static placer did not converge on this
unit: the RAM overlap stayed at 16% for 21,000 iterations (9 minutes) and the
run was stopped. All later runs use the HeAP placer.

## 3 Closure steps

The first build reached 143.5 MHz. Every fix below passed the unit
simulation of Section 4 before the next run. The following table lists
the steps on seed 1, with nextpnr's LUT and FF totals for the shell.

| Step | Worst path before the change | Change | LUT4 | FF | corr_clk Fmax |
|------|------------------------------|--------|------|----|---------------|
| 0 | | first RTL | 4,134 | 3,318 | 143.49 MHz |
| 1 | one operand register drove the multipliers of all four lanes (2.17 ns route, 3.07 ns MULT18X18D, 1.34 ns route) | lanes chained, each one cycle behind the last; every EBR output registered before any logic | 4,124 | 3,483 | 151.63 MHz |
| 2 | operand register to multiplier | second register after every multiplier | 4,134 | 4,381 | 156.42 MHz |
| 3 | NCO busy through the load decision to the request queue | NCO busy registered | 4,117 | 4,382 | 155.35 MHz |
| 4 | operand register to multiplier, 2.12 ns route | register stage before the multipliers | 4,123 | 4,699 | 154.44 MHz (seed 2 154.42, seed 3 147.25) |
| 5 | a register shared by two multipliers on different sites | own input registers for every multiplier | 4,144 | 4,971 | 164.69 MHz (seed 2 159.85) |
| 6 | buffer select, 37-bit map adder and clip | map read one cycle earlier, select registered | 4,125 | 5,035 | 172.38 MHz (seed 2 167.79) |
| 7 | none (140-lag depth select after the map EBRs) | map buffer built from 1,024-word segments with registered outputs | 4,273 | 5,102 | 147.91 MHz |
| 8 | multiplier 20 rows from its registers | one-track region | 4,273 | 5,102 | 164.66 MHz |

The figures of Section 1 come from the final RTL, in which only signal names
changed after step 8. The renaming moved the placement, and seed 1 by
0.3 MHz.

Two causes account for most of the steps. An EBR read has a 4.26 ns clock
to output, so every EBR output now goes straight into a register. A
MULT18X18D without its internal registers costs 3.07 ns, which leaves
2.78 ns for the routes into and out of it. Synthesis merges identical
registers, so the four lanes first shared one copy of each operand. The
lane chain and the valid-enabled second copy give each multiplier its own
input registers.

Step 7 moved no logic near the multipliers, yet lost 17 MHz, because the
placer put lane 3's multipliers on the row at y = 34, beyond the EBR row,
while their registers stayed near y = 14. From nextpnr's report of that run:

```
Info:    routing  1.58  1.97 Net u_dsp.g_lane[3].u_lane.cross_q[13] (49,13) -> (49,34)
Info:      logic  3.07  5.04 Source u_dsp.g_lane[3].u_lane.cross_q_MULT18X18D_B9.P32
Info:    routing  1.72  6.76 Net u_dsp.g_lane[3].u_lane.cross_q_MULT18X18D_B9_P9[32] (49,34) -> (49,14)
```

The region keeps a track on one multiplier row and one EBR row, and the same
netlist then passes on three seeds.

## 4 Resets off the datapath

In the synthesized unit, 505 of 4,676 flip-flops had their LSR input connected. 296 took a
reset, 263 of them on one corr_rst_n net through a LUT inverter (129 on the lag sum input
register alone) and 33 on one ctrl_rst_n net. The other 209 are synchronous set and reset
terms that synthesis found in the logic, such as the NCO's load values and the power
unit's saturation.

Every unit of the DSP now takes its reset from its own local copy of the track's reset, set
asynchronously and cleared on the next edge, with an active-high output: the block and
request sequencing, the NCO, each lane and the power unit on corr_clk, and the power unit's
map read data on ctrl_clk (specification section 13.1). Only control state, valid bits,
pointers, counters and flags keep a reset. The lag sum input, the launch bin, the power
unit's bin, wait count and run registers lose theirs, because each is written before a
state or valid bit reads it. The map read request register stays on ctrl_rst_n, so a read
in the first ctrl cycle after the release is served.

The power unit carried each bin down a 12-stage pipeline to use it at stages 2, 4 and 9.
Bins are launched in order from zero, so the bin at a stage is the number of launches that
have passed it, and three counters that clear in SETTLE replace the pipeline.

The DSP holds little wide storage in flip-flops. The phasor store, the lag sum FIFO, the
second records and the header store were already in distributed RAM, and the rest are
pipeline registers around the multipliers and the block RAMs, which are read every cycle.
The largest groups are the multiplier operand copies (544), the product and second product
registers (1,088 with their tags) and the block RAM output registers (384). The operand,
pipeline and output registers inside each MULT18X18D could hold about 1,600 of them per
track, and that is not tried here. The second record that the power unit copies for the
header (84 bits besides the shifts) is a single word, which distributed RAM would not make
smaller.

The census below comes from `synth_ecp5 -nowidelut` of `track_dsp` alone (128 lags) and
`rtl/dsp/ooc/flop_census.py`. Registers are assigned to a group by their net names in the
flattened netlist, which synthesis does not always keep, so the group figures are close but
not exact. The totals are exact.

| Group | Content | FF before | FF after | Reset before | Reset after |
|---|---|---|---|---|---|
| Block and request sequencing | lag sum input, block count, FIFO head, launch, queue | 264 | 273 | 115 | 30 |
| NCO | request, serial products, table lookup | 318 | 308 | 64 | 20 |
| Lanes (four) | operands, products, rotation, bank outputs, write stage | 3,118 | 3,137 | 12 | 29 |
| Power unit, corr | state, second record, pass pipeline, squares, map path, header | 733 | 673 | 72 | 57 |
| Power unit, ctrl | read registers | 80 | 81 | 33 | 34 |
| Map buffer outputs | registered segment outputs | 163 | 163 | 0 | 0 |
| Total | | 4,676 | 4,635 | 296 | 170 |

| Netlist | Flip-flops | On reset nets | Reset nets | Largest reset fan-out | On other LSR nets |
|---|---|---|---|---|---|
| Before (e9645e4) | 4,676 | 296 | 2 | 263 | 209 on 8 nets |
| After (09efbd7) | 4,635 | 170 | 10 | 53 | 253 on 12 nets |

The lanes gain flip-flops because synthesis had merged the lanes' identical valid registers,
which now sit on different copies. The other LSR nets grow by the registers that lost their
reset but load a constant, where synthesis uses the LSR input for the load value.

Placed and routed in its one-track region (`rtl/dsp/ooc/run_ooc.sh 128 SEED`), the unit
still meets both clocks. LUT and FF are nextpnr's totals for the shell.

| Version | LUT4 | FF | corr_clk seeds 1, 2, 3 | ctrl_clk seeds 1, 2, 3 |
|---|---|---|---|---|
| Before (51d408b, section 1) | 4,273 | 5,102 | 164.96, 167.06, 167.17 MHz | 134.01, 139.74, 130.36 MHz |
| After (09efbd7) | 4,268 | 5,061 | 163.99, 161.97, 166.50 MHz | 133.24, 129.47, 133.12 MHz |

The worst corr_clk path is still an operand register through a MULT18X18D into the product
register. On seed 2 the product register was placed seven rows from its multiplier, and the
margin is 0.08 ns:

```
Info:    routing  1.25  1.64 Net u_dsp.g_lane[1].u_lane.direct_sin[7] (41,8) -> (41,10)
Info:      logic  3.07  4.71 Source u_dsp.g_lane[1].u_lane.direct_q_MULT18X18D_B9.P28
Info:    routing  1.46  6.17 Net u_dsp.g_lane[1].u_lane.direct_q_MULT18X18D_B9_P9[28] (41,10) -> (41,3)
Info: Max frequency for clock 'corr_clk': 161.97 MHz (PASS at 160.00 MHz)
```

## 5 Control paths of the full image

In the routed image of netlist R2 (commit 8d053a0, seed 4, 89.86 MHz,
`runs/pnr-4/record.md`), the track DSP's worst corr_clk endpoints were
control decodes rather than the multipliers: the NCO request enables at
11.13 ns, the header data at 10.92 ns, the FIFO head enable at 9.11 ns and
the map record enable at 8.61 ns. Out of context each of them fits a cycle,
but in the image the placer spreads a track over a wide area, and a decode
of several levels driving 40 to 120 loads takes most of the period in
routing.

Each decode now ends in a register, or is at most two LUTs from registers,
and every enable drives at most about 35 flip-flops from its own kept copy:

- The block start compares the 23 tag bits as a lag sum enters the input
  register, and the count tests are flags set by the previous lag sum. The
  NCO start and its request enables are one LUT from those flags, in three
  copies.
- The FIFO fill and the lanes' readiness are flags with exact next-state
  logic, in four copies, so the head enable is two LUTs deep. The head is
  loaded in four groups.
- The map record of a first request is taken one cycle after the pop, from
  a registered enable in three copies and the popped entry's record pointer.
- The header takes the status inputs from local copies one cycle old, and
  its flags and their OR are registered a cycle before word 2 is written.
- The post-shift's 16-bit step moved into the sum stage.

The following table gives the logic levels in front of each register group
and its largest enable net, from `scripts/logic_depth.py` on `synth_ecp5
-nowidelut` of the shell, at commit 121750f and after the changes. A level
is a LUT4, the entry into a carry chain or a distributed RAM read.

| Registers | Input | Levels before | Levels after | Enable loads before | Enable loads after |
|-----------|-------|---------------|--------------|---------------------|--------------------|
| NCO request (41) | CE | 5 | 1 | 41 | 32 and 9 |
| FIFO head (113) | CE | 5 | 2 | 118 | 35 |
| map record (94) | CE | 4 | 0 | 94 | 34 |
| header flags | DI | up to 5 (inside the header mux) | 4 and 5 into their own registers | | |
| header data | DI | 5 | 5, local registers only | | |
| power | DI | 5 | 4 | | |
| power sum | DI | 1 | 2 | | |
| pre-shift | DI | 5 | 5 | | |

The shell still meets its targets. `rtl/dsp/ooc/run_ooc.sh 128 1` reported

```
Info:      Total DFFs:      5312/83640     6%
Info: Max frequency for clock 'ctrl_clk': 136.89 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'corr_clk': 163.35 MHz (PASS at 160.00 MHz)
```

and its worst path is still an operand register through a MULT18X18D into
the product register (6.12 ns). The status copies add 230 flip-flops per
track.

The top-level cases were run on the RTL of commit 127ffdf with
`scripts/run_cases.py -j 2`, and all of them passed with every map equal to
the model: main_path (16 maps), smoke (12), commit_latch (24), saturation
(12), and the directed cases delay_steps, falling_delay,
pps_at_sample_edge, fe_up_gap4, fe_up_runt, fe_up_stop,
fe_dn_return_after_pps, pps_step, reference_loss, reference_loss_slow,
reset_corr, reset_fe_up and reset_fe_dn. The short Icarus four-state run
of smoke (`make sim-icarus`) passes on the same commit.

## 6 Status copies and the relock hold

The repair of the maps lost at a relock reset and at a restart inside the
previous second's last pass (specification 9.3 and 13.5) added a four-entry
status store in distributed RAM, a second local reset for the request queue
and the power unit, the bank use flags and the relock close. The same three
seeds were run with the same script. The worst path on every seed is still
the multiplier path, and none of the new registers is on it.

| Seed | corr_clk before | corr_clk after | ctrl_clk after |
|------|-----------------|----------------|----------------|
| 1    | 164.96 MHz      | 162.13 MHz     | 134.97 MHz     |
| 2    | 167.06 MHz      | 164.85 MHz     | 137.31 MHz     |
| 3    | 167.17 MHz      | 162.95 MHz     | 139.70 MHz     |

synth_ecp5 of the unit alone went from 2,779 LUT4, 430 CCU2C, 106
TRELLIS_DPR16X4 and 4,886 flip-flops (the RTL before the repair, with this
Yosys) to 2,860, 446, 163 and 5,222. nextpnr counts 4,737 LUT4 and 5,655
flip-flops in the shell. flop_census.py gives the local resets 40 loads
(reset_front), 11 (reset_hold) and 61 (dsp_power's corr copy).

## 7 Status history and late closes

Commit 297fd2c adds the 16-second status history (LUT RAM), the late
closes of a skipped second and of a relock-pending second, and a third
header set. The unit was run with `rtl/dsp/ooc/run_ooc.sh 128 SEED` on
seeds 1 to 3, with the same region and clock targets.

| Seed | corr_clk Fmax | ctrl_clk Fmax | Worst corr_clk path |
|------|---------------|---------------|---------------------|
| 1    | 155.88 MHz (fails 160) | 130.96 MHz | 6.41 ns, lane 1 operand register to MULT18X18D to product register, 2.95 ns of routing |
| 2    | 160.46 MHz    | 131.86 MHz    | 6.23 ns, the same path in lane 3 |
| 3    | 158.33 MHz (fails 160) | 133.90 MHz | 6.32 ns, the same path in lane 0 |

Resources: 3,367 LUT4, 486 CCU2C, 232 TRELLIS_DPR16X4, 6,041 TRELLIS_FF,
25 DP16KD and 18 MULT18X18D (5,731 LUT4s and 6,041 DFFs after packing).
The new logic is off the worst paths. Earlier runs of the same changes
showed two of its paths as worst, and both were changed: the history's tag
compare and 232-bit select (6.72 ns, seed 1 of 6d49bc6), now compared at the
history's read and selected by four registered copies, and the open to
late-close decision (6.37 ns, seed 3 of 6277d8f), now taken from
registered copies of the open. The worst path is the multiplier path of
section 3, whose routing grew by 0.1 to 0.3 ns with the larger unit. In
the image that path is folded into the MULT18X18D's own registers (section
11.5 of the specification), so it is not the image's path.

## 8 Second tags in the blocks and the registered queue push

In the full-image route of R9 on seed 1 the one late corr_clk endpoint
was the write enable of a request queue entry (`queue_extra`, 8.64 ns,
7.34 ns of routing), reached from the NCO's busy flag through `load`,
`push_load` and `push`. The push and its entry fields are now registered,
and the queue entry and tail are written from those flops a cycle later.
The same change carries a three-bit second tag in every lag sum, so the
unit grows by the tag's FIFO and head bits and by the registers that turn
it into a full tag. The unit was run with `rtl/dsp/ooc/run_ooc.sh 128 1`,
and seed 2 with the same nextpnr command on the same synthesis.

The following table gives the runs, first with the registered push alone
and then with the status history's selects split as well (dsp_power, see
below).

| RTL                      | Seed | corr_clk Fmax          | ctrl_clk Fmax | Worst corr_clk path |
|--------------------------|------|------------------------|---------------|---------------------|
| registered push          | 1    | 153.99 MHz (fails 160) | 130.53 MHz    | 6.49 ns, `store_tag` through the history LUT RAM, the alignment tag compare and `path_hit` to `path_found` |
| registered push          | 2    | 161.19 MHz             | 143.29 MHz    | 6.20 ns, lane 2 operand register to MULT18X18D to product register |
| and split history select | 1    | 158.35 MHz (fails 160) | 132.26 MHz    | 6.32 ns, the multiplier path in lane 1 |
| and split history select | 2    | 155.26 MHz (fails 160) | 133.98 MHz    | 6.44 ns, the multiplier path in lane 2 |

The seed 1 path of the first run ended in `path_hit`, which included the
alignment's tag compare, so the path's select waited for both compares:

```
Info:   clk-to-q  0.40  0.40 Source u_dsp.u_power.store_tag_TRELLIS_FF_Q_1.Q
Info:    routing  1.02  1.41 Net u_dsp.u_power.store_tag[0] (40,9) -> (40,12)
Info:      logic  0.18  5.46 Source u_dsp.u_power.align_hit_LUT4_Z.F
Info:    routing  0.53  5.99 Net u_dsp.u_power.align_hit (39,14) -> (39,16)
Info:      setup  0.00  6.49 Source u_dsp.u_power.path_found_TRELLIS_FF_Q_1.M
```

`path_found` now registers the path's own compare, and the mux takes the
AND of the two registered selects in the LUT that already selects each
bit, so each compare ends in its own flops. With it both seeds end on the
multiplier path, which the image folds into the MULT18X18D (known issue
23). The queue path is the worst path on neither seed. nextpnr reports one
path per clock, so the queue path's own slack was not measured.

The synthesized unit (shell included) changed as the following table
gives.

| Resource        | 297fd2c (ccd49ff) | Now   |
|-----------------|-------------------|-------|
| LUT4            | 3,367             | 3,400 |
| CCU2C           | 486               | 502   |
| TRELLIS_DPR16X4 | 232               | 232   |
| TRELLIS_FF      | 6,041             | 6,096 |
| DP16KD          | 25                | 25    |
| MULT18X18D      | 18                | 18    |

The lag array alone (synth_ecp5 of `lag_correlator`) went from 779 to 780
LUT4 and from 6,557 to 6,569 flip-flops, with 2,732 CCU2C, 344
TRELLIS_DPR16X4 and one DP16KD before and after.

## 9 Registered buffer selects

The power unit's host_sel and host_extra now change a cycle after
registered swap and extra decisions (commit 725cd0c), after the full image's
seed 2 of R12 missed corr_clk on them. The unit was run with
`rtl/dsp/ooc/run_ooc.sh 128 1` at commit da8d8e9, and seed 2 with the same
nextpnr command on the same synthesis.

| Seed | corr_clk | ctrl_clk | Worst corr_clk path |
|------|----------|----------|---------------------|
| 1 | 159.08 MHz | 131.54 MHz | 6.29 ns, the stored tag through the status history's LUT RAM and tag compare into path_found |
| 2 | 155.88 MHz | 132.94 MHz | 6.41 ns, a lane's operand register through the MULT18X18D into the product register |

Both miss 160 MHz. The multiplier path of seed 2 is the one that the
image's register folding replaces. The history compare of seed 1 is new on
the list; it was 8.07 ns of the 8.33 ns period in the full image (R13,
seed 1).

## 10 Not met or not checked

- The control path changes of section 5 were run out of context on seed 1
  only, and their effect in the full image is not measured here. The
  pre-shift keeps its five-level shifter: splitting it into the select
  stage gave that stage five levels. The header mux keeps five levels.
- The header now samples the status inputs one cycle earlier than before,
  and the flags two cycles earlier. The inputs change once a second, at a
  second start, and the cases pass unchanged, but a status change within
  two cycles of a header word was not simulated.
- The 140-lag build elaborates, lints and synthesizes with the planned
  counts. With the same region it passes on seed 1 (163.56 MHz) and fails on
  seed 2 (158.58 MHz). The seed 2 worst path is an EBR output routed 2.04 ns
  to its register, because 37 EBRs share one row of the region:

  ```
  Info:   clk-to-q  4.26  4.26 Source u_dsp.g_lane[0].u_lane.g_bank[1].u_ram.memory.0.2.DOB4
  Info:    routing  2.04  6.31 Net u_dsp.g_lane[0].u_lane.read_data[40] (4,22) -> (35,20)
  ```

  The widening release must use the DP16KD output registers or give a track
  two EBR rows. Before the final renaming the same build reached 157.08 MHz
  on seed 1, and 140.29 MHz without the region.
- The margin at 160 MHz is 0.2 to 0.3 ns and rests on the region. Without a
  region, seeds 1 to 3 ranged from 147 to 172 MHz over steps 4 to 7.
- Only the crossing into the select synchronizer is reported by nextpnr.
  The header store (distributed RAM written on corr_clk, read on ctrl_clk)
  and the map EBRs' second port are not timed paths.
- The unit simulation drove lag sums into track_dsp and compared every map
  word, header included, with a direct Python computation of the
  specification's arithmetic, in Icarus and in Verilator. It covered 128 and
  140 lags, saturation, restarts at an interval boundary and inside an
  interval, and a restart within the power pass. It is not part of the
  repository and is no substitute for the project's model and testbench.
- The reset change of section 4 was checked by the top-level testbench
  alone, which has no unit test of the DSP: main_path with every map against
  the model (commit 83712bc), the directed cases, commit_latch, saturation
  and smoke (commits 09efbd7 and 95fd2fe, which differ only in the form of
  one assignment), and the four-state smoke run in Icarus (95fd2fe). A corr
  reset after power-up is not tested at the top level, because the monitor
  asserts it only then. The 140-lag build was not rerun. The
  operand, pipeline and output registers of the MULT18X18D were not tried.
- On seed 2 the corr_clk margin is now 0.08 ns.
- With the status history (section 7) seeds 1 and 3 miss 160 MHz by 0.16
  and 0.07 ns on the multiplier path, which the register folding of the
  image replaces; the folded unit was not timed out of context.
