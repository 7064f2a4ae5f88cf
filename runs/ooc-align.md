# Beam capture and alignment: out-of-context timing

## 1 Result

The beam_align unit meets its out-of-context targets on seeds 1 and 2 at
commits 8a622df and 8ee7259: corr_clk at 160 MHz (a third above 120 MHz) and both
front-end clocks at 54 MHz (a third above 40 MHz). The following table gives
the figures of that commit and of commit 4042e92 before it, run on the same
day, and those of commits e04bcd8 and e9645e4, the last one before the
reset change of section 2, run together earlier, all with the commands of
section 3.

| Commit | Seed | corr_clk Fmax | fe_up_clk Fmax | fe_dn_clk Fmax | Worst corr_clk path |
|--------|------|---------------|----------------|----------------|---------------------|
| e9645e4 | 1 | 169.98 MHz | 262.47 MHz | 281.69 MHz | 5.88 ns, PPS window flag through the outside-age compare chain |
| e9645e4 | 2 | 177.40 MHz | 211.55 MHz | 232.02 MHz | 5.64 ns, delivery update into a status enable |
| e04bcd8 | 1 | 176.71 MHz | 195.69 MHz | 224.27 MHz | 5.66 ns, outside age through its compare into outside_near |
| e04bcd8 | 2 | 176.21 MHz | 212.90 MHz | 201.94 MHz | 5.67 ns, same path |
| 4042e92 | 1 | 184.06 MHz | 189.00 MHz | 229.41 MHz | 5.43 ns, reflected range flag through the decision into a target enable |
| 4042e92 | 2 | 177.43 MHz | 232.72 MHz | 203.05 MHz | 5.64 ns, alignment memory read into the lanes register |
| 8a622df | 1 | 171.79 MHz | 280.03 MHz | 253.94 MHz | 5.82 ns, outside age through its compare into outside_near |
| 8a622df | 2 | 164.88 MHz | 279.56 MHz | 301.75 MHz | 6.07 ns, same path |
| 8ee7259 | 1 | 176.71 MHz | 257.86 MHz | 320.92 MHz | 5.66 ns, outside age through its compare into outside_near |
| 8ee7259 | 2 | 173.19 MHz | 272.11 MHz | 287.03 MHz | 5.78 ns, dn_lost through the marker check into a target count |
| 219c712 | 1 | 183.92 MHz | 245.34 MHz | 259.00 MHz | 5.44 ns, a stream's read index into in_range |
| 219c712 | 2 | 171.97 MHz | 259.40 MHz | 297.89 MHz | 5.81 ns, same path |
| 8722171 | 1 | 183.35 MHz | 273.37 MHz | 267.52 MHz | 5.45 ns, a stream's read index into in_range |
| 8722171 | 2 | 180.70 MHz | 267.67 MHz | 265.32 MHz | 5.53 ns, an alignment memory read into the lanes register |
| da8d8e9 | 1 | 188.04 MHz | 293.94 MHz | 250.19 MHz | 5.32 ns, a stream's phase flag into the candidate stamp's load |
| da8d8e9 | 2 | 183.76 MHz | 292.40 MHz | 298.51 MHz | 5.44 ns, a stream's write pointer into the candidate stamp's load |

Commit 219c712 tests the outside age against P - 1, P and P + 1 kept
beside P by equality, where it formed their difference first, and gives
each stream its own kept copies of the decision outputs; outside_near is off
both seeds' worst paths. Commit 8722171 gives the valid bits their own kept
delivery copies and the period multiplier a registered not-zero flag.
Synthesis of 8722171 gives 1,704 LUT4, 512 CCU2C, 2,929 TRELLIS_FF and
8 DP16KD.

Commit 8ee7259 holds off the flywheel's decision for an edge classified in
the decision slot (specification 6.3). The decision logic is on neither
seed's worst path, and synthesis gives 1,585 LUT4, 500 CCU2C, 2,852
TRELLIS_FF and 8 DP16KD.

Commit 8a622df adds the front ends' 32-bit write counts and marker stamps,
the count between taken markers and the fill change record of the streams
(specification 6.4 to 6.6). Its worst path is still the timing unit's, and
the new logic's own worst path on the first build of that change, the
fill record's compare into its enables, reached 166.11 MHz on seed 2 before
that compare was moved to the cycle after the sample.

The RTL of commit 14db4cd has the same logic with the timeline stage
written as one struct, and synthesis mapped it to 31 fewer LUT4; it reached
181.52 and 185.29 MHz on the same seeds. An earlier record of this unit
gave 171.88 and 175.19 MHz for corr_clk on seeds 1 and 2 before commit
e9645e4. The front-end clocks are more than
three times their target on every run, so their spread between runs does
not matter.

The unit alone uses the resources in the following table, from
`synth_ecp5 -nowidelut` on the wrapper of section 3.

| Resource | e9645e4 | e04bcd8 | 4042e92 | 8a622df | Plan |
|----------|---------|---------|---------|---------|------|
| LUT4 | 1,267 | 1,378 | 1,451 | 1,558 | |
| CCU2C | 413 | 413 | 425 | 489 | |
| LUT total (CCU2C as two) | 2,093 | 2,204 | 2,301 | 2,536 | 3,200 |
| TRELLIS_FF | 2,418 | 2,437 | 2,562 | 2,763 | |
| of them with a set/reset | 1,906 | 598 | 613 | 665 | |
| set/reset nets | 3 | 17 | 17 | 19 | |
| (clock, set/reset, enable) groups | 85 | 111 | 126 | 140 | |
| DP16KD | 8 | 8 | 8 | 8 | 8 |
| TRELLIS_COMB after packing | 2,335 | 2,446 | 2,551 | 2,818 | |

The flip-flop counts include the wrapper's 385 port registers and one
wrapper flop with a reset. At commit e04bcd8, 14 of the flops are the
unit's local reset copies, and at commit 8a622df 16, because each capture
keeps a second copy for the upper write count. `scripts/reset_stats.py`
on the netlist of 8a622df reports no net above 64 flip-flops (the largest
is unit.timing.reset[2] with 62) and the same three port inverters as the
only LUT-driven nets, now reaching 16 flops.

## 2 Resets

Before commit 162d211, 1,905 of the unit's flip-flops took a reset, through
three nets: the inverted corr_rst_n (1,696 flops) and the inverted front-end
resets (105 each). synth_ecp5 maps only active-high set and reset onto
TRELLIS_FF, so each of these nets was a LUT inverter driving every flop of
its domain in the unit. `scripts/reset_stats.py` on that netlist reported

```
   1,696   1,696  LUT4        LUT of corr_rst_n  (unit.timing 594, unit.g_fe[0].stream 388, unit.g_fe[1].stream 384 and 2 more)
     105     105  LUT4        LUT of fe_up_rst_n  (unit.g_fe[0].capture 105)
reset_stats: 3 nets above 64 flip-flops, 3 driven by a LUT
```

The unit now resets only its control state, the per-second sums and the
reported status. Each of the three submodules builds active-high local
copies of its reset port (six in align_timing, three per align_stream, one
per align_capture), which reach 283, 122, 121 and 29 flops, at most 62
each. Datapath registers and
registers that are loaded before anything reads them take no reset. The
first netlist of that change still put 26 groups of them on synchronous
set/reset nets, because synthesis maps a multiplexer to a constant (a count
restarting at 1, a clamp, a cleared product) onto the flop's LSR input. Those
constants are now applied with AND masks. With them the unit takes 111
more LUT4 than before (about 80 for the masks and the rest from a different
mapping), and the report reads

```
      62      62  TRELLIS_FF  unit.timing.reset[2]  (unit.timing 62)
      12      12  LUT4        LUT of corr_rst_n  (unit.timing.local_reset 6, unit.g_fe[0].stream 3, unit.g_fe[1].stream 3)
       1       1  LUT4        LUT of fe_up_rst_n  (unit.g_fe[0].capture 1)
reset_stats: 0 nets above 64 flip-flops, 3 driven by a LUT
```

The three remaining LUT-driven nets are the inverters of the active-low
reset ports, and they drive the 14 local copies alone. The ports keep their
polarity, because the other units' ports have it too. The local copies
release one clock edge after the port, so the unit's registers leave reset
on edge R + 2 of the specification's reset plan: one corr_clk edge later
than before, and two edges later in the front-end domains, whose ports now
have a top-level copy too. The control groups rose from 85 to 111, because the unreset
registers and each local copy form groups of their own with their enables.

With the RTL of commit e04bcd8, `make lint` is clean, main_path passes with
all 16 maps equal to the model (line coverage 96.0%, 2,195 of 2,286 lines),
all 14 cases of `make sim-directed` pass with every map compared, and the
Icarus smoke run (`make sim-icarus`) ends with no error and no unknown SRAM
output. The first three directed cases and one main_path run were first run
on commit 162d211, which has the same logic, and passed there too. The
whole-image figures of the reset check are in the specification's reset
plan; that netlist was synthesized from commit 162d211.

## 3 How it was run

The wrapper `rtl/align/ooc/beam_align_ooc.sv` registers every input on its own
clock and every output on corr_clk, and builds the unit with `IOLOGIC = 0`,
because out of context there are no pads for the pin registers. PPS and the
three resets enter unregistered, as on the board. The commands were:

```
scripts/ooc.sh align_s1 beam_align_ooc 160 1 rtl/align/*.sv rtl/mon/reset_copy.sv rtl/align/ooc/beam_align_ooc.sv
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json build/ooc/align_s1/align_s1.json --pre-pack rtl/align/ooc/clocks.py \
  --placer static --seed N --report build/align/clk_report_sN.json -l build/align/clk_pnr_sN.log
python3 scripts/reset_stats.py build/ooc/align_s1/align_s1.json --levels 3 --max-fanout 64
```

`clocks.py` sets corr_clk to 160 MHz and the two front-end clocks to 54 MHz.
The figures of commit e9645e4 come from the same commands on an export of
that commit, without `rtl/mon/reset_copy.sv`, which it does not have. Those
of commit 4042e92 come from the same commands with that commit's five
`rtl/align/*.sv` files in place of the current ones.

## 4 Closure steps

The first build reached 124 MHz. Each slot is three corr_clk cycles, but
nextpnr has no multicycle constraint, so every path had to fit one 6.25 ns
cycle. The fixes split the per-slot work over the three phase edges. The
following table lists each step on seed 1.

| Step | Worst path before the change | Change | corr_clk Fmax after |
|------|------------------------------|--------|---------------------|
| 1 | slot count to marker deviation to decision to counter enable | deviation formed at the phase-0 and phase-1 edges | 123.38 MHz |
| 2 | frame clamp and x200 product into the period multiplier | clamp and product registered | 147.19 MHz |
| 3 | provisional lead, subtract then compare | one adder forming fill - lead - 1 | 145.05 MHz |
| 4 | delivery update chained into the boundary decision | decision applied at the phase-0 edge after the decide slot | 147.47 MHz |
| 5 | marker report freshness check into the pending enable | check registered the cycle after the catch | 161.00 MHz |
| 6 | PPS classification into the boundary logic | PPS classified at the phase-1 edge | 185.94 MHz |
| 7 | phase decode fanning out to every enable (157.33 MHz after the decide outputs were registered) | phase flags decoded a cycle ahead into flops | 177.71 MHz |
| 8 | target count zero test in the delivery update (seed 2 at 162.84 MHz) | zero flag registered at phase 1 | 171.88 MHz |

A typical report line before step 1 was

```
ERROR: Max frequency for clock  'corr_clk': 124.02 MHz (FAIL at 160.00 MHz)
Info: 2.34 ns logic, 5.72 ns routing
```

and after step 8

```
Info: Max frequency for clock  'corr_clk': 171.88 MHz (PASS at 160.00 MHz)
Info: 2.23 ns logic, 3.58 ns routing
```

The read of the alignment memories (DP16KD DOB, 4.26 ns clock-to-out) goes
straight into a register and takes 5.63 ns routed, so it stays below the
period without the memory's output register.

## 5 Crossings

Every fe-to-corr path ends in a synchronizer or in a register that takes
data held stable by a toggle. The worst routed delays were 1.13 ns to 1.20 ns
(fe_up_clk Gray pointer and marker report, fe_dn_clk marker index). The
marker report is held for one whole marker interval and is caught at least
two corr_clk cycles after its toggle changes. The EBR data crossing is
guarded by the Gray write pointer.

## 6 Pin registers

The 64 data inputs of the two front ends were checked for IOLOGIC packing
with `rtl/align/ooc/align_pins.sv`, which puts both captures and their
memory lanes on the board's front-end and PPS pins. It was synthesized with
the ECP5 cell library loaded first (`read_verilog -lib +/ecp5/cells_sim.v`
before `read_slang`), because the unit instantiates IFS1P3DX, and placed
with `constraints/irc.lpf`. The wrapper's own read-back ports have no pins in
that file, so this check alone used `--lpf-allow-unconstrained`. nextpnr
reported

```
Info: IOLOGIC component g_fe[1].capture.g_iologic.g_pin[9].pin_register connected to PIO Bel X126/Y53/PIOC
Info:              IOLOGIC:      64/    224    28%
Info: Max frequency for clock '$glbnet$fe_up_clk$TRELLIS_IO_IN': 423.55 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock '$glbnet$fe_dn_clk$TRELLIS_IO_IN': 339.90 MHz (PASS at 40.00 MHz)
```

with all 64 pin registers packed (seed 1).

## 7 Control paths of the full image

In the routed image of netlist R2 (commit 8d053a0, seed 4, 89.86 MHz,
`runs/pnr-4/record.md`), 37 corr_clk endpoints of the streams and 12 of the
timing unit arrived later than 8.33 ns. The worst were the sample data
registers at 10.67 ns, whose mask deliver_now combined the delivery
register with the marker check of the four lanes, and the outside-age
counter's enable at 9.71 ns, a 27-bit saturation test.

The changes are these:

- The delivery register and the marker check flag have a kept copy per
  lane pair, and each pair's mask reads only its own copies and the lanes.
- NOT_LOCKED is gathered in the cycle after each slot end from the
  registered delivery, with the second start registered with it, instead
  of from the delivery update at the slot end.
- The decision's deviation and interval registers are loaded at every
  decide edge, because their flags stay clear through a faulted decide slot.
- The outside-age saturation test is registered a cycle ahead, since the
  age changes only at a slot end.
- The frame's interval count passes a local register before its clamp.

The following table gives the logic levels in front of each register group
and its largest enable net, from `scripts/logic_depth.py` on `synth_ecp5
-nowidelut` of the wrapper of section 3, at commit 121750f and after the
changes.

| Registers | Input | Levels before | Levels after | Enable loads after |
|-----------|-------|---------------|--------------|--------------------|
| sample data (32 per stream) | DI | 4 | 3 | at_phase0, a register |
| sample valid | DI | 3 | 2 | at_phase0, a register |
| flags_acc | DI | 5 | 2 | |
| event deviation and interval (34 per stream) | CE | 2 | 1 | 34 |
| outside age (27) | CE | 5 | 1 | 27 |
| clamped interval count | DI | 4 from the host registers | 4 from a local register | |
| delivery registers | DI | 4 | 4 | |

Placed and routed with `scripts/ooc.sh align_s1 beam_align_ooc 160 1
rtl/align/*.sv rtl/mon/reset_copy.sv rtl/align/ooc/beam_align_ooc.sv`,
which sets 160 MHz on every clock, the routed unit reported

```
Info: 	          TRELLIS_FF:    2460/  83640     2%
Info: Max frequency for clock 'fe_up_clk': 216.08 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'fe_dn_clk': 219.78 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock  'corr_clk': 181.23 MHz (PASS at 160.00 MHz)
```

on seed 1. Section 1 gives 176.71 to 181.52 MHz on seed 1 for earlier
commits, from the second nextpnr run of section 3 with `clocks.py`, which
was not repeated here, so the figures are close but not equal in method.
The timeline stage of the outside window (outside_near, 9.16 ns in the
image), the decision's state updates (up to 9.37 ns) and the delivery
update (8.43 ns) were not changed.

The top-level cases were run on the RTL of commit 127ffdf with
`scripts/run_cases.py -j 2`, and all of them passed with every map equal to
the model: main_path (16 maps), smoke (12), commit_latch (24), saturation
(12), and the directed cases delay_steps, falling_delay,
pps_at_sample_edge, fe_up_gap4, fe_up_runt, fe_up_stop,
fe_dn_return_after_pps, pps_step, reference_loss, reference_loss_slow,
reset_corr, reset_fe_up and reset_fe_dn.

## 8 Fill check

The fill check (specification 6.6) adds, per stream, a copy of the write
pointer's low bit, the edge of its last step, the chosen sample edge, the
current and the mapping's fill (12 bits each, write pointer minus slot
count) and two control flags, and one more term in the boundary decision's
confirm. It was placed and routed with the commands of section 3
(`scripts/ooc.sh` at 160 MHz on every clock, then `clocks.py` on seeds 1
and 2) on commit 801804f, which has the check alone, and on commit 62c0d98,
which merges it with the control path changes of section 7. The following
table gives the corr_clk figures from the `clocks.py` runs, with commit
e04bcd8 of section 1 for comparison.

| Commit | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 | Worst corr_clk path |
|--------|------|-------|------------|--------|--------|---------------------|
| e04bcd8 | 1,378 | 413 | 2,437 | 176.71 MHz | 176.21 MHz | outside age into outside_near |
| 801804f | 1,405 | 425 | 2,505 | 185.87 MHz | 166.36 MHz | outside_since through the window compare into outside_near, 6.01 ns on seed 2 |
| 62c0d98 | 1,399 | 425 | 2,528 | 178.38 MHz | 180.83 MHz | same path, 5.61 and 5.53 ns |

Every run passes 160 MHz, a third above 120 MHz, and the front-end clocks
stay above 190 MHz. The 68 flip-flops and 12 CCU2C that the check adds are
its registers and the two 12-bit subtractions. No path of the check is the
worst path on any of these runs; the spread between seeds on commit
801804f comes from the timing unit's window compare, which section 7
changed and which the check does not touch. Seed 2 of the merged commit
reported

```
Info: Max frequency for clock  'corr_clk': 180.83 MHz (PASS at 160.00 MHz)
Info: 2.26 ns logic, 3.28 ns routing
```

## 9 Not checked

The control path changes of section 7 were placed and routed on seed 1
alone and not in the full image, so their effect there is not measured.
The short Icarus four-state run of smoke (`make sim-icarus`) passes on
commit 127ffdf, but it covers 20 us, so the registers that the changes
add without a reset (the outside-age test and the interval count copy)
were followed through their first loads only in Verilator.
Hold times were not reported by these runs, and it was not checked whether
nextpnr times the paths into the local reset copies' LSR inputs. No
top-level case asserts one domain's reset alone in mid-traffic, so the
release edges of section 2 are covered only by the power-up release and the
front-end clock faults. The pin-register-to-fabric path
was timed only in the wrapper of section 6, not in the full image. The PPS
pin to its three sampling flops is not timed, because it is asynchronous by
design. The crossing delays above were
not compared with bounds, because the specification does not list them yet.
