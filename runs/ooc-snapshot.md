# Snapshot unit: out-of-context timing

## 1 Result

The snapshot unit meets its out-of-context targets on seeds 1 and 2,
corr_clk at 160 MHz and ctrl_clk at 80 MHz, each a third above its clock in
the image. The figures are from the RTL of commit 19caacf, run at commit
0037d5a, whose unit sources are the same. The following table gives the
routed maximum frequencies.

| Seed | corr_clk Fmax | ctrl_clk Fmax | Worst corr_clk path | Worst ctrl_clk path |
|------|---------------|---------------|---------------------|---------------------|
| 1    | 195.85 MHz    | 173.22 MHz    | 5.11 ns, skip count zero test to the position enables | 5.77 ns, EBR output through the word select to read_data |
| 2    | 187.37 MHz    | 155.86 MHz    | 5.34 ns, same path | 6.42 ns, same path (4.26 ns of it the EBR's clock-to-output) |

The unit alone, synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`, no
shell), uses the resources in the following table. `scripts/check_primitives.py`
accepts its EBR and multiplier counts against section 11.1 of the
specification, and rejects a copy of the netlist with one DP16KD removed.

| Resource   | Used | Plan |
|------------|------|------|
| LUT4       | 214  | |
| CCU2C      | 97 (194 LUT4 equivalent) | |
| LUT total  | 408  | 1,500 (with PPS tagging) |
| TRELLIS_FF | 459  | |
| DP16KD     | 16   | 16 |
| MULT18X18D | 0    | 0 |

With the shell's port registers, nextpnr packs 454 TRELLIS_COMB, 704
TRELLIS_FF and 16 DP16KD.

## 2 Runs

`scripts/ooc.sh snapshot snapshot_ooc 160 SEED rtl/snap/snap_ram.sv
rtl/snap/snapshot.sv rtl/snap/ooc/snapshot_ooc.sv` synthesized the shell
and placed and routed it with every clock at 160 MHz. Because ooc.sh sets
one frequency for all clocks, the same netlist was placed and routed again
with the targets of `rtl/snap/ooc/clocks.py` (`--pre-pack`, corr_clk 160 MHz,
ctrl_clk 80 MHz). The placements and the figures came out the same. Some
lines from seed 2:

```
ooc.sh, all clocks at 160 MHz:
ERROR: Max frequency for clock 'ctrl_clk': 155.86 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'corr_clk': 187.37 MHz (PASS at 160.00 MHz)
clocks.py:
Info: Max frequency for clock 'corr_clk': 187.37 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 155.86 MHz (PASS at 80.00 MHz)
Info: Max delay posedge corr_clk -> posedge ctrl_clk: 1.41 ns
Info: Max delay posedge ctrl_clk -> posedge corr_clk: 1.12 ns
```

The ooc.sh failure on seed 2 is ctrl_clk against 160 MHz, twice its target.
The ctrl_clk path starts at the EBR's registered address and is mostly the
EBR's own clock-to-output, so the host's read is given two ctrl_clk cycles.

The ctrl_clk critical path of seed 1 is the same EBR-to-read_data path. The
first run, on the working tree of commit d8d1aeb (the buffer filled
with zeros by an assignment pattern instead of loops), is compared with the
final one in the following table.

| Run                 | Seed | corr_clk Fmax | ctrl_clk Fmax (at 160 MHz) |
|---------------------|------|---------------|----------------------------|
| d8d1aeb, ooc.sh     | 1    | 200.64 MHz    | 172.47 MHz                 |
| 0037d5a, ooc.sh     | 1    | 195.85 MHz    | 173.22 MHz                 |
| 0037d5a, ooc.sh     | 2    | 187.37 MHz    | 155.86 MHz (fails 160)     |

## 3 Crossings

The routed delays of the unit's crossings, against the bounds of crossings
X25 and X26 in section 12.3 of the specification, are given in the
following table. nextpnr reports only the longest path in each direction.

| Direction        | Seed 1  | Seed 2  | Longest path                              | Bound    |
|------------------|---------|---------|-------------------------------------------|----------|
| corr_clk to ctrl | 1.36 ns | 1.41 ns | result_status to SNAP_STATUS (X25)        | 16.67 ns |
| ctrl_clk to corr | 1.14 ns | 1.12 ns | held SNAP_SECOND to the corr copy (X26)   | 8.33 ns  |

## 4 Not checked

Hold was not reported separately. The unit is not yet in the image, so its
crossings have not been checked on the full image's routed delays.

## 5 Cancel and missed after a corr reset

The unit gained a cancel input (a write of 0 to SNAP_CONTROL[0] while
armed), and the corr side now answers as missed a request that is still
raised when its synchronizer has refilled after a corr reset (two flops,
`refilled` and `stale`). The shell registers the new input like the arm.
The RTL of commit 7c7da7d was run with the commands of section 2, nextpnr
with `--threads 1` and the targets of `clocks.py`. Synthesis of the shell
gave 219 LUT4, 97 CCU2C, 708 TRELLIS_FF and 16 DP16KD (the unit alone was
not synthesized again). The routed figures are given in the following
table, against those of section 1.

| Seed | corr_clk before | corr_clk after | ctrl_clk before | ctrl_clk after |
|------|-----------------|----------------|-----------------|----------------|
| 1    | 195.85 MHz      | 192.16 MHz     | 173.22 MHz      | 162.47 MHz     |
| 2    | 187.37 MHz      | 190.77 MHz     | 155.86 MHz      | 171.94 MHz     |

```
seed 1: Info: Max frequency for clock 'corr_clk': 192.16 MHz (PASS at 160.00 MHz)
seed 1: Info: Max frequency for clock 'ctrl_clk': 162.47 MHz (PASS at 80.00 MHz)
seed 1: Info: Max delay posedge corr_clk -> posedge ctrl_clk: 1.35 ns
seed 1: Info: Max delay posedge ctrl_clk -> posedge corr_clk: 1.12 ns
seed 2: Info: Max delay posedge corr_clk -> posedge ctrl_clk: 1.43 ns
seed 2: Info: Max delay posedge ctrl_clk -> posedge corr_clk: 1.02 ns
```

The worst corr_clk path still starts at the skip count and ends at the
acknowledge's enable logic, and both crossings stay far inside the bounds
of X25 and X26. The cancel input is not yet driven in the image, so the
image's figures are unchanged by it.


## 6 Flags for the slot take and a registered result

In the full image (netlist R9, seed 2) nine corr_clk endpoints of this unit
arrived late, worst 9.11 ns: the slot take's 26-bit skip test through four
LUTs and 3.94 ns of routing to the enable of `result_status`, and the
period product's operand `multiplicand` loaded from the clamped block count
through two adders, with the frame fields coming from across the device.

The skip and position tests are now flags (`skip_done`, `position_last`)
set a slot ahead, so the take is one LUT from registers. The status is
written a cycle after the last slot from `invalid`, which holds that slot by
then, and the acknowledge rises in the same cycle, so the result is still
stable whenever the acknowledge is high. The frame fields are registered
before the clamp, and the scaled block count before the product, which
only delays the period by two cycles. The snapshot unit test passed
(`unit/snap`) and lint is clean. The shell was run with
`scripts/ooc.sh snapshot snapshot_ooc 160 SEED ...` (every clock at
160 MHz, against ctrl_clk's own target of 80 MHz), giving 226 LUT4, 97
CCU2C, 746 TRELLIS_FF and 16 DP16KD.

| Seed | corr_clk before (7c7da7d) | corr_clk after | ctrl_clk after |
|------|---------------------------|----------------|----------------|
| 1    | 192.16 MHz                | 203.42 MHz     | 169.06 MHz     |
| 2    | 190.77 MHz                | 225.78 MHz     | 170.47 MHz     |

The worst corr_clk path is now the 32-bit comparison of the running second
with the target second, which the capture needs in the cycle of a strobe,
so it is left as it is.

## 7 Clamp compares and a two-stage block count

In the full image (netlist R14, seed 2) two endpoints of the period
arrived late: the clamp of COH_BLOCKS, which synthesis mapped onto the
set/reset input of `blocks` (8.85 ns), and the three-term sum into
`scaled_blocks` (8.34 ns). The clamp's compares are now registered from the
frame fields, and the sum takes two stages, one more cycle of
latency on a period that is recomputed every 11 cycles (commit da8d8e9).
The snapshot unit test passed (90,149 checks). The shell was placed and
routed with the targets of `rtl/snap/ooc/clocks.py`:

| Seed | corr_clk | ctrl_clk |
|------|----------|----------|
| 1    | 221.48 MHz | 166.86 MHz |
| 2    | 216.97 MHz | 168.24 MHz |
