# Interferometric Reflectometry Correlator

This is the production image of the spaceborne interferometric reflectometry
correlator for the LFE5U-85F (speed grade 8, CABGA381). Four tracks each
cross-correlate a reflected beam with its own direct beam, which is delayed
by up to 4 ms in an external 1M x 36 NoBL SRAM, over 128 lags and 16 Doppler
bins 500 Hz apart. Each track integrates 1 ms coherently and 1 s in power
and delivers a PPS-tagged 128 x 16 delay-Doppler map every second through a
QSPI host port. The correlator domain runs at 120 MHz.

The design is described in `doc/specification.rst` (the datasheet),
`doc/interface.rst` (ports, registers and the host protocol),
`doc/design_review.rst` (review findings and their covers),
`doc/pins.rst` (pin and bank plan) and `doc/sram_budget.rst` (SRAM pin
timing). The bit-exact reference model is in `model/` and defines every map
value; the RTL matches it bit for bit.

## Building and testing

The flow uses the tools installed with this machine: Yosys 0.69 with
read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046 and Icarus
Verilog 13, plus Python 3.11 with the packages of `requirements.txt`.
`make model` also needs Debian's `rumur` package.

The test command is:

    make test

It runs the model's unit tests, the top-level testbench in Verilator on the
main-path case (with line coverage) and on every directed case, each map
compared word for word with the model, and a four-state run in Icarus.

Other targets are listed in the following table.

| Target | Action |
|---|---|
| `make lint` | Verilator lint of `irc_top` under `-Wall` |
| `make synth` | synthesis of the whole image (`build/synth/irc_top.json`) |
| `make primitives` | MULT18X18D and EBR counts of the image and of the lag array against the specification |
| `make primitives-star` | the same check on a lag array with a `*` product, which must fail |
| `make pack` | constraint checks and nextpnr packing with every port on its pin |
| `make model` | Murphi model checks of the SRAM ordering (outside CI) |
| `make pnr SEED=n` | full place and route, timing report and bitstream (outside CI): placement, then routing of the placed netlist with the router settings of `scripts/route_settings.py`; `FLOORPLAN=1` keeps each track's multipliers and block RAMs in a quarter of the columns (other plans in `syn/floorplan.py`), `ROUTE_SETTINGS` and `ROUTE_TIMEOUT` change the routing; `make pnr-diagnostic` adds `--timing-allow-fail`; a routed run also gets `scripts/check_crossings.py` |
| `make crossings-check` | the routed-crossing check on the timing lines of run fK (`tests/cases/crossings/`), and on two copies that must fail (in CI) |
| `make synth-hier` | the image synthesized with every unit kept apart (`build/synth_hier/`; `NETLIST=build/synth_hier/irc_top.json` places it) |
| `make mutants` | the planted faults of `tests/mutants.csv`, each of which must be caught |
| `make ci` | everything CI runs (`.ci/run` installs the Python packages first) |

`build/` holds every product. Stages are redone when the content of their
inputs changes, never because of a file date.

## Status

The figures below come from the commit named in each row and from the runs
named there; every run can be repeated from the committed files with the
target shown. The rows at commit e056b3d come from one `.ci/run` on a clean
clone with an empty HOME, which passed in 35 min 10 s on this machine with
no other run sharing it.
"Met" means the check ran and passed; "open" means it did not run or did
not pass.

| Item | State | Figure | Source |
|---|---|---|---|
| Main path at full size (8 beams, 4 tracks, 128 lags, 16 bins) through the pins, every map bit for bit against the model | met | main_path 16 of 16 maps; delay_steps, falling_delay, qspi_cut_frame, saturation, smoke, commit_latch and pps_at_sample_edge pass with every map compared | `make test`, commit e056b3d |
| Fault cases through the pins (gap, runt, clock stop, return after PPS, PPS step, reference loss fast and slow) | met | 7 of 7 cases pass; flags of the damaged seconds checked, later maps bit-exact | `make test`, commit e056b3d |
| Lag array RTL against its synthesized netlist | met | 31,174 checks at 128 lags and 31,870 at 140 lags, 0 failed, with resets inside the dump and read windows; 140 lags also in Icarus | `make unit`, commit e056b3d; Icarus run in `tb/unit/lag/README.rst` |
| SRAM delay line unit tests from the model-checking counterexamples | partly met | 14 pass, 1 listed miss (sram_clock_hold_low, see known issues) | `make unit`, commit e056b3d |
| Four-state run (Icarus), no unknown control output after reset | met | smoke, 20 us after acquisition | `make sim-icarus`, commit e056b3d |
| Line coverage of the RTL (target 90%) | met on main_path | 95.5% (2,252 of 2,359 lines) | `make sim`, commit e056b3d |
| Bit-exact model | met | one full second (40,000,000 samples, four tracks) in 2.7 s on 15 processes, 18.7 s on one (commit d3fbe50); 69 unit tests pass | `model/bench_second.py`, `make model-test`, commit e056b3d |
| SRAM ordering model-checked in Murphi | met | 2 models, 3 correct configurations (16.1 M, 7.8 M and 2.6 M states) and 22 broken variants that must fail; all 25 as expected in 6 min 4 s | `make model`, commit 40ef516 |
| Primitive counts against the specification | met | 120 EBR and 72 MULT18X18D in the image, 1 and 0 in the lag array; a lag array with a `*` product gives 42 MULT18X18D and fails | `make primitives primitives-star`, commit e056b3d |
| Every port on its pin and I/O standard | met | 142 ports, 60 SRAM signals on the 60 pins of banks 0 and 1 | `make constraints pack`, commit e056b3d |
| Planted faults caught | met | M01, M04 and M05 (RTL) and M03 (constraints) caught, M02 shown equivalent; M05 first survived and is caught by the new SRAM unit test sram_steer_restart | `make mutants`, commit e056b3d |
| Units timed out of context a third above their clocks | met | lag array 181.6/184.7 MHz (commit c7ecbcc), track DSP 165.0/167.1/167.2 MHz (in a track region), alignment 171.9/175.2 MHz, SRAM delay line 174.4/176.9 MHz corr and 188.1/186.4 MHz sram, steering 215/238 MHz, host 165/167 MHz qspi and 131/128 MHz ctrl | `runs/ooc-*.md` |
| Full-image place and route | met (diagnostic) | routed completely with bitstream: netlist F2 at 72.8% TRELLIS_COMB and 68.1% flip-flops, 120 EBR, 72 MULT18X18D; router2 converged in 89 iterations (1,175 s) with a 50-tile window | run fK, `runs/pnr-3/record.md`; netlist of commit d429e75, whose RTL the current commit has again; flow of commit 3ad230b |
| corr_clk 120 MHz, sram_clk 133.33 MHz, all clocks with hold, on four seeds | open | routed on one seed: corr_clk 73.72 MHz, sram_clk 128.57 MHz, ctrl_clk 61.60 of 60 MHz, the other clocks met; no hold violation reported; seeds 3, 4 and 5 did not finish routing (lowest 92 to 4,495 overused wires, then rising) | run fK and runs fS3 to fS5, `runs/pnr-3/record.md` |
| Full-length one-second runs in Verilator at the stated rates | open | not run | |
| Netlist smoke test of the whole image | met | smoke 12 of 12 maps on the synthesized netlist of 165cd7c, built in 38 min and run in 11 min; fails on a netlist with one lag sum bit inverted | `make sim-netlist` (outside CI), `tb/README.rst` section 10 |
| Crossing delays against their bounds from routed delays | met on one run | every pair of clock domains within the smallest bound of its crossings; closest mon_clk to qspi_cs_n 9.41 of 10.0 ns (X17), ctrl_clk to corr_clk 7.45 of 8.33 ns | `scripts/check_crossings.py` on run fK, `runs/pnr-3/record.md`; the check and its two failing copies in `make crossings-check`, commit e056b3d |
| Raw snapshot unit | open | not built; registers exist | |
| 140-lag configuration | partly | lag array and DSP elaborate with the planned memories (track DSP 37 EBR); DSP at 140 lags meets 160 MHz on seed 1 and misses on seed 2 | `runs/ooc-dsp.md`, `runs/ooc-lag-array.md` |


## Known issues

This is the one list of known issues: missed targets, failing tests, parts
not built and weaknesses found by tests or by reasoning.

1. **Full-image placement and routing are fragile at this fill.** The
   image packs at 72% of the LUT sites (60,897 TRELLIS_COMB, 8,256 sites of
   them the lag arrays' accumulator rings in distributed RAM) and 68% of the
   flip-flops. Router2 converged on the committed netlist (F2, seed 2) only
   with its own doubling congestion cost and a 50-tile search window, and
   with those settings not on seeds 3, 4 and 5 (lowest 92 to 4,495
   overused wires, then rising); with a 25-tile window, growing congestion
   costs fell to between 22 and 1,328 overused wires and rose again, and router2's alternate weights levelled
   off at 2,000 or more. nextpnr's static placer stalls on many variants:
   a change that kept steering's slot decode and evaluation stages apart
   per use and per track (35 more flip-flops) did not place with the
   image's plan in eight attempts on seeds 1 to 5, against four of five
   seeds for the committed netlist, and was taken back (commit e65335a);
   the cause was not found. Runs before commit 3ad230b routed at 12 MHz
   clock targets, because the routing-only run lost the constraints of the
   global clock nets (`runs/pnr-3/record.md`).
2. **Timing at 120 MHz is not met on the device.** The routed diagnostic
   run reaches 73.72 MHz on corr_clk and 128.57 MHz on sram_clk (ctrl_clk
   61.60 of 60 MHz). The worst corr_clk path is a lag cell's delay register
   to its accumulator ring (13.56 ns, 11.69 ns of it routing around the
   congested area between the SRAM pins and the host port); the worst
   ctrl_clk path runs from a track DSP's map-read handshake through the
   host register file to another track's model enables (16.24 ns). By the
   Trellis database a logic tile's set/reset input is reached only from
   two length-2 lines per direction, the V00 lines and a few global lines,
   and 38,635 flip-flops take an asynchronous reset over general routing,
   so resets likely crowd those lines (reasoned, not measured). Steering's
   stage registers still enable all four tracks' result registers across
   the device (15.26 ns of routing on the same placement routed at 12 MHz
   targets). The units all meet their out-of-context targets.
3. **sram_clk held low without a reset corrupts reads.** With sram_clk held
   low for two slot groups, read capture takes the next read's word under the
   right address tag (unit test sram_clock_hold_low, a listed miss). A PLL B
   unlock does not reset the sram domain yet.
4. **Read-to-write turnaround.** With the assumed SRAM figures (tCHZ 3.0 ns)
   the bus overlaps by up to 0.31 ns at the FPGA pads (`doc/sram_budget.rst`),
   and the budget uses the speed-grade database's I/O delays rather than
   routed ones.
5. **QSPI input timing at 50 MHz** leaves 0.65 ns with the assumed host
   output delay of 2.0 ns, from out-of-context delays only.
6. **Configuration and the second count live in the PLL domains.** The rule
   that keeps them on mon_clk and resets the PLL domains when lock returns
   (review S5) is specified, not built, and has no test.
7. **A runt edge leaves a stream one sample off without a flag.** The settled
   lock rule accepts a one-slot deviation (review S1), so fe_up_runt passes
   with the deviation counted every second; review R3's cover expected a flag.
8. **A clock more than P/32 fast during a reference loss** still gives a short
   extra map, and a loss that starts within 32 slots after an expected edge
   can give one too (specification 6.3).
9. **The raw snapshot is not built.** SNAP_CONTROL stays armed once written
    and the snapshot space reads zero.
10. **Host accesses are refused for up to about 1.3 us after a domain's reset
    ends**; the specification allows a refusal, and the first access after a
    ctrl reset between request and acknowledge has no top-level test yet.
11. **POWER_SHIFT written 2 to 19 us after a PPS** applies one second earlier
    in the RTL than in the model; no case writes it mid-run.
12. **Resources against the requirements' estimates.** The image uses 120 EBR
    and 72 MULT18X18D against the estimates of 136 and 108 (steering needs no
    multiplier and the snapshot's 16 EBRs are not built, which would bring the
    EBRs to the ceiling of 136), and 60,897 placed LUT sites against the
    estimate of 50,500: the four lag arrays take about 34,500 of them, 8,256 for
    their accumulator rings.
13. **Planted faults are drawn from the datapath folders only** (`rtl/align`,
    `rtl/sram`, `rtl/steer`, `rtl/corr`, `rtl/dsp`) and the constraints,
    because the host, monitor and top have no case that would catch a fault
    there in CI time.
14. **The Murphi models were committed after the SRAM RTL**, although the
    SRAM ordering was decided from their first findings before the queue
    control was written; each model leaves out what `formal/murphi/FINDINGS.md`
    lists (barrel shift, clock loss without reset, full-size rates).
15. **A path reset inside a setup window.** A reset that asserts within the
    setup window of an sram_clk edge can leave the pad registers and the
    write pipeline on different sides of that edge, so in the worst case the
    FPGA and the SRAM drive DQ together for one cycle (`doc/sram_budget.rst`,
    section 8); simulation does not model it.
16. **The lag array needs a strobe every third cycle.** Each cell delays the
    reflected stream by three cycles as one slot, which the timeline's
    free-running phase ring guarantees after reset. An upset in that one-hot
    ring would shift the cells against the line until the next reset, and
    nothing detects it in the image; simulation stops on any other spacing.
17. **Planted fault M04 is caught by an elaboration check.** Since the carry
    chains choose a spare input per cell, M04 (`==` made `!=` in
    `half_init`) leaves carry cells with no used input, and synthesis stops at
    the check in `carry_chain.sv` before the lockstep comparison runs. The
    fault still lints, so the row stays in `tests/mutants.csv`.

