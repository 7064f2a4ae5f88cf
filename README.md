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

It runs the model's unit tests, the lag array, snapshot and SRAM unit
tests, every top-level case in Verilator on one coverage model in parallel
with each map compared word for word with the model, the merged line
coverage of the whole RTL against 90% (`build/coverage`), and a four-state
run in Icarus.

Other targets are listed in the following table.

| Target | Action |
|---|---|
| `make lint` | Verilator lint of `irc_top` and the out-of-context shells under `-Wall` |
| `make unit` | lag array lockstep at 128 and 140 lags, snapshot unit test, SRAM unit tests |
| `make coverage` | every top-level case on one coverage model, merged; fails below 90% |
| `make sim` | the same cases on the plain model |
| `make synth` | synthesis of the whole image (`build/synth/irc_top.json`) |
| `make primitives` | MULT18X18D and EBR counts of the image and of the lag array against the specification |
| `make primitives-star` | the same check on a lag array with a `*` product, which must fail |
| `make pack` | constraint checks and nextpnr packing with every port on its pin |
| `make reset-stats` | set/reset fan-out and control groups of the synthesized image, failing above 64 flip-flops per net or on a LUT-driven net (outside CI; fails, see known issues) |
| `make pnr` | full place and route on the committed seed 2 and seeds 1, 3 and 4 side by side, no allow-fail option, each with timing report, crossing check, bitstream and placement picture; passes when every clock meets its target on the committed seed and one other (outside CI; `build/pnr/seeds.md`) |
| `make pnr-seed SEED=n` | one seed; `FLOORPLAN` selects a plan of `syn/floorplan.py` (the column plan `1` by default), `ROUTE_SETTINGS` and `ROUTE_TIMEOUT` change the routing |
| `make pnr-diagnostic SEED=n` | one seed with `--timing-allow-fail` |
| `make crossings-check` | the routed-crossing check on the timing lines of run fK (`tests/cases/crossings/`), and on two copies that must fail (in CI) |
| `make sim-long` | the `full_rate` case: two seconds of four tracks at 40 Msps with the design's frame (200 x 1000 blocks), every map compared, rates in `build/long/full_rate/rates.txt` (outside CI, about 7.4 h estimated) |
| `make sim-long-speed` | the simulation speed on one and two threads |
| `make sim-netlist` | the smoke case on the synthesized netlist (outside CI) |
| `make delay-table` | the peak-delay error against SNR of specification 16.5 from the bit-exact model (outside CI, about 15 min) |
| `make model` | Murphi model checks of the SRAM ordering (outside CI) |
| `make synth-hier` | the image synthesized with every unit kept apart (`build/synth_hier/`) |
| `make mutants` | the planted faults of `tests/mutants.csv`, each of which must be caught |
| `make ci` | everything CI runs (`.ci/run` installs the Python packages first) |

`build/` holds every product. Stages are redone when the content of their
inputs changes, never because of a file date.

## Status

The figures below come from the commit named in each row and from the runs
named there; every run can be repeated from the committed files with the
target shown. The rows at commit 02ae33f come from one `.ci/run` on a
clean clone with an empty HOME, which passed in 44 min 52 s on this
machine with no other run sharing it; the later commits change only the
README and the run record.
"Met" means the check ran and passed; "open" means it did not run or did
not pass.

| Item | State | Figure | Source |
|---|---|---|---|
| Main path at full size (8 beams, 4 tracks, 128 lags, 16 bins) through the pins, every map bit for bit against the model | met | main_path 16 of 16 maps; commit_latch, saturation, smoke, delay_steps, falling_delay, qspi_cut_frame and pps_at_sample_edge pass with every map compared | `make test`, commit 02ae33f |
| Fault cases through the pins (gap, runt, clock stop, return after PPS, PPS step, reference loss fast and slow) | met | 7 of 7 cases pass; flags of the damaged seconds checked, later maps bit-exact | `make test`, commit 02ae33f |
| Each domain's reset alone in mid-traffic, with the first access after it (fe_up, fe_dn, corr, ctrl, ctrl between request and answer, sram, qspi; mon has no reset) | met | 7 of 7 cases pass with every map compared; the ctrl, ctrl-ready and corr cases first failed and were fixed (`tb/README.rst` section 8.1) | `make test`, commit 02ae33f |
| Raw snapshot through the pins | met | 5 cases pass (offset 0, run-on into the next second, missed arm, re-arm during a read, front-end stop), all 8,192 words and SNAP_STATUS against the model; unit test 90,149 checks | `make test`, commit 02ae33f; `tb/unit/snap` |
| Lag array RTL against its synthesized netlist | met | lockstep at 128 and 140 lags, 0 failed, with resets inside the dump and read windows | `make unit`, commit 02ae33f |
| SRAM delay line unit tests | met | 17 pass, sram_clock_hold_low among them, and the new sram_lost_response and sram_clock_short_stop | `make unit`, commit 02ae33f |
| Four-state run (Icarus), no unknown control output after reset | met | smoke, 20 us after acquisition | `make sim-icarus`, commit 02ae33f |
| Line coverage of the RTL over every top-level case (target 90%) | met | 97.7% (2,458 of 2,515 lines) over 27 top-level cases; uncovered lines per file in `build/coverage/uncovered.txt` | `make coverage`, commit 02ae33f |
| Bit-exact model | met | one full second (40,000,000 samples, four tracks) in 2.7 s on 15 processes (commit d3fbe50); 89 unit tests pass | `model/bench_second.py`, `make model-test`, commit 02ae33f |
| Peak-delay error against SNR from the bit-exact model | met for 10 ms maps | 90% of maps at the right lag and bin from -41 dB for whole-sample delays and -39 dB for half-sample delays, 168 maps a point; the full 1 s map is extrapolated, not run | `make delay-table`, specification 16.5, commit e337f57 |
| SRAM ordering model-checked in Murphi | met | 2 models, 3 correct configurations and 22 broken variants, all as expected in 6 min 4 s; not rerun for the lost-response change | `make model`, commit 40ef516 |
| Primitive counts against the specification | met | 136 EBR (the snapshot's 16 included) and 72 MULT18X18D in the image, 1 and 0 in the lag array; a lag array with a `*` product gives 42 MULT18X18D and fails | `make primitives primitives-star`, commit 02ae33f |
| Every port on its pin and I/O standard | met | 142 ports, 60 SRAM signals on the 60 pins of banks 0 and 1 | `make constraints pack`, commit 02ae33f |
| Planted faults caught | met | M01, M04 and M05 (RTL) and M03 (constraints) caught, M02 shown equivalent | `make mutants`, commit 02ae33f |
| Units timed out of context a third above their clocks | met | lag array 182.7/180.0 MHz (09efbd7); track DSP 164.0/162.0/166.5 MHz corr and 133.2/129.5/133.1 MHz ctrl (09efbd7); alignment 176.7/176.2 MHz (e04bcd8); SRAM delay line 169.0/169.9 MHz corr and 195.1/192.6 MHz sram (7c7da7d); steering 201.1/207.5 MHz (cb94b79); host 188.1/188.0 MHz qspi and 143.3/143.4 MHz ctrl (cb94b79); snapshot 192.2/190.8 MHz corr and 162.5/171.9 MHz ctrl (7c7da7d) | `runs/ooc-*.md` |
| Reset plan: datapath without reset, every reset net bounded | partly met | flip-flops with a set/reset 32,908 to 11,196, asynchronous 14,530 to 3,079, largest reset net 3,138 to 64; `make reset-stats` still fails on 306 synchronous clears that synthesis drives from LUTs (4 of them reach 90 flip-flops) | `scripts/reset_stats.py`, netlists of e9645e4 and 8d053a0, specification 13.4 |
| Full-image place and route on four seeds, no allow-fail option | met | netlist R placed and routed on all four seeds with bitstream, at 74.3% TRELLIS_COMB and 66.1% flip-flops, 136 EBR, 72 MULT18X18D; router2 converged in 47 to 73 iterations; netlist R2 routed on seeds 2, 3 and 4, and seed 1 did not converge (lowest 1,057 overused wires) | `make pnr`, runs of section 3 and 4 of `runs/pnr-4/record.md`, netlists of 5527c0b and 8d053a0 |
| sram_clk 133.33, ctrl_clk 60, fe_up_clk and fe_dn_clk 40, qspi_sck 50, mon_clk 62, ref_10m 10 MHz, with hold | met | on all seven routed runs; committed seed 2: sram_clk 145.26, ctrl_clk 89.56, qspi_sck 133.48 MHz (netlist R); no hold violation reported | `make pnr`, `runs/pnr-4/record.md` |
| corr_clk 120 MHz | open | best 93.82 MHz (netlist R, seed 2); 89.79, 86.11 and 81.41 on seeds 1, 3 and 4; 78.86 to 89.86 MHz with netlist R2 | `runs/pnr-4/record.md`, known issue 1 |
| Crossing delays against their bounds from routed delays | met | every pair of clock domains within the smallest bound of its crossings on every routed seed | `scripts/check_crossings.py` in `make pnr`, `runs/pnr-4/record.md`; `make crossings-check` in CI |
| Full-length two-second run in Verilator at the stated rates | open | target written (`make sim-long`), not run: about 7.4 h estimated at 8,981 corr_clk cycles/s; the rate report checked on commit_latch (2.56 Gb/s in, 79.57 M SRAM accesses/s, 20.48 G products/s) | `scripts/rates.py`, `tb/README.rst` section 6 |
| Netlist smoke test of the whole image | partly | smoke 12 of 12 maps on the synthesized netlist of 165cd7c; not rerun since | `make sim-netlist` (outside CI), `tb/README.rst` section 10 |
| CI time (aim twenty minutes) | open | 44 min 52 s; the critical path is the coverage model's build (1,514 s, one C++ file compiled alone) and the 27 cases after it (longest 756 s), while synthesis and packing take 1,057 s beside them | `.ci/run`, commit 02ae33f |
| 140-lag configuration | partly | lag array and DSP elaborate with the planned memories (track DSP 37 EBR); DSP at 140 lags meets 160 MHz on seed 1 and misses on seed 2 | `runs/ooc-dsp.md`, `runs/ooc-lag-array.md` |

## Known issues

This is the one list of known issues: missed targets, failing tests, parts
not built and weaknesses found by tests or by reasoning.

1. **corr_clk misses 120 MHz on the device.** Three recorded attempts have
   missed it: run fK (73.72 MHz, `runs/pnr-3/record.md`), netlist R with
   the reset plan, the steering models in distributed RAM and per-track
   host and steering registers (best 93.82 MHz, seed 2), and netlist R2
   with a registered reset spread level and finished enable (best 89.86
   MHz, seed 4; `runs/pnr-4/record.md`). Every unit meets 160 MHz out of
   context. What limits it is placement: each track's and the alignment
   unit's registers spread over about half the device, so control decodes
   of two to five LUT levels with wide fan-out take 10 to 11.6 ns of
   routing (the fe_up stream's deliver_now to its sample registers, a
   track DSP's block start to its NCO request registers). Regions that keep
   each unit's logic together do not legalise (issue 2). The next step is
   to register those enables at their loads.
2. **nextpnr's placers do not legalise region plans at this fill.** The
   static placer stalls in strict legalisation with any plan that
   constrains more than the hard blocks (full, wide, units, free, dsp),
   before and after the reset plan; the heap placer placed neither the
   column plan nor the full plan (`runs/pnr-4/record.md`, section 2). The
   image keeps the column plan, which legalised on all four seeds after
   the reset plan. The cause was not found.
3. **The reset statistics check fails.** No asynchronous reset net reaches
   more than 64 flip-flops, but synthesis forms 306 synchronous clears
   from logic and drives them from LUTs (7,117 flip-flops, most of them
   the lag cells' read registers), and the NCO's phase clear reaches 90
   flip-flops in each track (`make reset-stats`, specification 13.4).
4. **Read-to-write turnaround.** With the assumed SRAM figures (tCHZ 3.0 ns)
   the bus overlaps by up to 0.31 ns at the FPGA pads (`doc/sram_budget.rst`),
   and the budget uses the speed-grade database's I/O delays rather than
   routed ones; the pad check was not rerun after the extra command stage.
5. **QSPI input timing at 50 MHz** leaves 0.65 ns with the assumed host
   output delay of 2.0 ns, from out-of-context delays only.
6. **Configuration and the second count live in the PLL domains.** The rule
   that keeps them on mon_clk and resets the PLL domains when lock returns
   (review S5) is built only for PLL B, whose unlock now resets the sram
   domain; configuration is not on mon_clk, the PLL model has no overshoot,
   and no top-level case loses a PLL lock.
7. **A runt edge leaves a stream one sample off without a flag.** The settled
   lock rule accepts a one-slot deviation (review S1), so fe_up_runt passes
   with the deviation counted every second; review R3's cover expected a
   flag, and the worst misalignment between two tracks is not derived.
8. **A clock more than P/32 fast during a reference loss** still gives a short
   extra map, and a loss that starts within 32 slots after an expected edge
   can give one too (specification 6.3).
9. **Snapshot cases not written:** a cancel through the port, an arm within
   a few slots of a second boundary, and a read that meets the capture's
   write of the same word (undefined, review F9); the comparison allows
   either word within 0.4 us of its write.
10. **Review findings left open** (`doc/design_review.rst`, section 4): the
    sequence counter clears on a ctrl reset, so a sequence number names a
    model only since the last ctrl reset (F2); no case commits after a ctrl
    reset or four times in one second (F2, F4); an sram_clk stop shorter
    than 25 ns is never seen and one that PLL B does not report can still
    deliver one wrong word (F5).
11. **POWER_SHIFT written 2 to 19 us after a PPS** applies one second earlier
    in the RTL than in the model; no case writes it mid-run, and the skewed
    return of both front ends (review S3) has no case.
12. **Resources against the requirements' estimates.** The image uses 136 EBR
    (the ceiling) and 72 MULT18X18D against the estimates of 136 and 108,
    and 62,104 placed LUT sites against the estimate of 50,500: the four lag
    arrays take about 34,500 of them, 8,256 for their accumulator rings.
    Each track DSP keeps about 3,100 flip-flops around its multipliers,
    which the MULT18X18D's own registers could hold (not tried).
13. **Planted faults are drawn from the datapath folders only** (`rtl/align`,
    `rtl/sram`, `rtl/steer`, `rtl/corr`, `rtl/dsp`) and the constraints; the
    host, monitor, top, snapshot and flow settings have no rows yet. Of the
    SRAM unit bench's own planted faults, select_in_reset is not caught.
14. **The Murphi models were committed after the SRAM RTL** and were not
    rerun for the extra command stage and the lost-response reset; each
    model leaves out what `formal/murphi/FINDINGS.md` lists.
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
18. **Full-length runs and the netlist smoke test are not current.** The
    two-second run at the design's frame has not run (about 7.4 h), and the
    netlist smoke test last ran on commit 165cd7c.
19. **Placed netlists lag the RTL.** The reset fixes and the snapshot cancel
    (commit df58094 and later) were not placed; the routed figures come from
    netlists R (5527c0b) and R2 (8d053a0).
20. **CI takes 44 min 52 s against the twenty-minute aim.** Every top-level
    case runs on one coverage model in parallel, and the model's C++ build
    (1,514 s on a quiet machine) is compiled as one file; splitting it or
    keeping a smaller coverage set in CI is the next step.
