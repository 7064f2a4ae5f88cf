# Out-of-context runs: lag cell, readout tree, lag array and steering

## 1 Setup

Every unit was synthesized and placed alone with `scripts/ooc.sh NAME TOP 160 SEED FILE...`
(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --placer static`,
LFE5U-85F, speed grade 8, CABGA381). nextpnr times only register-to-register paths there, so
each unit sits in a shell in `rtl/corr/ooc/` or `rtl/steer/ooc/` that registers every port.
The target is 160 MHz, a third above corr_clk. LUT figures are nextpnr's TRELLIS_COMB count,
which includes both halves of every CCU2C and the feed cells that nextpnr adds to each carry
chain. FF figures are TRELLIS_FF and include the shell registers unless stated.

## 2 Lag cell

The cell holds line stages 3c to 3c + 2 and computes lags 3c + 2, 3c + 1 and 3c from stage
3c + 2, taking r[n], r[n - 1] and r[n - 2] in the three cycles of slot n. The reflected
history is broadcast instead of the line tap being multiplexed, which saves the 3:1 tap
multiplexer of every cell. Each product row (one bit of r against the 4-bit x) is fused into
the LUT of a carry-chain adder, so a row sum costs one LUT per bit and no AND gates. The rows
are summed in pairs, registered, summed again and added into the three-deep ring, whose
clear term is fused into the ring adder. The dump stages shift on a clock enable, and a read
register is zero unless the cell holds the read token.

The runs that decided the structure are given in the following table (one cell, seeds 1 and 2).

| Version | CCU2C | LUT4 | COMB | FF (cell) | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| Yosys sum of products, products only, synthesis only | 9 | 162 | - | - | - | - |
| Fused rows, 16 separate chains | 60 | 0 | 186 | 234 | 188.4 MHz | 179.6 MHz |
| All chains of the cell linked into one | 66 | 0 | 138 | 234 | 101.5 MHz (fail) | - |
| Pair register, one linked chain per stage | 65 | 0 | 140 | 244 | 206.7 MHz | 209.1 MHz |
| Final: read register, token, local controls, shared odd halves | 63 | 2 | 138 | 281 | 197.8 MHz | 195.3 MHz |

Written as sums of products, Yosys maps the two real products of one component to 162 LUT4
and 9 CCU2C, about 180 LUTs per cell before the accumulator. The fused rows bring the cell
to 60 CCU2C, but nextpnr 0.11 adds a feed-in cell for the constant carry input and a
feed-out cell for the open carry output of every chain, 64 LUTs for the 16 chains:

    Info:         carry LUTs:    120/83640     0%
    Info:         TRELLIS_COMB:     186/  83640     0%

Each segment therefore starts with a half cell that has no propagate and generates its own
carry in, so segments can be linked into one chain without changing any sum. Linking every
chain of the cell failed, because nextpnr times through the carry of the linked chain from
the row inputs to the ring registers and `set_false_path` has no effect:

    Info:      setup  0.00  9.86 Source ring_im[0]_TRELLIS_FF_Q_32.DI
    ERROR: Max frequency for clock 'clk': 101.46 MHz (FAIL at 160.00 MHz)

The fix registers the row pairs (28 flip-flops per cell) and links only the chains of each
pipeline stage: rows and row pairs in one chain, products and both ring adders in the other.
The unused paths through each linked chain stay short enough to meet timing. The final step
lets two odd-length segments share a CCU2C, which saves three cells per lag cell.

## 3 Readout tree

A pipelined 43:1 multiplexer tree costs 42 LUTs per bit (1,344 for 32 bits) with a binary
select. The read register of every cell has its synchronous reset driven by the inverted
token, so the register holds zero unless its cell is read, and the tree becomes a plain OR
of 15 LUTs per bit at the cost of 32 flip-flops per cell. The dump stages still shift once
every 43 reads. Out of context (43 registered inputs), the tree uses 480 LUT4 and 128
flip-flops of its own and reaches 436.9 MHz (seed 1) and 451.9 MHz (seed 2).

## 4 Lag array

The first run of the whole array failed at 116.7 MHz on both seeds. Yosys had merged the
eleven group registers and the per-cell control registers into one copy, because they have
the same input, so one central register drove all 43 cells:

    Info:    routing  4.31  4.70 Net u_correlator.refl_delayed_TRELLIS_FF_DI_3_Q (30,64) -> (2,12)
    ERROR: Max frequency for clock 'corr_clk': 116.75 MHz (FAIL at 160.00 MHz)

A keep attribute on those register blocks stops the merge. The results are given in the
following table (shell registers included in FF).

| Run | COMB | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|
| 128 lags, registers merged | 6,560 | 12,805 | 116.7 MHz (fail) | 116.7 MHz (fail) |
| 128 lags, keep attribute | 6,560 | 13,093 | 171.4 MHz | 170.7 MHz |
| 128 lags, shared odd halves (final) | 6,388 | 13,093 | 172.1 MHz | 170.2 MHz |
| 140 lags (final) | 6,972 | 14,229 | 171.4 MHz | 172.4 MHz |

The critical path of the final run runs from a group register through a row chain and the
rest of its linked chain into a pair register:

    Info:      setup  0.00  5.81 Source u_correlator.g_cell[11].u_cell.high_q[0]_TRELLIS_FF_Q_12.M
    Info: Max frequency for clock 'corr_clk': 172.06 MHz (PASS at 160.00 MHz)

Without the 247 shell registers, one 128-lag track is 6,386 LUTs and about 12,850
flip-flops (43 cells of 136 LUTs and 281 flip-flops, the tree, the broadcast registers and
the control). Four tracks take about 25,500 LUTs, 30% of the device and within the 20,000 to
27,000 estimated in Interferometric Reflectometry Correlator: Architecture, section 4.3. They
take about 51,400 flip-flops, 61% of the device and above the 40,000 estimated there. At 140 lags a track is 6,970 LUTs and 13,980 flip-flops. The netlists hold no
MULT18X18D and no EBR (`scripts/check_primitives.py`, 128 and 140 lags).

## 5 Accumulator ring and dump stages in distributed RAM

With four arrays of about 12,850 flip-flops each, the image needs about 83,000 of the
device's 83,640 flip-flops and cannot be placed. Of the 281 flip-flops of a cell, 96 held the
accumulator ring and 96 the dump stages. Both now sit in distributed RAM, each as a 4 x 32
memory with a synchronous write and an asynchronous read, which Yosys maps to eight
TRELLIS_DPR16X4. In every cycle the ring entry of the current phase is read, added to the
product and written back. In the cycle that the last product of a block enters entry p, the
adder output is also written to entry p of the dump RAM, 7 + 4p cycles after the input strobe
of the block's last slot. During the next block, round q reads dump entry q into the read
register, which keeps its synchronous reset from the inverted token, so the readout tree is
unchanged. The phase reaches each cell with clear and dump through the group registers and a
local copy. The dump entry is a group register loaded with the round at every read tick, so it
changes after the last cell of a round is read and before the first cell of the next round is.
A cell now holds 91 flip-flops and 16 TRELLIS_DPR16X4.

A TRELLIS_DPR16X4 occupies four TRELLIS_COMB in RAM mode and a TRELLIS_RAMW that blocks the two
LUTs of a third slice, so 96 bits cost six LUT sites instead of 96 flip-flops. The dump stages
were moved first and the ring after them. Both versions are compared with the previous design
in the following table (128 lags, shell registers included). Slices are the distinct slices
occupied in the placed netlist, counted from its bel attributes, because nextpnr does not
report them. The RAM column is the part of COMB taken by distributed RAM.

| Run | COMB | RAM | FF | RAMW | Slices seed 1 | Slices seed 2 | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Before, ring and dump stages in flip-flops | 6,388 | 0 | 13,093 | 0 | 8,296 | 8,303 | 172.06 MHz | 170.18 MHz |
| Dump stages in RAM | 8,451 | 2,064 | 9,098 | 344 | 6,352 | 6,445 | 167.31 MHz | 171.50 MHz |
| Ring and dump stages in RAM (final) | 10,514 | 4,128 | 4,970 | 688 | 6,328 | 6,380 | 184.54 MHz | 171.17 MHz |
| 140 lags, before | 6,972 | 0 | 14,229 | 0 | - | - | 171.4 MHz | 172.4 MHz |
| 140 lags, final | 11,479 | 4,512 | 5,350 | 752 | 6,804 | 6,797 | 179.66 MHz | 178.92 MHz |

The final version occupies the fewest slices on both seeds and is kept. The margin over the
dump-only version is below 2%, and the out-of-context placer spreads the cells, so the placed
counts do not separate the two clearly. Packed densely, at two COMB and two FF per slice, the
dump-only version would need 4,549 slices and the final one 5,257. The final version frees
another 4,100 flip-flops per track instead. Without the shell, a 128-lag track synthesizes to
2,717 CCU2C, 597 LUT4, 688 TRELLIS_DPR16X4 and 4,726 flip-flops (12,849 before), so the four
arrays hold about 18,900 flip-flops instead of 51,400. They take 16,512 more LUT sites for
the RAM (4 x 4,128), which the image's LUT budget must absorb. At 140 lags a track has 5,106
flip-flops and 752 TRELLIS_DPR16X4.

The logic COMB count is unchanged (6,386), and the critical path is still a row chain from a
group register into a pair register. The ring's read-modify-write through the RAM is not the
worst path of the array:

    Info:             TRELLIS_FF:    4970/  83640     5%
    Info:           TRELLIS_COMB:   10514/  83640    12%
    Info:           TRELLIS_RAMW:     688/  10455     6%
    Info: Max frequency for clock 'corr_clk': 184.54 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'corr_clk': 171.17 MHz (PASS at 160.00 MHz)

The cell alone in its shell (234 COMB, 157 FF, 16 RAMW) reaches 194.9 MHz (seed 1) and
195.2 MHz (seed 2), against 197.8 MHz and 195.3 MHz before. Its worst path runs from a pair
register through the product and ring adders into the write data of the dump RAM.

The lag order, the latency (read k at 20 + 4k cycles after the input strobe of the block's
last slot) and the ports are unchanged. The results were checked in a scratch testbench that
drives random blocks with one invalid sample in ten, two blocks of constant extreme samples
(sums of 25,600 and 24,000), a start in mid-block and a restart in mid-block during the
readout of the previous block. It compares every lag sum with a direct sum and checks the
tags and steering, the lag order, the exact latency of every read and a spacing of at least
four cycles. The runs are given in the following table.

| Run | Lags | Blocks | Lag sums checked | Result |
|---|---|---|---|---|
| RTL, Icarus, seeds 1 to 3 | 128 | 11, 11, 12 | 4,352 | pass |
| RTL, Icarus, seeds 1 and 2 | 140 | 11, 12 | 3,220 | pass |
| RTL, Verilator, seed 1 | 128 | 11 | 1,408 | pass |
| Synthesized netlist, ECP5 cell models, Icarus | 128 | 5 | 640 | pass |
| Previous RTL, Icarus, seed 1 | 128 | 11 | 1,408 | pass |

Every check of the testbench failed when its expectation was made wrong (imaginary sign,
latency one cycle late, rounds swapped, block tag), and the testbench failed on three faulty
copies of the RTL (dump write address, ring write address, dump entry switched one cycle
early). The netlist simulation failed with the wrong imaginary sign. Lint
(`verilator --lint-only -Wall`, 128 and 140 lags, both shells) reports only the package's
unused parameters, and the RTL compiles in Icarus and read_slang. `scripts/check_primitives.py`
reports 0 EBR and 0 MULT18X18D at 128 and 140 lags, and reports 42 MULT18X18D on a copy with a
`*` product from `scripts/star_product.py`.

The same testbench passes at 144 lags (48 cells, last read 592 cycles after the block) and
fails at 147 lags, where the last read leaves 604 cycles after the block and carries the tags
of the next one. This limit comes from the read sequencer and held before the change as well.
Elaboration now stops with an error above 48 cells.

## 6 Staggered dump into one EBR

The first full-image placement (`runs/pnr-1/record.md`) packed at 81.7% of the LUT sites and
did not route. Half of every cell's 16 TRELLIS_DPR16X4 were dump stages, and every reflected
sample still fanned out to 43 cells through eleven group registers. Now each cell delays the
stream {r, clear, dump, phase} by three cycles and the line has four stages per cell, with the
tap at stage 4c + 2. Cell c then works exactly c slots behind cell 0, so the cells write their
last sums one after another, phase p of cell c at offset 3c + 4p, and the offsets of the three
phases never share a cycle. The read register takes the ring adder's output in that cycle and
is zero otherwise, the OR tree carries one sum per cycle, and one EBR (256 x 32) holds the
block for the unchanged read sequence. The dump RAM, the read token, the tick and the entry
broadcast are gone. In a second step the phase joined the stream, and each cell shifts its line
as the phase-0 sample enters it, so the group registers are gone as well and no control net
leaves a cell. A third step gave every cell a reset register fed from the one before, so the
corr reset net of the image falls from 21,075 to 10,383 flip-flops. A last step took every
constant off the cells' carry and RAM inputs (`runs/pnr-2/record.md`, section 2), which adds
42 LUT4 per track for the ring's write enable and address. The design now needs the slot strobe every third cycle, which the timeline
guarantees, and a simulation check in `lag_correlator` flags any other spacing.

The following table compares one 128-lag track before and after the change, synthesized
alone (`synth_ecp5 -nowidelut`) and placed and routed in its shell (`scripts/ooc.sh`,
160 MHz). FF and COMB include the 247 shell registers.

| Version | CCU2C | LUT4 | DPR16X4 | EBR | FF | COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Dump RAM and read token | 2,717 | 597 | 688 | 0 | 4,970 | 10,514 | 184.54 MHz | 171.17 MHz |
| Staggered dump, group controls | 2,732 | 663 | 344 | 1 | 6,356 | 8,557 | 181.46 MHz | 177.18 MHz |
| Staggered dump, controls in the stream | 2,732 | 708 | 344 | 1 | 6,449 | 8,600 | 180.38 MHz | 177.05 MHz |
| Reset register per cell, no constant inputs (final) | 2,732 | 750 | 344 | 1 | 6,493 | 8,644 | 181.55 MHz | 184.67 MHz |

    Info:           TRELLIS_COMB:    8644/  83640    10%
    Info:           TRELLIS_RAMW:     344/  10455     3%
    Info: Max frequency for clock 'corr_clk': 181.55 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'corr_clk': 184.67 MHz (PASS at 160.00 MHz)

A track saves 1,914 placed LUT sites and needs 1,479 more flip-flops, 38 per cell for the
stream delay and the fourth line stage, three more for the phase, less the token and the local
controls. The lockstep test of `tb/unit/lag` (RTL against its synthesized netlist, every lag
sum against the direct sum) passes with 29,352 checks on both versions. Its stimulus now keeps
the strobe cadence until the last readout ends, because with the strobes stopped the later
cells never reach their last slot. The first run after the change wrote phase 1 and 2 sums to
the wrong buffer addresses and failed 4,448 checks, and the run with the strobes stopped
failed 138. The 140-lag configuration (47 cells, 141 buffer entries, last read 579 cycles
after the block, before the next block's first write at 609) passes lint and was not
simulated.

## 7 Steering

The steering unit evaluated four tracks in parallel over four cycles (latch, round and
advance, subtract the lead, clamp). With its shell it used 1,368 COMB (360 CCU2C, 550 LUT4)
and 3,691 flip-flops, of which 1,241 belong to the shell, and reached 215.2 MHz (seed 1) and
238.4 MHz (seed 2) after routing. It uses no multiplier.

### 7.1 Model store and per-track stages

Each track held 641 flip-flops, all with reset: a pending copy of the committed model (210),
the model state (210), Doppler and sequence copies that let evaluations overlap (96) and
the rounding, offset and result registers. Four stage enables were shared by all tracks,
and the clamp enable reached the result registers of every track, which the placer draws
towards their readers in the delay line. The critical path of the first run
above starts at the shared load_stage register (4.64 ns, 3.89 ns of it routing).

The pending copy is now a LUT RAM of four banks of eight words per track, written by the
host on ctrl_clk (specification, section 4.2). A latch reads the pending bank in eight
cycles, so an evaluation takes eleven cycles and the next one waits for it. Evaluations are
at least one slot apart and only the value at the next interval start is read, so the
overlap copies are gone. Each track decodes the timeline, counts its stages and releases
its own reset in kept registers. The first pass after a reset loads a zero model, so the
model state and the results need no reset.

The following table compares the unit alone after `synth_ecp5 -nowidelut`, commit e9645e4
against cb94b79. Flip-flops with reset are those with an asynchronous reset. Synthesis
also drives the LSR inputs of 84 flip-flops as a synchronous clear from the logic.

| Commit  | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF    | FF with reset | EBR |
|---------|------|-------|-----------------|-------|---------------|-----|
| e9645e4 | 550  | 360   | 0               | 2,559 | 2,559         | 0   |
| cb94b79 | 914  | 360   | 64              | 1,432 | 104           | 0   |

The flip-flops by content are given in the following table, for all four tracks.

| Group                                   | Before | With reset | After | With reset |
|-----------------------------------------|--------|------------|-------|------------|
| timeline decode and stage enables       | 11     | 11         | 84    | 84         |
| store address counter                   | 0      | 0          | 12    | 0          |
| commit handshake and pending model      | 856    | 856        | 24    | 16         |
| model state (tau, rho, f and constants) | 840    | 840        | 840   | 0          |
| rounding, offset and overlap copies     | 588    | 588        | 204   | 0          |
| results                                 | 264    | 264        | 264   | 0          |
| reset copies                            | 0      | 0          | 4     | 4          |
| total                                   | 2,559  | 2,559      | 1,432 | 104        |

Each track's reset copy loads 25 flip-flops, where the inverted corr_rst_n loaded all
2,559 before.

With the shell (ctrl_clk 80 MHz, corr_clk 160 MHz, set per net as in
`runs/ooc-host.md`) the unit reached the following after routing.

| Clock    | Target MHz | e9645e4, seed 1 | e9645e4, seed 2 | cb94b79, seed 1 | cb94b79, seed 2 |
|----------|------------|-----------------|-----------------|-----------------|-----------------|
| corr_clk | 160        | 215.2           | 238.4           | 201.1           | 207.5           |
| ctrl_clk | 80         | none            | none            | 482.2           | 451.5           |

```
Info: Max frequency for clock 'ctrl_clk': 482.16 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'corr_clk': 201.13 MHz (PASS at 160.00 MHz)
Info: Max delay posedge ctrl_clk -> posedge corr_clk: 1.40 ns
```

A first version addressed the store from the one-hot stages through two LUT levels and
reached 169.6 MHz (seed 1). Its critical path ran from a stage register through the
address decode, the LUT RAM and the load multiplexer into tau (5.89 ns, 4.60 ns of it
routing). A counter that runs with the stages now gives the address. The unit uses 364
more LUT4 and 64 LUT RAMs for 1,127 fewer flip-flops. The store's write-to-read path is not a timing arc in nextpnr, so its crossing
is bounded by the protocol alone. The unit was not placed with the rest of the image.

## 8 Resets off the datapath

In the synthesized array, 4,800 of 6,249 flip-flops had their LSR input connected. Of these,
3,424 took a reset: 528 in the head on one net through a LUT inverter of corr_rst_n, and 68
in every cell (the stream delay and the line stages) on the cell's chain register. The other
1,376 are the read registers, whose LSR is the cell's dump term. A slice holds two flip-flops
with one LSR, so reset and unreset registers cannot share one.

The line stages, the stream delay, the history, the source and head registers, the read
counters, the read pipeline's lags, the finished tags and the output data now have no reset.
Each cell instead keeps a valid bit per line stage (four flip-flops), which its chain
register clears and which only samples shifted in after the release set. The first slot with
a valid tap clears the ring entries of all three phases, as a block's first slot does, so a
block that starts right after a reset gets the sums of a line reset to zero. That takes one
more flip-flop per cell, which registers the clear term, and one LUT4. The head takes its
resets from two local copies of the track's reset, each set asynchronously and cleared on the
next edge, with an active-high output (specification section 13.1). The strobe register
stays on the track's reset, so it still takes the strobe sampled on the first edge after the
release, and the registers on the copies leave reset one edge later, when that strobe
reaches them.

The census below comes from `synth_ecp5 -nowidelut` of `lag_correlator` alone (128 lags, as in
`make primitives`) and `rtl/dsp/ooc/flop_census.py`. A reset net is one reached from
corr_rst_n through inverters, copies and the cell chain. The other LSR nets are synchronous
set and reset terms that synthesis found in the logic (the read registers' dump term, the
read counters' and the write offset's load values).

| Netlist | Flip-flops | On reset nets | Reset nets | Largest reset fan-out | On other LSR nets |
|---|---|---|---|---|---|
| Before (e9645e4) | 6,249 | 3,424 | 44 | 528 | 1,376 on 43 nets |
| After (09efbd7) | 6,464 | 207 | 45 | 32 | 1,410 on 46 nets |

The flip-flops of one track are grouped in the following table. Registers are assigned to a
group by their net names in the flattened netlist, and synthesis trims the unused stages of
the last cell.

| Group | Content | FF before | Reset before | FF after | Reset after |
|---|---|---|---|---|---|
| Line stages | four stages of {I, Q} per cell | 1,368 | 1,368 | 1,368 | 0 |
| Stream delay | three stages of {r, clear, dump, phase} per cell | 1,528 | 1,528 | 1,527 | 0 |
| Row pairs | low and high row sums of both parts | 1,204 | 0 | 1,204 | 0 |
| Read registers | last sums, zero unless dumping (dump term on LSR) | 1,376 | 0 | 1,376 | 0 |
| Cell reset chain | one register per cell | 44 | 1 | 44 | 1 |
| Line valid bits | one per line stage | 0 | 0 | 172 | 172 |
| Ring clear | clear term of the ring adder, one per cell | 0 | 0 | 43 | 0 |
| Readout tree | group and output OR registers | 128 | 0 | 128 | 0 |
| Head | input, tags, history, broadcast, sequencers, output, copies | 601 | 527 | 602 | 34 |
| Total | | 6,249 | 3,424 | 6,464 | 207 |

After the change the lockstep test (`tb/unit/lag`, RTL against its netlist, every lag sum
against the direct sum, resets in the dump and read windows and one releasing onto a block's
first slot) passes at 128 and 140 lags. A copy in which the first valid tap does not clear the
ring fails it: 224 lag sums on each side, the two blocks that start within 128 slots of a
reset, and three coverage points. The top-level main_path case passes with all 16 maps equal
to the model (commit 83712bc, which differs from 09efbd7 only in keep attributes, and again
at 668591a, line coverage 95.5%, 2,245 of 2,352 lines), and so do
the eleven directed cases with commit_latch, saturation and smoke (09efbd7, and 95fd2fe for
the second half) and the four-state smoke run in Icarus (95fd2fe). Commit 95fd2fe writes the
output word as a concatenation, because Icarus does not parse the named assignment pattern
of 09efbd7. Its netlist has the same cell counts, the same census and 1 EBR and 0 MULT18X18D,
and the lockstep test passes on it at both lag counts.

Placed and routed in its shell (`scripts/ooc.sh lag_array lag_correlator_ooc 160 SEED -D
SYNTHESIS rtl/corr/*.sv rtl/corr/ooc/lag_correlator_ooc.sv`), the array still meets 160 MHz.
FF and COMB include the 247 shell registers.

| Version | CCU2C | LUT4 | DPR16X4 | EBR | FF | COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Before (165cd7c, section 6) | 2,732 | 750 | 344 | 1 | 6,493 | 8,644 | 181.55 MHz | 184.67 MHz |
| After (09efbd7) | 2,732 | 779 | 344 | 1 | 6,708 | 8,673 | 182.72 MHz | 179.95 MHz |

    Info: 	          TRELLIS_FF:    6708/  83640     8%
    Info: 	        TRELLIS_COMB:    8673/  83640    10%
    Info:      setup  0.00  5.47 Source u_correlator.g_cell[41].u_cell.high_q[0]_TRELLIS_FF_Q_12.M
    Info: Max frequency for clock 'corr_clk': 182.72 MHz (PASS at 160.00 MHz)

The worst path is still a line stage through a row chain into a pair register.
`scripts/check_primitives.py` reports 1 EBR and 0 MULT18X18D for the array.

## 9 Block tag enable

In the routed image of netlist R2 (commit 8d053a0, seed 4,
`runs/pnr-4/record.md`), 49 endpoints per track missed 8.33 ns at up to
9.41 ns: the clock enables of the running block tags. The enable was
timeline.strobe and a slot == 0 compare of the timeline bus, which comes
from the timing unit across the device, and it drove all 89 tag and
steering registers.

The tags and the steering values now pass a register, and the running tags
load from it one cycle after the first slot's strobe, under three kept
copies of a registered enable. The finished copy takes the running tags
one cycle after the block's last slot, so the later load changes no output.
With `synth_ecp5 -nowidelut` of the shell and `scripts/logic_depth.py`, the
enable fell from 3 LUT levels on one 89-load net to a register with at most
34 loads. Placed and routed in its
shell (`scripts/ooc.sh lag_array lag_correlator_ooc 160 1 -D SYNTHESIS
rtl/corr/*.sv rtl/corr/ooc/lag_correlator_ooc.sv`) it reported

```
Info: 	          TRELLIS_FF:    6801/  83640     8%
Info: Max frequency for clock 'corr_clk': 186.05 MHz (PASS at 160.00 MHz)
```

against 6,708 flip-flops and 182.72 MHz on the same seed for commit 09efbd7
(section 8). The
row-pair paths of cell 0 (8.77 ns in the image) and the ring write of the
cells (8.50 ns) were not changed.
The lockstep test of `tb/unit/lag` (128 lags, RTL against its synthesized
netlist) passes on the changed array with 31,174 checks, 32 blocks on
each side and 15 coverage points, and at 140 lags (unit/lag140), and the top-level cases of
`runs/ooc-dsp.md` section 5 pass on the same commit, 127ffdf.

## 10 Not checked

The block tag change of section 9 was placed and routed on seed 1 alone
and not in the full image.
The arrays were not placed together with the rest of the image, so their closure in the
full device, with four arrays beside the rotators and with the added LUT sites, is not shown
here. Hold is not reported out of context. The testbench of section 5 is a scratch file
outside the repository, and the unit's own testbench and the comparison with the model are
still to be run against this design. The top-level simulation was not run after this
change. Behaviour was only checked with one strobe every third cycle. A longer gap between
strobes now leaves the ring entries in place, where the previous ring kept rotating.

For the reset change of section 8, the lockstep test was not run in Icarus, so the unreset
registers were not followed through a four-state run of the array alone, and the array was
not placed with the rest of the image. The slice count and the placer's effort with fewer
LSR groups were not measured.
