# Steering: state update in registers

## 1 Cause

In the routed image of netlist R2 (commit 8d053a0, seed 4, 89.86 MHz) 160
corr_clk endpoints of the steering unit arrived after 8.33 ns, between 8.39
and 10.37 ns. All of them were the per-track model state (tau, rho,
doppler, accel, doppler_rate and lead). The state registers took either a
word of the model store or their own sum in one cycle: the store address
counter read the distributed RAM, the word passed the clear multiplexer and
the load multiplexer, and the 32- or 40-bit sum passed the same multiplexer
after its carry chain. In the full image the placer spreads the unit's
cells, so each of these levels carried one or two nanoseconds of routing.

## 2 Fix

The store word is now registered before it loads a field, and the three
sums (tau + rho, rho + DELAY_ACCEL, f + DOPPLER_RATE) are registered on
every cycle. Each state register then takes a registered word or a
registered sum through one LUT. The loads move one stage later (stage 1 to
stage 8), the advance and the rounding to stage 9, the lead subtraction to
stage 10 and the clamp to stage 11, so an evaluation takes twelve cycles
instead of eleven. The sums of stage 8 see every field of a latch already
loaded, so the results are unchanged. Four kept copies of the advance
stage drive tau, rho, doppler and the output registers, and the load flag
(latch or clear pass) is a register. The model store, its read timing and the commit handshake are
unchanged, and a latch still reads the bank in eight cycles.

## 3 Runs

The unit was synthesized in its shell `rtl/steer/ooc/steering_ooc.sv`
with Yosys 0.69 and placed and routed alone with nextpnr-ecp5 0.11, with
the clock targets of `rtl/steer/ooc/clocks.py` (corr_clk 160 MHz, ctrl_clk
80 MHz):

```
yosys -p "read_slang rtl/common/irc_pkg.sv rtl/steer/ooc/steering_ooc.sv rtl/steer/steering.sv \
  --top steering_ooc; synth_ecp5 -nowidelut -top steering_ooc -json steer.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json steer.json \
  --pre-pack rtl/steer/ooc/clocks.py --placer static --seed SEED --threads 1
```

The logic levels come from `rtl/sram/ooc/logic_depth.py` on the same
netlist, which counts the LUTs (a distributed RAM read and a carry chain
count one each) between the last register and each flip-flop pin.

## 4 Results

The following table gives the levels ahead of the state registers of one
track, before (commit 121750f) and after (commit b3169a6).

| Register               | Pin | Levels before | Levels after | Fan-out of the last net |
|------------------------|-----|---------------|--------------|-------------------------|
| tau, rho, doppler      | DI  | 4             | 1            | 1                       |
| accel, doppler_rate    | DI  | 2             | 0            | 8                       |
| lead                   | DI  | 2             | 0            | 8                       |
| tau                    | CE  | 2             | 2            | 32                      |
| rho, doppler, accel    | CE  | 1             | 1            | 32                      |

The unit with its shell synthesizes to the cells of the following table.

| Commit  | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---------|------|-------|-----------------|------------|
| 121750f | 938  | 360   | 64              | 1,892      |
| b3169a6 | 795  | 360   | 64              | 2,488      |

The 596 added flip-flops are the three sums (112 a track), the store word
(32 a track) and the advance copies. The following table gives nextpnr's
maximum frequency after routing.

| Clock    | Target MHz | 121750f, seed 1 | 121750f, seed 2 | b3169a6, seed 1 | b3169a6, seed 2 |
|----------|------------|-----------------|-----------------|-----------------|-----------------|
| corr_clk | 160        | 204.1           | 196.2           | 216.1           | 224.9           |
| ctrl_clk | 80         | 445.4           | 440.9           | 440.0           | 442.1           |

```
Info: Max frequency for clock 'ctrl_clk': 439.95 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'corr_clk': 216.08 MHz (PASS at 160.00 MHz)
Info: Max delay posedge ctrl_clk -> posedge corr_clk: 1.12 ns
```

The worst corr_clk path after the change runs from a track's registered
strobe through the evaluate and start decode into the commit acknowledge
(four LUT levels), which the routed image did not list.

## 5 Tests and what was not checked

The top-level cases main_path (16 of 16 maps), commit_latch (24 of 24) and
smoke (12 of 12) pass on commit b3169a6 alone. With the delay line commits
after it (commit 46b88aa) these three and delay_steps, falling_delay,
pps_at_sample_edge, reset_sram and reset_corr pass with every map compared
(`runs/ooc-sram.md`, section 7). The steering unit has no unit test of its
own. The change was not placed in the full image, and the latch and commit
timing was checked only through these cases.
