# Out-of-context timing of host_port and clock_monitor

## 1 Runs

Both units were synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`) and
placed and routed alone with nextpnr-ecp5 0.11 (`--85k --package CABGA381
--speed 8 --out-of-context --placer static`) on seeds 1 and 2. Each unit sits
in a shell that registers every input and output in its own domain
(`rtl/host/ooc/host_port_ooc.sv`, `rtl/mon/ooc/clock_monitor_ooc.sv`), so
nextpnr times every path from register to register. Because `scripts/ooc.sh`
sets one frequency for all clocks, the clocks were set per net by a
`--pre-pack` script instead:

```
ctx.addClock("qspi_sck", 67)     # host_port
ctx.addClock("ctrl_clk", 80)
ctx.addClock("corr_clk", 160)

ctx.addClock("mon_clk", 83)      # clock_monitor
ctx.addClock("fe_up_clk", 53)
ctx.addClock("fe_dn_clk", 53)
ctx.addClock("ref_10m", 13.3)
ctx.addClock("corr_clk", 160)
ctx.addClock("ctrl_clk", 80)
ctx.addClock("sram_clk", 178)
```

Each target is about a third above the clock in the image. The QSPI port
uses both SCK edges, so nextpnr checks its rising-to-falling paths against
half of the 67 MHz period.

## 2 Results

The unit figures below are from synthesis of the unit without its shell.
The port uses no block RAM and no multiplier.

| Unit          | LUT4  | CCU2C | FF    | EBR | MULT18 |
|---------------|-------|-------|-------|-----|--------|
| host_port     | 1,617 | 144   | 3,391 | 0   | 0      |
| clock_monitor | 77    | 24    | 117   | 0   | 0      |

The following table gives nextpnr's maximum frequency per clock after
routing, for the first run and for the final RTL. Between the two, the unit
resets became active low to match the other units, and the command decoder
stopped loading the transmit register from the IO pins. The changes in
register-to-register frequency are within the spread between seeds. The
second change shortens the pin-to-register path, which these runs do not
time.

| Unit          | Clock    | Target MHz | First, seed 1 | First, seed 2 | Final, seed 1 | Final, seed 2 |
|---------------|----------|------------|---------------|---------------|---------------|---------------|
| host_port     | qspi_sck | 67         | 175.6         | 177.3         | 164.9         | 166.7         |
| host_port     | ctrl_clk | 80         | 138.8         | 134.1         | 131.0         | 127.9         |
| host_port     | corr_clk | 160        | 334.3         | 295.5         | 324.7         | 319.2         |
| clock_monitor | mon_clk  | 83         | 297.7         | 287.0         | 304.8         | 287.4         |

Every other clock of the monitor passed with more than 700 MHz, since it
drives only a divider or a reset release chain. Some lines from the final
host_port run, seed 1:

```
Info: Max frequency for clock 'qspi_sck': 164.85 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 131.01 MHz (PASS at 80.00 MHz)
Info: Max delay negedge qspi_cs_n -> posedge qspi_sck: 2.16 ns
Info: Max delay posedge ctrl_clk  -> posedge qspi_sck: 5.52 ns
```

The ctrl_clk critical path, 7.63 ns, starts at the request server's
address register and is mostly routing (1.48 ns of logic, 6.16 ns of
routing).

## 3 Crossings

The routed delays of the unit's crossings are given in the following table
against the bound that the design needs.

| Path                      | Routed, ns | Bound                                          |
|---------------------------|------------|------------------------------------------------|
| qspi_cs_n fall to SCK     | 2.16       | host CS# setup time before the first SCK edge  |
| ctrl_clk to qspi_sck      | 5.52       | answer data held for two SCK edges, 40 ns      |
| qspi_sck to ctrl_clk      | 1.60       | request data held for two ctrl_clk edges, 33 ns |
| ctrl_clk to corr_clk      | 1.50       | link data held for two corr_clk edges, 16.7 ns |
| corr_clk to ctrl_clk      | 1.14       | link data held for two ctrl_clk edges, 33 ns   |

## 4 Image check

The LPF was tried once on the whole image (seed 1), with stand-ins for
steering and lag_correlator, which were not yet written, and before the
decoder change of section 2. nextpnr accepted every pin and I/O standard,
placed PLL A on the upper right PLL that owns pin C18 and PLL B on the lower
right PLL, and derived corr_clk (120.0 MHz), ctrl_clk (60.0 MHz), sram_clk
(133.4 MHz) and mon_clk (62.0 MHz) itself, so the LPF needs no FREQUENCY NET
line. In that run qspi_sck reached 152.9 MHz, mon_clk 276.4 MHz and ctrl_clk
120.6 MHz. corr_clk (79.7 MHz) and sram_clk (128.9 MHz) failed on paths in
track_dsp and sram_delay. A second trial with the final RTL reached its
29-minute limit during placement on a loaded machine and gave no figures.

## 5 QSPI pins at 50 MHz

The image launches on falling SCK edges and the host samples on rising
edges, so each direction has half a period, 10 ns. The following table gives
the budget from the first image trial. Figures marked (a) are assumed, and
the host figures are those of the testbench's host model.

| Item                                             | Host to image, ns | Image to host, ns |
|--------------------------------------------------|-------------------|-------------------|
| half period                                      | 10.00             | 10.00             |
| host output delay after SCK fall (a)             | 2.00              |                   |
| board flight (a)                                 | 0.50              | 0.50              |
| pin to register, nextpnr (qspi_io[3] to tx)      | 6.85              |                   |
| register to pin, nextpnr (io_oe to qspi_io[3].T) |                   | 3.81              |
| host input setup (a)                             |                   | 2.00              |
| margin before the SCK insertion delay            | 0.65              | 3.69              |

nextpnr reports neither the I/O buffer delays nor the insertion delay of
qspi_sck from pin J19 to the registers. The insertion delay adds to the
input margin and takes from the output margin, so the budget is open until
those figures are known.

## 6 Not checked

Hold was not reported separately. The pin paths were not re-measured after
the decoder change, which shortens the input path. The full image was not
timed with the final RTL of every unit.

## 7 Model storage and per-track registers

The routed image (`runs/pnr-3/record.md`) held three copies of each track's
steering model in flip-flops with reset in the register file: the staging
registers, the waiting model and the model in flight. They made 2,472 of
the port's 3,391 flip-flops and put almost all of them on one reset net. The worst ctrl_clk path of that run
ran from one track's map port through the shared server registers into
another track's model enables.

The staging registers are now a 32 x 32 distributed RAM with a valid bit per
word, which stands in for the reset value. A commit copies the eight words,
one a cycle, into one of four banks of the track's model store in the
steering unit and names the bank with the existing toggle. The store is a
LUT RAM written on ctrl_clk and read by steering, so neither the waiting
model nor the model in flight needs a register. Each track has its own
map request, address and data registers, its own store write port and its
own commit toggle, so no enable or acknowledge passes between tracks. The
request and answer data of the QSPI target, the server's request
registers and the answers lost their resets, and the remaining resets come
from active-high copies that each load at most 64 flip-flops.

The runs below used commit cb94b79, the same flow and shell as section 1
and the clocks qspi_sck 66.7 MHz, ctrl_clk 80 MHz and corr_clk 160 MHz. The
first columns repeat the flow on commit e9645e4, which reproduces the
final figures of section 2.

| Clock    | Target MHz | e9645e4, seed 1 | e9645e4, seed 2 | cb94b79, seed 1 | cb94b79, seed 2 |
|----------|------------|-----------------|-----------------|-----------------|-----------------|
| qspi_sck | 66.7       | 164.9           | 166.7           | 188.1           | 188.0           |
| ctrl_clk | 80         | 131.0           | 127.9           | 143.3           | 143.4           |
| corr_clk | 160        | 324.7           | 319.2           | 317.1           | 337.5           |

The following table gives the unit alone after `synth_ecp5 -nowidelut`.
Flip-flops with reset are those with an asynchronous reset. Synthesis
also uses the LSR input as a synchronous clear where the logic holds a
register at zero (80 before, 86 after), which is not a reset.

| Commit  | LUT4  | CCU2C | TRELLIS_DPR16X4 | FF    | FF with reset | EBR |
|---------|-------|-------|-----------------|-------|---------------|-----|
| e9645e4 | 1,617 | 144   | 0               | 3,391 | 3,170         | 0   |
| cb94b79 | 1,263 | 144   | 16              | 1,382 | 443           | 0   |

The flip-flops are grouped by content in the following table, counted from
the source line of each flip-flop in the netlist.

| Group                                    | Before | With reset | After | With reset |
|------------------------------------------|--------|------------|-------|------------|
| QSPI frame state, toggles, synchronizers | 320    | 320        | 49    | 49         |
| QSPI shifters, request and answer data   | 68     | 0          | 338   | 0          |
| status synchronizer and the two links    | 172    | 101        | 172   | 101        |
| request server control                   | 14     | 14         | 16    | 16         |
| request and answer registers             | 182    | 100        | 182   | 0          |
| global registers                         | 144    | 144        | 144   | 144        |
| steering staging, commit and link        | 2,472  | 2,472      | 286   | 116        |
| map port registers                       | 16     | 16         | 182   | 4          |
| reset release and copies                 | 3      | 3          | 13    | 13         |
| total                                    | 3,391  | 3,170      | 1,382 | 443        |

The largest asynchronous reset net of the unit now loads 64 flip-flops
(a global register copy), against 2,679 on the inverted ctrl_rst_n before.
The QSPI port reset stays active low on 23 flip-flops, because it is
released at CS# falling rather than on a running clock.

The steering group after the change holds the valid bits (32), sequence
numbers (64), the copy counter, the per-track store write registers (148),
the commit toggles and bank names (20) and the acknowledge synchronizers.
The map port group grew because every track now has its own address and
data register (48 and 128 flip-flops).

Some lines from the run of cb94b79, seed 1:

```
Info: Max frequency for clock 'qspi_sck': 188.11 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'corr_clk': 317.06 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 143.27 MHz (PASS at 80.00 MHz)
Info: Max delay posedge ctrl_clk  -> posedge qspi_sck: 4.63 ns
Info: Max delay negedge qspi_cs_n -> posedge qspi_sck: 2.29 ns
```

The ctrl_clk critical path now runs from the server's address register
through the staging store's read address multiplexer, the LUT RAM and the
valid mask into a store data register (6.98 ns, 5.51 ns of it routing).
The routed crossings all remain within the bounds of section 3 (seed 1):
ctrl_clk to corr_clk 1.13 ns, corr_clk to ctrl_clk 1.19 ns, qspi_sck to
ctrl_clk 1.76 ns and ctrl_clk to qspi_sck 4.63 ns.

A map word now passes a register at each end of the map port, and the read
is answered seven ctrl_clk cycles after the request is seen instead of
five. A word's round trip at 50 MHz is then at most 230 ns against the 320
ns that the 16 dummy cycles allow (interface document, section 2.3), so the
protocol and the testbench's host are unchanged.

Not checked: the model store's write-to-read path through the LUT RAM is
not a timing arc in nextpnr, so that crossing is bounded by the protocol
alone. The last word is written one ctrl_clk cycle before the toggle,
which then passes two corr_clk flip-flops before the bank is read. The
full image was not synthesized or placed with this change, so its effect
on the routed ctrl_clk and corr_clk paths of `runs/pnr-3/record.md` is not
known. Hold was not reported.

## 8 Held frame registers and second count

The frame registers and the second count moved to a copy on mon_clk
(`held_config`, specification 13.5), the monitor gained the relock
sequence, and the request server refuses writes while PLL A is unlocked.
The frame values now reach corr from the held copy, so the host port lost
its frame link and the clamps. The three units were run with the flow and
clock targets of section 1 (mon_clk 83, ctrl_clk 80, corr_clk 160,
qspi_sck 67 MHz), `held_config` in its own shell
(`rtl/mon/ooc/held_config_ooc.sv`) with mon_clk, ctrl_clk and corr_clk, on
seeds 1 and 2. The RTL is that of the commit that adds this section.

| Unit          | Clock    | Target MHz | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---------------|----------|------------|----------------|----------------|---------------|---------------|
| host_port     | qspi_sck | 67         | 188.1          | 188.0          | 184.6         | 188.9         |
| host_port     | ctrl_clk | 80         | 143.3          | 143.4          | 132.5         | 133.1         |
| host_port     | corr_clk | 160        | 317.1          | 337.5          | 310.2         | 319.9         |
| clock_monitor | mon_clk  | 83         | 304.8          | 287.4          | 266.6         | 237.0         |
| held_config   | mon_clk  | 83         | --             | --             | 141.2         | 146.8         |
| held_config   | ctrl_clk | 80         | --             | --             | 345.7         | 318.9         |
| held_config   | corr_clk | 160        | --             | --             | 329.9         | 323.8         |

The "before" columns are those of section 7 (host port, cb94b79) and
section 2 (monitor). Every other clock of the monitor passed above 750 MHz.
The host port's ctrl_clk path is the staging store's read path of section
7 (7.81 ns on seed 1, 6.33 ns of it routing), which this change does not
touch. The held copy's mon_clk path runs from the copy of the corr count
through the compare with the count taken at the last PPS edge into the
held count (7.08 ns, 4.37 ns routing).

The shells' cells after `synth_ecp5 -nowidelut` are given in the following
table. The held copy's shell registers 74-bit inputs and outputs, so most
of its flip-flops are the shell's.

| Shell             | LUT4  | CCU2C | TRELLIS_DPR16X4 | FF    |
|-------------------|-------|-------|-----------------|-------|
| host_port_ooc     | 1,296 | 87    | 16              | 2,039 |
| clock_monitor_ooc | 104   | 27    | 0               | 147   |
| held_config_ooc   | 199   | 97    | 0               | 771   |

The relock added a port to two units of other records: the alignment
takes the held count at the next slot end (a multiplexer in front of the
second count and the current tag), and steering takes the bank named last
when told to. Both were run again with their own shells and targets
(`rtl/align/ooc/clocks.py`, and corr_clk 160 and ctrl_clk 80 MHz for
steering), after the shells took the new inputs.

| Unit        | Clock    | Target MHz | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|-------------|----------|------------|----------------|----------------|---------------|---------------|
| beam_align  | corr_clk | 160        | 176.7          | 176.2          | 185.8         | 170.9         |
| steering    | corr_clk | 160        | 201.1          | 207.5          | 203.5         | 200.2         |
| steering    | ctrl_clk | 80         | 482.2          | 451.5          | 457.5         | 455.4         |

The "before" figures are those of `runs/ooc-align.md` (e04bcd8) and
`runs/ooc-lag-array.md` (cb94b79). The alignment's path on seed 2 runs
through the reflected stream's deviation sum (5.85 ns), which the change
does not touch, so the spread between the seeds is placement.

The routed crossings of the held copy on seed 1 (seed 2) are corr_clk to
mon_clk 0.96 (1.16) ns, ctrl_clk to mon_clk 1.10 (1.13) ns, mon_clk to
corr_clk 1.15 (1.14) ns and mon_clk to ctrl_clk 1.14 (1.14) ns, all within
the bounds of X9 and X28 to X30. The clocks were set per net by a
`--pre-pack` script as in section 1, since `scripts/ooc.sh` sets one
frequency for every clock. Not checked: the full image was neither
synthesized nor placed with this change, and hold was not reported.

## 9 Registered monitor levels, clock status without reset, flywheel count

The relock level and both locked levels became flip-flops of the monitor,
a registered unlocked level replaced the host port's OR for the status
byte, the clock-status synchronizer lost its reset, and the held count
also counts the flywheel's boundaries during a loss (specification 12.3
and 13.5). The three shells were run with the flow of section 1 and the
committed targets of `rtl/mon/ooc/clocks.py` and `rtl/host/ooc/clocks.py`.
mon_clk is now set to 103 MHz, a third above the oscillator's fast end
(62 MHz + 25%). The "before" columns are commit 4042e92 on the same flow
and targets.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json held_config_ooc.json --pre-pack rtl/mon/ooc/clocks.py --placer static --seed 1
```

| Unit          | Clock    | Target MHz | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---------------|----------|------------|----------------|----------------|---------------|---------------|
| held_config   | mon_clk  | 103        | 141.2          | 146.8          | 128.4         | 124.0         |
| clock_monitor | mon_clk  | 103        | 266.6          | 237.0          | 267.1         | 255.1         |
| host_port     | qspi_sck | 67         | 184.6          | 188.9          | 188.9         | 187.0         |
| host_port     | ctrl_clk | 80         | 132.5          | 133.1          | 139.0         | 147.2         |
| host_port     | corr_clk | 160        | 310.2          | 319.9          | 342.4         | 332.5         |

The held copy's mon_clk path still ends in the held count's adder. It now
starts at the last-edge window (`recent`) and runs through the loss
decision (7.79 ns on seed 1, 2.96 ns of it logic). The step of the corr
count is registered before the adder, because with the subtraction in
front of it the path took 9.10 ns (109.9 MHz on seed 1).

The units' cells after `synth_ecp5 -nowidelut`, shells included, are given
in the following table.

| Shell             | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|-------------------|-------------|------------|--------------|-------------|-----------|----------|
| held_config_ooc   | 199         | 201        | 97           | 113         | 771       | 807      |
| clock_monitor_ooc | 104         | 111        | 27           | 27          | 147       | 152      |
| host_port_ooc     | 1,296       | 1,337      | 87           | 87          | 2,039     | 2,039    |

The routed crossings of the held copy on seed 1 (seed 2) are corr_clk to
mon_clk 1.17 (1.13) ns, ctrl_clk to mon_clk 1.13 (1.12) ns, mon_clk to
corr_clk 1.13 (1.13) ns and mon_clk to ctrl_clk 1.20 (1.12) ns, and those
of the host port stay within section 3 (ctrl_clk to qspi_sck 4.94 (5.03)
ns, qspi_sck to ctrl_clk 4.07 (3.84) ns). Not checked: the full image was
neither synthesized nor placed with these changes, and hold was not
reported.

## 10 Reload only after a relock reset

The held copy sets its loaded flag whenever the relock level is seen low,
so only the reload after a relock reset fires (commit d4039c9). The shell
was placed and routed at commit da8d8e9 with the flow and targets of
section 9:

| Unit | Clock | Target MHz | Seed 1 | Seed 2 |
|------|-------|------------|--------|--------|
| held_config | mon_clk | 103 | 132.07 | 135.50 |
| held_config | corr_clk | 160 | 161.39 | 173.49 |
