# Out-of-context timing of the SRAM delay line

## 1 Runs

The logic of `sram_delay` behind its pad registers (`sram_core`) was
synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`) and placed and routed
alone with nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8
--out-of-context --placer static`). The shell `rtl/sram/ooc/sram_core_ooc.sv`
registers every input and output in its own domain and stands fabric
flip-flops in for the IOLOGIC registers, which an out-of-context run cannot
place. The runs used `scripts/ooc.sh`, which sets one frequency for every
clock, so each seed was run twice:

```
F="rtl/sram/ooc/sram_core_ooc.sv rtl/sram/sram_core.sv rtl/sram/sram_reader.sv \
   rtl/sram/sram_ctrl.sv rtl/sram/sram_fifo.sv rtl/sram/sram_reset_sync.sv rtl/sram/sram_status.sv"
scripts/ooc.sh sram_160 sram_core_ooc 160 SEED $F     # corr_clk target
scripts/ooc.sh sram_178 sram_core_ooc 178 SEED $F     # sram_clk target
```

The corr_clk figure is taken from the 160 MHz run and the sram_clk figure
from the 178 MHz run. With the static placer both runs of a seed gave the
same placement and the same figures.

The pads were checked in a full run with an LPF. The shell
`rtl/sram/ooc/sram_pin_check.sv` drives the unit from an internal slot
generator and folds every output into one status pin, and
`rtl/sram/ooc/sram_pin_check.lpf` places the SRAM pins on the image's sites
in banks 0 and 1 (static strapping pins in bank 2) at LVCMOS33, with both
clocks on input pins. It was synthesized with the ECP5 cell library read
first, because the pad registers are instantiated:

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang rtl/common/irc_pkg.sv rtl/sram/sram_*.sv rtl/sram/ooc/sram_pin_check.sv \
  --top sram_pin_check; synth_ecp5 -nowidelut -top sram_pin_check -json pin_check.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pin_check.json \
  --lpf rtl/sram/ooc/sram_pin_check.lpf --placer static --seed SEED --sdf routed.sdf
```

## 2 Results

The unit's figures below are from synthesis of `sram_delay` alone. The LUT
total counts each CCU2C as two LUTs and each TRELLIS_DPR16X4 as six, as
nextpnr does.

| LUT4  | CCU2C | DPR16X4 | LUT total | FF    | EBR | MULT18 |
|-------|-------|---------|-----------|-------|-----|--------|
| 1,521 | 361   | 83      | 2,741     | 4,568 | 8   | 0      |

The eight EBRs are the write queue (five, 162 bits wide) and the slot delay
line (three, 105 bits wide). The LUT total is 10% above the requirements'
estimate of 2,500 for this unit.

The following table gives nextpnr's maximum frequency after routing, for the
first run and for the final RTL.

| Run                      | Clock    | Target MHz | Seed 1 | Seed 2 |
|--------------------------|----------|------------|--------|--------|
| first, out of context    | corr_clk | 160        | 92.5   | -      |
| first, out of context    | sram_clk | 178        | 130.9  | -      |
| final, out of context    | corr_clk | 160        | 174.4  | 176.9  |
| final, out of context    | sram_clk | 178        | 188.1  | 186.4  |
| final, pad check         | corr_clk | 120        | 168.4  | 162.0  |
| final, pad check         | sram_clk | 133.33     | 188.8  | 160.1  |

Some lines from the final runs:

```
Info: Max frequency for clock 'corr_clk': 174.37 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'sram_clk': 188.08 MHz (PASS at 178.00 MHz)
Info: Max delay posedge corr_clk -> posedge sram_clk: 1.71 ns
Info: Max delay posedge sram_clk -> posedge corr_clk: 1.12 ns
Info: Max frequency for clock '$glbnet$sram_clk$TRELLIS_IO_IN': 160.10 MHz (PASS at 133.33 MHz)
```

In the pad check all 59 SRAM IOLOGIC sites were used: 22 with an output
register (address, chip enable, write enable), 36 with output, tristate and
input registers (DQ), and one ODDRX1F (the forwarded clock). No pad register
was left in the fabric on either seed.

## 3 Causes and fixes

The first run failed both clocks. Each later run moved the worst path, and
the fixes below were made in turn.

The block RAMs' clock-to-output is 4.1 to 4.3 ns without the output
register, which Yosys does not infer. The delay line's word and the write
queue's entry are now registered once more in the fabric before any logic.
The write queue names its entry two edges ahead, so the controller still
sends an entry's four words back to back.

The controller's read credit and the queues' empty tests were chains of
subtractors and compares ahead of the pop. The empty and full tests are now
pointer compares, the credit is registered with two entries in reserve, and
the Gray pointers are registered from the binary pointers.

On the corr side, a response went from the queue through the reader's list
lookup, the address compare and the late test into the word table in one
cycle. Responses now pass through one stage register, each reader keeps its
oldest awaited request in a register, and the word is written a cycle after
it is taken. The word table is read a cycle after the slot's use is seen, so
that write is always visible.

The reader's window subtract, realignment compare and reuse compare were
chained. The reuse compare now has its own stage, and the realignment count
starts at -511, so it is compared with the window without an adder. The
request arbiter became a one-per-cycle scan into a push register, and the
write queue's group end is registered from the input strobe.

The interval start fanned out through a queue of 264-bit steering values.
The steering values are now sampled on every strobe, and the wide registers
load from a registered interval flag.

## 4 Not checked

With the pads at the top edge the sram_clk logic spreads further. The pad
check meets 133.33 MHz on both seeds but falls to 160.1 MHz on seed 2, below
the out-of-context target of 178 MHz. The worst path there runs from the
write queue's empty test through the read select into the read queue's
pointer, not through a pad. The pad check times only
register-to-register paths. Its pad timing is derived by hand in
`doc/sram_budget.rst`, because nextpnr models the IOLOGIC and pad cells with
placeholder delays and the primary clock network with none.

## 5 Command stage, reset copies and clock-stop reset

The full-image route of run fK (`runs/pnr-3/record.md`) reached 128.57 MHz
on sram_clk. Its worst path ran from the controller's select logic, placed
at (57,2) beside the SRAM pins, to the first write-data stage at (62,26)
beside the write queue's block RAMs: 7.78 ns, 7.02 ns of it routing. The
select decision fed the pad registers through one fabric register and the
write-word multiplexer in the same cycle, so the pads pulled the select
logic to the top edge and the multiplexer's select had to cross the rows
down to the queue.

The command now passes two registers on its way to the pads, and the write
word and address are picked a cycle after the select with a registered copy
of the beam count. Every path between the select logic and the pads is a
bare register-to-register hop, and the multiplexer sits with the queue's
output register. The pad timing of the bus is unchanged (specification,
section 7.2); a read's word reaches the response queue one sram_clk cycle
later.

The same commits remove the resets from every data, address and queue
register and give each remaining reset its own active-high copy of at most
64 loads (specification, section 7.7), and add the clock-stop reset. Each
reader's look-ahead sum is compared with its window a cycle after the sum:
without that stage the window subtract, the sum and the compare were three
carry chains in one cycle, and corr_clk reached only 138.05 MHz out of
context on seed 1 (commit 8854c5e).

The runs used the commands of section 1 with `rtl/sram/sram_reset_copies.sv`
added to the file list, and nextpnr with `--threads 1`. Synthesis of
`sram_core_ooc` gave 1,458 LUT4, 437 CCU2C, 83 TRELLIS_DPR16X4, 8 DP16KD
and 5,871 TRELLIS_FF, the shell's registers included. The results at commit
291d417 are given in the following table, with the figures of section 2
before the change; those were not run again with one thread. In the pad
check all 59 SRAM IOLOGIC sites were used on both seeds, as before.

| Run                      | Clock    | Target MHz | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|--------------------------|----------|------------|----------------|----------------|---------------|---------------|
| out of context           | corr_clk | 160        | 174.4          | 176.9          | 166.7         | 166.6         |
| out of context           | sram_clk | 178        | 188.1          | 186.4          | 183.3         | 193.2         |
| pad check                | corr_clk | 120        | 168.4          | 162.0          | 156.4         | 172.2         |
| pad check                | sram_clk | 133.33     | 188.8          | 160.1          | 182.9         | 185.6         |

Some lines from the runs at commit 291d417:

```
Info: Max frequency for clock 'corr_clk': 166.69 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'sram_clk': 183.25 MHz (PASS at 178.00 MHz)
Info: Max delay posedge corr_clk -> posedge sram_clk: 1.79 ns
Info: Max delay posedge sram_clk -> posedge corr_clk: 0.94 ns
```

The worst corr_clk path is now a reader's request list tail through the
response queue's empty test to its drop flag (6.00 ns), and the worst
sram_clk path runs from the response queue's write pointer to the write
queue's pointer synchronizer (5.46 ns, 3.51 ns of it routing); neither
touches the select logic or the write data.

Synthesis of `sram_delay` alone (`synth_ecp5 -nowidelut`, pads included)
gives the flip-flop counts of the following table, from
`rtl/sram/ooc/ff_census.py`, which groups the TRELLIS_FF cells of a netlist
by source line and counts those with a set/reset input. The figures are
those of commit e9645e4 before and 291d417 after.

| Group | Holds | FF before | With set/reset | FF after | With set/reset |
|---|---|---|---|---|---|
| Input stage | slot data, steering sample, windows, slot strobes | 468 | 468 | 472 | 79 |
| Write packer | first three samples of each slot group | 108 | 108 | 108 | 0 |
| Request scan and push | reader scan, push register, blackout | 25 | 25 | 25 | 5 |
| Readers (4) | age counts, stage pipelines, entry allocation, request buffers, list pointers, fill and line stages | 764 | 764 | 932 | 256 |
| Queues (3) | Gray pointers and their synchronizers, write queue block RAM output | 312 | 150 | 312 | 150 |
| Controller | select state, command, read tags, read word, response entry, write data | 381 | 271 | 428 | 23 |
| Pads | address, CE#, WE#, DQ output, tristate and input | 130 | 22 | 130 | 2 |
| Slot line | three-cycle carry, block RAM output, pointers | 330 | 225 | 330 | 18 |
| Outputs | output pipeline, track outputs, interval pulses | 317 | 317 | 317 | 6 |
| Steering queue and output | waiting values, their count, steering output | 794 | 794 | 794 | 266 |
| Status | event and count registers, clears, held status | 639 | 627 | 645 | 633 |
| Path control, synchronizers, reset copies, stop detector | flush, ready, synchronizers, reset copies, stop detector | 12 | 12 | 42 | 41 |
| other | reader list heads and response stage, whose source line synthesis did not keep | 296 | 204 | 296 | 0 |
| total | | 4,576 | 3,987 | 4,831 | 1,479 |

The set/reset net with the most loads went from 3,181 flip-flops
(corr_rst_n through one LUT inverter) to 63 (the copy for path control,
slot line and status control). The 633 status flip-flops that keep a
set/reset are the 312 held counts, cleared by six reset copies, and the 300
running counts, whose second-start clear uses the synchronous reset input
from six registered copies of the clear. In the input stage, 72 of the 79
are the windows, which the first strobe after a reset clears through the
synchronous reset input, 18 per track. The readers, controller, outputs and
slot line keep resets only on their strobes, counts and pointers.

Not checked: the full image was neither synthesized nor placed with these
commits, so the sram_clk figure on the device (128.57 MHz in run fK) has
not been measured again. The storage of the delay line was not moved to
distributed RAM: the one wide buffer held in flip-flops, the steering
values waiting for their interval (528 flip-flops), holds the line of
planted fault M05 (`tests/mutants.csv`), and the queues and the slot line
were already in distributed or block RAM.

## 6 Stray responses, held words and the shorter stop detection

The review of the changed units found that a lost response left its
reader dropping every later response (finding F6) and that a short
sram_clk stop could put a wrong word into the line (finding F5). Commit
7c7da7d makes a stray response raise a path reset through the existing
flush register, keeps each reader's word valid bits in 16 flip-flops that
a path reset clears at once (the word table's RAM narrows from 37 to 36
bits), and shortens the stop detection from 8 to 4 corr_clk cycles. The
valid bits take no reset, because they are cleared synchronously while the
path is not ready, which every corr reset also causes.

The runs used the commands of section 1 with `rtl/sram/sram_reset_copies.sv`
added, and nextpnr with `--threads 1` on the netlist of the 160 MHz
synthesis. Synthesis of `sram_core_ooc` gave 1,683 LUT4, 437 CCU2C, 79
TRELLIS_DPR16X4, 8 DP16KD and 5,936 TRELLIS_FF, against 1,458, 437, 83, 8
and 5,871 at commit 291d417. The 225 added LUT4 are mostly the set and
clear of the 64 valid bits and their read multiplexers. The results are
given in the following table.

| Run            | Clock    | Target MHz | 291d417, seed 1 | 291d417, seed 2 | 7c7da7d, seed 1 | 7c7da7d, seed 2 |
|----------------|----------|------------|-----------------|-----------------|-----------------|-----------------|
| out of context | corr_clk | 160        | 166.7           | 166.6           | 169.0           | 169.9           |
| out of context | sram_clk | 178        | 183.3           | 193.2           | 195.1           | 192.6           |

Some lines from seed 1:

```
Info: Max frequency for clock 'corr_clk': 168.98 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'sram_clk': 195.12 MHz (PASS at 178.00 MHz)
Info: Max delay posedge corr_clk -> posedge sram_clk: 2.09 ns
Info: Max delay posedge sram_clk -> posedge corr_clk: 1.14 ns
```

The worst corr_clk path runs from the response stage's address through a
reader's address compare to its fill flag (5.92 ns, 4.44 ns of it routing),
and the worst sram_clk path is the write queue's block RAM output to its
fabric register (5.12 ns, 4.26 ns of it the RAM's clock-to-output).

`rtl/sram/ooc/ff_census.py` on the same netlist gives 64 loads on the
copy for path control, slot line and status control (one more, the stray
flag), 55 on each reader's copy, and 64 on a LUT-driven synchronous clear,
the inverted ready level that clears the four readers' valid bits. That
clear is a synchronous input, not a reset copy, and it met timing here.

Not checked: the pad check and the full image were not run with this
commit, so the sram_clk figure on the device is not known. The unit alone
(`sram_delay`, pads included) was not synthesized again, so the table of
section 2 is not updated.


## 7 Control paths of the routed image

The routed image of netlist R2 (commit 8d053a0, seed 4, 89.86 MHz) listed
175 corr_clk endpoints of the delay line beyond 8.33 ns. Out of context
the same logic met 160 MHz, because there the cells sit together; in the
image each LUT level and each wide net carried one to three nanoseconds of
routing. Four groups made up the list, and each was changed in its own
commit.

The input stage loaded 408 flip-flops (the slot samples, the timeline, the
slot count and the 264-bit steering sample) with direct_strobe as their
enable, which arrived at 9.45 ns on its own. Every reader of these
registers looks only in the cycle after a strobe, so they now load on every
cycle and take no enable (commit 24cb8ec). The windows took their enable
and their first-strobe clear from the timeline's slot and first_block
decode, four and three LUT levels with 72 loads, shared by synthesis with
the steering unit's own decode (9.63 ns). Each track now registers the
interval flag in a kept flip-flop, holds its window from the next cycle,
and in that cycle the readers take the sampled window through one LUT. A
per-track flag, which the reset clears, gives the window of zero until the
first interval, so the windows still carry no reset.

The steering queue's three enables each drove 264 to 268 flip-flops, one
LUT deep for the held values (8.87 ns). The queue is now ten parts of at
most 27 bits, each with kept copies of the write flag, the read flag and
the count (commit f01fe06).

Each reader's request buffer took its data select and enable through six
and four LUT levels, because the allocation (reuse compare and look-ahead
compare) and the scan's issue (turn decode, the scanned request, the push
register, the write blackout and the queue room) met in its multiplexer.
Between 13 and 18 bits of every reader arrived at 8.5 to 10.3 ns. The
allocation is now a register, the turn a one-hot ring with one flip-flop
per reader, the blackout and the queue room one registered push condition,
and each reader has its own copy of the ready level (commit ee6f8ba).

The first out-of-context run after these three commits failed: corr_clk
reached 156.72 MHz on seed 1, on the response path that section 6 names as
the worst. A response's drop and fill flags came from the response stage
through the address compare with the oldest request, the open test and the
late test, seven levels into the drop flag. Each reader now registers the
address compare from the address that the stage holds next and the entry
that the list head gives next, the consumed test from the next consumed
pointer, and the open test as it stands (commit 46b88aa). A response is
taken only while the list head register is fresh, and then the list was
open in the cycle before exactly when it is open now, so all three are
exact in every cycle in which a response can be taken. A first version
also registered the compare with the slot in use from the slot line's
block RAM word, and reached 149.14 MHz on seed 1 with that RAM's 4.10 ns
clock-to-output in the path, so that compare stays in the cycle.

Synthesis keeps the copies apart: the netlist holds ten write, read and
count copies of the steering queue, four window flags, four turn
flip-flops and four ready copies (one of them merged with the core's own
ready register, which has the same input). Synthesis chained the 18-bit
compares six LUTs deep, so they are kept as nine two-bit compares each.

The runs used the synthesis command of section 1 with
`rtl/sram/sram_reset_copies.sv` added, and nextpnr with `--threads 1` and
the clock targets of `rtl/sram/ooc/clocks.py` (corr_clk 160 MHz, sram_clk
178 MHz) in one run per seed. The logic levels come from
`rtl/sram/ooc/logic_depth.py`, which counts the LUTs (a distributed RAM
read and a carry chain count one each) between the last register and each
flip-flop pin, on the same netlist. The following table gives the worst
bit of reader 0 and of the shared registers, at commit 121750f (before)
and 46b88aa (after).

| Register                     | Pin | Levels before | Loads before | Levels after | Loads after |
|------------------------------|-----|---------------|--------------|--------------|-------------|
| slot_refl, slot_direct, slot_timeline, steer_sample | CE | 0 | 408 | no enable | - |
| windows (slot_window, now window_held) | CE | 4 | 18 | 0 | 37 |
| windows                      | LSR | 3             | 18           | no clear     | -           |
| steer_held                   | CE  | 1             | 264          | 1            | 27          |
| slot_steer                   | CE  | 0             | 268          | 0            | 31          |
| steering output              | CE  | 0             | 268          | 0            | 31          |
| buffer_addr                  | DI  | 6             | 5            | 2            | 4           |
| buffer_addr                  | CE  | 4             | 18           | 2            | 19          |
| reuse flag, now allocate     | DI  | 6             | 1            | 4            | 1           |
| response drop (status event) | DI  | 6 to 7        | 1            | 5            | 1           |
| fill flag                    | DI  | 5             | 2            | 4            | 2           |
| address compare (new)        | DI  | -             | -            | 5            | 1           |

The shell and unit synthesize to the cells of the following table.

| Commit  | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---------|-------|-------|-----------------|------------|--------|
| 121750f | 1,683 | 437   | 79              | 5,936      | 8      |
| 46b88aa | 1,639 | 437   | 79              | 5,916      | 8      |

The following table gives nextpnr's maximum frequency after routing, with
the figures of section 6 (commit 7c7da7d, one run per clock and seed with
`scripts/ooc.sh`) for comparison; the RTL of the unit did not change
between 7c7da7d and 121750f.

| Run                         | Clock    | Target MHz | Seed 1 | Seed 2 |
|-----------------------------|----------|------------|--------|--------|
| 7c7da7d                     | corr_clk | 160        | 169.0  | 169.9  |
| 7c7da7d                     | sram_clk | 178        | 195.1  | 192.6  |
| first run after ee6f8ba     | corr_clk | 160        | 156.7  | -      |
| first run after ee6f8ba     | sram_clk | 178        | 181.3  | -      |
| 46b88aa                     | corr_clk | 160        | 167.5  | 165.7  |
| 46b88aa                     | sram_clk | 178        | 195.7  | 192.6  |

Some lines from seed 1 at commit 46b88aa:

```
Info: Max frequency for clock 'corr_clk': 167.53 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'sram_clk': 195.69 MHz (PASS at 178.03 MHz)
Info: Max delay posedge corr_clk -> posedge sram_clk: 1.92 ns
Info: Max delay posedge sram_clk -> posedge corr_clk: 1.02 ns
```

The worst corr_clk path on both seeds now runs from the read queue's
pointers through its full test into the write enable of its distributed
RAM (5.97 ns on seed 1, 3.40 ns of it routing), which these commits did
not change. The worst path of the first run after commit ee6f8ba was the
response path of the fourth commit (6.38 ns, seven LUT levels).

The tests of the following table ran on commit 46b88aa with
`scripts/run_cases.py -j 2` (the top-level cases, every map compared with
the model) and `tb/unit/sram/run.sh` (the unit tests).

| Test                                   | Result                      |
|----------------------------------------|-----------------------------|
| main_path                              | pass, 16 of 16 maps         |
| smoke                                  | pass, 12 of 12 maps         |
| commit_latch                           | pass, 24 of 24 maps         |
| delay_steps                            | pass, 12 of 12 maps         |
| falling_delay                          | pass, 12 of 12 maps         |
| pps_at_sample_edge                     | pass, 24 of 24 maps         |
| reset_sram                             | pass, 16 of 16 maps         |
| reset_corr                             | pass, 20 of 20 maps         |
| SRAM unit tests                        | 17 passed, 0 failed         |
| planted fault M05 in the unit tests    | caught by sram_steer_restart |

Not checked: the full image was not synthesized or placed with these
commits, so the routed figures of the listed paths are not known. The
other top-level cases, the lag array tests, the coverage run and the
four-state run were not run. Paths out of the response queue's read side
(its empty test and pointer), the read queue's write side and the
controller were not changed. The corr_rst_n inverter that resets the input
stage and the request scan now loads 40 flip-flops instead of 25, below
the limit of 64, and it is still driven by a LUT. Nine hunks of the unit
tests' planted-fault list (`tb/unit/sram/faults.txt`: lifted_age_skew,
ring_256, read_overtakes_write, untagged, no_realign, direct_realign,
stale_entry and steering) named lines that these commits changed; the
list now follows the new text, and `tb/unit/sram/run.sh --faults` catches
44 of its 45 planted faults, select_in_reset being equivalent
(`tb/unit/sram/README.rst` sections 4 and 5).

## 8 Request buffer of four

A window step of 4m + 2 up or 4m - 2 down from a slot on lane 0 to one on
lane 3 makes a reader ask for words in three slots in a row. With the
first boundary two or three slots into its group, the two-entry request
buffer refused the third ask whenever the scan's visit of that reader fell
in the write entry's blackout or in the cycle of the ask, and that word's
four samples entered the lag line invalid. Specification section 7.1 now
derives the schedule for three asks in a row.

Commit 6d4d6d0 gives each reader a ring of four requests, written at a
one-hot pointer, whose oldest entry is copied into a head register that
the scan reads. The head loads the new address or the ring entry after
it, chosen by the fill alone. Each reader also takes registered copies of
the push register's state, so its issue is one LUT on registers. A first
version shifted the buffer towards entry 0 and was five LUTs deep on the
enables and data of every entry. A second kept the ring and head but used
the shared push condition, and synthesis put the head enable three deep.
Both were synthesized only. Commit 6dc86ea moves the buffer's fill and
pointers to a synchronous clear while the path is not ready, because the
first commit raised the reader reset copies to 66 loads and the path
control copy to 67.

The runs used the synthesis command of section 1 with
`rtl/sram/sram_reset_copies.sv` added, and nextpnr with `--threads 1` and
the clock targets of `rtl/sram/ooc/clocks.py` in one run per seed. The
shell and unit synthesize to the cells of the following table.

| Commit  | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---------|-------|-------|-----------------|------------|--------|
| 4042e92 | 1,639 | 437   | 79              | 5,916      | 8      |
| 6dc86ea | 1,799 | 437   | 79              | 6,180      | 8      |

The logic levels of `rtl/sram/ooc/logic_depth.py` on reader 0 and the
push register are given in the following table. path_ready no longer
enters the buffer's enables.

| Register               | Pin | Levels before | Loads before | Levels after | Loads after |
|------------------------|-----|---------------|--------------|--------------|-------------|
| buffer_addr (ring)     | CE  | 2             | 19           | 1            | 18          |
| buffer_addr (ring)     | DI  | 2             | 4            | 0            | 7           |
| head_addr (new)        | CE  | -             | -            | 2            | 18          |
| head_addr (new)        | DI  | -             | -            | 2            | 1           |
| push_request           | CE  | 2             | 24           | 2            | 23          |
| push_request           | DI  | 2             | 21           | 2            | 21          |

`rtl/sram/ooc/ff_census.py` gives at most 60 loads on any reset copy,
54 on each reader's. The following table gives nextpnr's maximum
frequency after routing.

| Run      | Clock    | Target MHz | Seed 1 | Seed 2 |
|----------|----------|------------|--------|--------|
| 46b88aa  | corr_clk | 160        | 167.5  | 165.7  |
| 46b88aa  | sram_clk | 178        | 195.7  | 192.6  |
| 6d4d6d0  | corr_clk | 160        | 166.8  | 165.1  |
| 6d4d6d0  | sram_clk | 178        | 180.5  | 181.3  |
| 6dc86ea  | corr_clk | 160        | 170.6  | 165.4  |
| 6dc86ea  | sram_clk | 178        | 190.8  | 194.9  |

Some lines from seed 1 at commit 6dc86ea:

```
Info: Max frequency for clock 'corr_clk': 170.59 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'sram_clk': 190.84 MHz (PASS at 178.03 MHz)
Info: Max delay posedge corr_clk -> posedge sram_clk: 1.91 ns
Info: Max delay posedge sram_clk -> posedge corr_clk: 1.22 ns
```

The worst corr_clk path is the read queue's write pointer into its
distributed RAM's write enable on seed 1 (5.86 ns) and reader 0's window
into its look-ahead sum on seed 2 (6.04 ns). The worst sram_clk path is the
write queue's block RAM output on both seeds. None of them passes the
changed logic.

The pad check of section 1, with nextpnr `--threads 1`, gave the figures
of the following table at commit 6dc86ea, with those of section 5 (commit
291d417) before. All 59 SRAM IOLOGIC sites were used on both seeds.

| Run        | Clock    | Target MHz | 291d417, seed 1 | 291d417, seed 2 | 6dc86ea, seed 1 | 6dc86ea, seed 2 |
|------------|----------|------------|-----------------|-----------------|-----------------|-----------------|
| pad check  | corr_clk | 120        | 156.4           | 172.2           | 168.7           | 173.9           |
| pad check  | sram_clk | 133.33     | 182.9           | 185.6           | 175.9           | 186.6           |

Synthesis of `sram_delay` alone (`synth_ecp5 -nowidelut`, pads included)
gives 2,674 LUTs (1,800 LUT4 and 437 CCU2C), 79 TRELLIS_DPR16X4 and 5,140
flip-flops at commit 6dc86ea, against 2,510 LUTs and 4,876 flip-flops at
4042e92. The 264 added flip-flops are the rings and head registers (90 per
reader against 36) and the pointers, fills and push copies.

The tests of the following table ran on commit 6dc86ea with
`scripts/run_cases.py -j 2` and `tb/unit/sram/run.sh`, and the unit tests
in Icarus on ce84788, which changes only the testbench.

| Test                                   | Result                      |
|----------------------------------------|-----------------------------|
| main_path                              | pass, 16 of 16 maps         |
| smoke                                  | pass, 12 of 12 maps         |
| delay_steps                            | pass, 12 of 12 maps         |
| falling_delay                          | pass, 12 of 12 maps         |
| reset_sram                             | pass, 16 of 16 maps         |
| reset_corr                             | pass, 20 of 20 maps         |
| SRAM unit tests, Verilator and Icarus  | 21 passed, 0 failed in each |
| SRAM unit planted faults               | 45 of 46 caught, 4 of 4 changed copies pass; select_in_reset equivalent |

Not checked: the full image was not synthesized or placed, so the routed
figures of the reader paths that the fifth place-and-route series lists
are not known. The other top-level cases, the coverage run and the
four-state run were not run. The Murphi models let a reader ask for at
most two words in a group and were not changed or run.
