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

It runs the model's unit tests, the lag array, snapshot, register-folding
and SRAM unit tests, every top-level case in Verilator on one coverage model in parallel
with each map compared word for word with the model, the merged line
coverage of the whole RTL against 90% (`build/coverage`), and a four-state
run in Icarus.

Other targets are listed in the following table.

| Target | Action |
|---|---|
| `make lint` | Verilator lint of `irc_top` and the out-of-context shells under `-Wall` |
| `make unit` | lag array lockstep at 128 and 140 lags, snapshot unit test, the register folding's lockstep on its two probes, SRAM unit tests |
| `make coverage` | every top-level case on one coverage model, merged; fails below 90% |
| `make regression` | `make coverage` and `make unit` in one pool, the unit tests beside the model's build and every job longest first (what CI runs) |
| `make sim` | the same cases on the plain model |
| `make synth` | synthesis of the whole image, then the multiplier registers folded into the MULT18X18D (`scripts/pack_registers.py`, specification 11.5; `build/synth/irc_top.json`) |
| `make primitives` | MULT18X18D and EBR counts of the image and of the lag array against the specification |
| `make primitives-star` | the same check on a lag array with a `*` product, which must fail |
| `make pack` | constraint checks and nextpnr packing with every port on its pin |
| `make reset-stats` | set/reset fan-out and control groups of the synthesized image, failing above 64 flip-flops per net or on a LUT-driven net (outside CI; fails, see known issues) |
| `make pnr` | full place and route on the committed seed 2 and seeds 1, 3 and 4 side by side, no allow-fail option, each with timing report, crossing check, input pin check, bitstream and placement picture; passes when every clock meets its target and every check passes on the committed seed and one other (outside CI; `build/pnr/seeds.md`) |
| `make pnr-seed SEED=n` | one seed; `FLOORPLAN` selects a plan of `syn/floorplan.py` (the column plan `1` by default), `ROUTE_SETTINGS` and `ROUTE_TIMEOUT` change the routing |
| `make pnr-diagnostic SEED=n` | one seed with `--timing-allow-fail` |
| `make crossings-check` | the routed-crossing check on the timing lines of run fK (`tests/cases/crossings/`), and on three copies that must fail (in CI) |
| `make sync-check` | the first flip-flop of every two-flop synchronizer fed straight by a flip-flop of its source domain, on the elaborated RTL and on a copy with a planted decode that must fail (in CI) |
| `make io-timing-check` | the input pin check on the pin paths of run q1-s3 (`tests/cases/io_timing/`) and on six copies with one figure changed each, every verdict checked (in CI) |
| `make sim-long` | the `full_rate` case: two seconds of four tracks at 40 Msps with the design's frame (200 x 1000 blocks), every map compared, rates in `build/long/full_rate/rates.txt` (outside CI, about 8.8 h of simulation estimated at commit ee7bbd1) |
| `make sim-long-speed` | the simulation speed of the -O2 model on one thread (`SPEED_THREADS` for others) |
| `make sim-netlist` | the smoke case on the synthesized netlist (outside CI) |
| `make delay-table` | the peak-delay error against SNR of specification 16.5 from the bit-exact model (outside CI, about 15 min) |
| `make model` | Murphi model checks of the SRAM ordering (outside CI) |
| `make synth-hier` | the image synthesized with every unit kept apart (`build/synth_hier/`) |
| `make mutants` | the planted faults of `tests/mutants.csv`, each with its row's check in a faulty copy of the tree, and each check on an unmodified copy (`MUTANT_JOBS` side by side) |
| `make ci` | everything CI runs (`.ci/run` installs the Python packages first) |

`build/` holds every product. Stages are redone when the content of their
inputs changes, never because of a file date.

## Status

The figures below come from the commit named in each row and from the runs
named there; every run can be repeated from the committed files with the
target shown. The rows at commit d4bb5e3 come from one `.ci/run` on a
clean clone with an empty HOME, which passed in 22 min 57 s (1,377 s) on
this machine (three place-and-route processes shared it at low priority
for its first five minutes); the later commits change only the README, the
run record and the specification's table of release checks.
"Met" means the check ran and passed; "open" means it did not run or did
not pass.

| Item | State | Figure | Source |
|---|---|---|---|
| Main path at full size (8 beams, 4 tracks, 128 lags, 16 bins) through the pins, every map bit for bit against the model | met | main_path 16 of 16 maps; commit_latch, saturation, smoke, delay_steps, falling_delay, qspi_cut_frame and pps_at_sample_edge pass with every map compared | `make test`, commit d4bb5e3 |
| Fault cases through the pins (gap, runt, clock stop, return after PPS, PPS step, reference loss fast and slow, skewed return, worst-case slips) | met | 9 of 9 cases pass with the flags of the damaged seconds checked; a runt or a lost pulse is re-mapped at the next marker by the fill check (REACQUIRED), so every unflagged map keeps the streams within one sample (runt_worst_case, specification 6.5 and 6.6) | `make test`, commit d4bb5e3 |
| Each domain's reset alone in mid-traffic, with the first access after it (fe_up, fe_dn, corr, ctrl, ctrl between request and answer, sram, qspi; mon has no reset) | met | 7 of 7 cases pass with every map compared (`tb/README.rst` section 8.1) | `make test`, commit d4bb5e3 |
| Configuration and second count held on mon_clk through a PLL relock (review S5) | met | pll_relock (PLL A, 20% overshoot settling over 400 us, host writes refused during the loss) and pll_relock_b pass, every map after the relock bit for bit with no register rewritten; power_shift_mid_run passes with the boundary rule of specification 2.2 | `make test`, commit d4bb5e3; specification 13.5 |
| Steering commits around a ctrl reset and four commits in one second (review F2, F3, F4) | met | commit_after_ctrl_reset and commit_four_per_second pass with every map compared | `make test`, commit d4bb5e3 |
| Raw snapshot through the pins | met | 8 cases pass (offset 0, run-on into the next second, missed arm, re-arm during a read, front-end stop, cancel, arms at a boundary, read collision), all 8,192 words and SNAP_STATUS against the model; unit test 90,149 checks | `make test`, commit d4bb5e3; `tb/unit/snap` |
| Lag array RTL against its synthesized netlist | met | lockstep at 128 and 140 lags, 0 failed | `make unit`, commit d4bb5e3 |
| Register folding against the unfolded netlist | met | two probes, every fold as listed and 30,000 compares each without a difference; shown failing on ten planted faults of the script | `tb/unit/pack`, commit d4bb5e3 |
| SRAM delay line unit tests | met | 17 pass; the bench's planted faults: 44 of 45 caught, select_in_reset equivalent | `make unit`, commit d4bb5e3; `tb/unit/sram/run.sh --faults`, commit c55a94d |
| Four-state run (Icarus), no unknown control output after reset | met | smoke, 20 us after acquisition | `make sim-icarus`, commit d4bb5e3 |
| Line coverage of the RTL over every top-level case (target 90%) | met | 98.1% (2,741 of 2,793 lines) over 37 top-level cases, counters on the RTL alone; uncovered lines per file in `build/coverage/uncovered.txt` | `make regression`, commit d4bb5e3 |
| Bit-exact model | met | one full second (40,000,000 samples, four tracks) in 2.7 s on 15 processes (commit d3fbe50); 90 unit tests pass | `model/bench_second.py`, `make model-test`, commit d4bb5e3 |
| Peak-delay error against SNR from the bit-exact model | met for 10 ms maps | 90% of maps at the right lag and bin from -41 dB for whole-sample delays and -39 dB for half-sample delays, 168 maps a point; the full 1 s map is extrapolated, not run | `make delay-table`, specification 16.5, commit e337f57 |
| SRAM ordering model-checked in Murphi | not met | 2 models, 8 correct configurations (4 with the request buffer and scan) and 23 broken variants on two threads: every variant fails as required and 6 configurations pass; msg_main and msg_three were cut off at 300 s in the full run, and pass alone in 277 s and 179 s | `make model`, commit 36050c9 |
| Primitive counts against the specification | met | 136 EBR (the snapshot's 16 included) and 72 MULT18X18D in the image, 1 and 0 in the lag array; a lag array with a `*` product gives 42 MULT18X18D and fails | `make primitives primitives-star`, commit d4bb5e3 |
| Every port on its pin and I/O standard | met | 142 ports, 60 SRAM signals on the 60 pins of banks 0 and 1 | `make constraints pack`, commit d4bb5e3 |
| Planted faults caught | met | M01 to M24, drawn from every RTL folder, the LPF's pins and clock lines, synth.ys, route_settings.py, route_clocks.py, floorplan.py and pack_registers.py: 18 caught, each by its row's short check, and every check passes on an unmodified copy; M02, M07 and M13 shown equivalent, M23 listed as missed with its reason, M15 and M19 retired because later changes removed their lines | `make mutants`, commit d4bb5e3 |
| Units timed out of context a third above their clocks | met | lag array 186.05 MHz (127ffdf, seed 1); track DSP 163.35 MHz corr and 136.89 MHz ctrl (127ffdf, seed 1); alignment 178.38/180.83 MHz with the fill check (62c0d98); SRAM delay line 167.5/165.7 MHz corr and 195.7/192.6 MHz sram (46b88aa); steering 203.5/200.2 MHz (54e7886); host 132.5/133.1 MHz ctrl and 184.6/188.9 MHz qspi, clock monitor 266.6/237.0 MHz, held configuration 141.2/146.8 MHz mon (8ff013c); snapshot 192.2/190.8 MHz corr and 162.5/171.9 MHz ctrl (7c7da7d) | `runs/ooc-*.md` |
| Reset plan: datapath without reset, every reset net bounded | partly met | flip-flops with a set/reset 32,908 (e9645e4) to 11,499 (356560d), largest asynchronous reset net 3,138 to 66; `make reset-stats` fails on 315 synchronous clears that synthesis drives from LUTs, four of them at 90 flip-flops, and the host's global reset at 66 | `scripts/reset_stats.py`, netlist of 356560d, specification 13.4 |
| Full-image place and route on four seeds, no allow-fail option | partly met | netlist P2 (e4fe900) placed and routed on seeds 1, 3 and 4 with bitstreams, at 74.4% TRELLIS_COMB and 62.4% flip-flops, 136 EBR, 72 MULT18X18D; on the committed seed 2 router2 did not converge (lowest 223 overused wires); netlist P3 (356560d, with the held configuration) routed on seed 3, seed 1 did not converge and seeds 2 and 4 were stopped in placement; the netlist of 4042e92 routed on seed 4 and not on seed 3, that of dad5902 routed on seeds 1, 3 and 4 and not on the committed seed 2 (lowest 633 overused wires) | `make pnr` flow, `runs/pnr-5/record.md`, `runs/pnr-6/record.md` |
| sram_clk 133.33, ctrl_clk 60, fe_up_clk and fe_dn_clk 40, qspi_sck 50, mon_clk 77.5 (the oscillator's fast end), ref_10m 10 MHz, with hold | met | with mon_clk at 77.5 MHz on run q1-s3 (dad5902, seed 3): mon_clk 98.90, ctrl_clk 95.92, sram_clk 156.99, qspi_sck 138.56 MHz, on q1-s4 and q1-s1 (dad5902, seeds 4 and 1) mon_clk 112.04 and 94.82 MHz, and on main-s4 (4042e92, seed 4) mon_clk 86.90 MHz; no hold violation reported; met with mon_clk at 62 MHz on every routed run of the fifth series; the committed seed 2 did not route with P2, P3 or dad5902 | `runs/pnr-5/record.md`, `runs/pnr-6/record.md` |
| corr_clk 120 MHz | open | best 105.01 MHz (netlist P2, seed 4); 102.66 and 91.11 MHz on seeds 1 and 3; 101.06 MHz with netlist P3 on seed 3; 44 to 110 endpoints arrive after 8.33 ns, none after 11 ns; 85.37 MHz for 4042e92 on seed 4, 99.89, 91.49 and 80.41 MHz for dad5902 on seeds 1, 3 and 4 | `runs/pnr-5/record.md`, `runs/pnr-6/record.md`, known issue 1 |
| Crossing delays against their bounds from routed delays | met | every pair of clock domains within the smallest bound of its crossings on every routed seed; the crossings into mon bounded at 12.9 ns (mon_clk's fastest period) since the sixth series, longest 3.09 ns (main-s4), 2.37 ns (q1-s3), 2.70 ns (q1-s4) and 2.33 ns (q1-s1) | `scripts/check_crossings.py` in `make pnr`, `runs/pnr-5/record.md`, `runs/pnr-6/record.md`; `make crossings-check` in CI |
| Input timing at the pins against the interface budgets (QSPI 2.4, front ends 7.1) | partly met | setup at the pins for dad5902: QSPI 2.21, 2.81 and 3.20 ns of 6.8 ns on q1-s3, q1-s4 and q1-s1, front ends 0.21 ns of 18.7 ns; QSPI 6.49 ns for 4042e92 on main-s4, through the address adder; every hold figure not found, because nextpnr gives the global clock networks 0 ns, so the check fails on every routed seed (known issues 5 and 21) | `scripts/io_timing.py` in `make pnr`, `runs/pnr-6/record.md`; `make io-timing-check` in CI |
| Full-length two-second run in Verilator at the stated rates | open | not run: does not fit in a working day; 240.2 M corr_clk cycles at 7,023 to 8,111 cycles per CPU second (-O2, one thread, under load) is about 8.8 h of simulation, plus 108 s of expansion and 299 s of comparison; about 15,200 cycles/s would be needed for 4.5 h, and two threads were slower | `make sim-long-speed`, `tb/README.rst` section 6.3, commit 0db307d |
| Netlist smoke test of the whole image | partly | smoke 12 of 12 maps on the synthesized netlist of 165cd7c; the netlist with folded registers did not finish building in 2.5 h and was stopped | `make sim-netlist` (outside CI), `tb/README.rst` section 10 |
| CI time (aim twenty minutes) | open | 22 min 57 s (1,377 s), against 44 min 52 s at 02ae33f; the coverage model builds in 273 s, the 37 top-level cases and 22 unit jobs take 1,369 s (14,594 s of CPU) and the image's synthesis and packing 1,329 s beside them | `.ci/run`, commit d4bb5e3; `tb/README.rst` section 6.4 |
| 140-lag configuration | partly | lag array and DSP elaborate with the planned memories (track DSP 37 EBR); DSP at 140 lags meets 160 MHz on seed 1 and misses on seed 2 | `runs/ooc-dsp.md`, `runs/ooc-lag-array.md` |

## Known issues

This is the one list of known issues: missed targets, failing tests, parts
not built and weaknesses found by tests or by reasoning.

1. **corr_clk misses 120 MHz on the device.** Six recorded netlists have
   missed it: run fK (73.72 MHz, `runs/pnr-3/record.md`), R with the reset
   plan (best 93.82 MHz) and R2 (best 89.86 MHz, `runs/pnr-4/record.md`),
   and in `runs/pnr-5/record.md` H+M with the multiplier registers folded
   (88.02 MHz, seed 2), P2 with the control decodes registered (best
   105.01 MHz, seed 4) and P3 with the held configuration (101.06 MHz,
   seed 3). The endpoint analysis of each routed run
   (`scripts/endpoints.py`) shows what limits it now: 44 to 110 endpoints
   arrive after 8.33 ns, none after 11 ns, and they are decodes of two or
   three LUT levels whose ends the placer puts far apart, different on each
   seed (the alignment stream's sample data, the DSP input valid to its
   FIFO's write enable, the timeline strobe, the DSP header data, the
   alignment unit's raised flags, the steering model-store read, the delay
   line's out_interval). The committed seed 2 did not route with P2 (lowest
   223 overused wires at iteration 32, then rising).
2. **nextpnr's placers keep units apart at this fill.** The static placer
   stalls in strict legalisation with any plan that constrains more than
   the hard blocks (full, wide, units, free, dsp), and the heap placer
   placed neither the column plan nor the full plan (`runs/pnr-4/record.md`,
   section 2). With the EBR read registers folded into the block RAMs the
   static placer left 17 to 34% of the block RAMs overlapping for hundreds
   of iterations, and the one placement that spread them routed at
   67.42 MHz, so the EBR read registers stay in the fabric and NOREG reads
   keep their 4.26 ns (`runs/pnr-5/record.md`, section 2). The causes were
   not found.
3. **The reset statistics check fails.** Synthesis forms 315 synchronous
   clears from logic and drives them from LUTs, the NCO's phase clear
   reaches 90 flip-flops in each track, and the host's global reset copy
   reaches 66 since the held configuration was added (`make reset-stats`
   on the netlist of 356560d, specification 13.4).
4. **Read-to-write turnaround.** With the assumed SRAM figures (tCHZ 3.0 ns)
   the bus overlaps by up to 0.31 ns at the FPGA pads (`doc/sram_budget.rst`),
   and the budget uses the speed-grade database's I/O delays rather than
   routed ones; the pad check was not rerun after the extra command stage.
5. **QSPI pin timing is shown for input setup only.** The interface budget
   (section 2.4) takes the SCK low time down to 9.0 ns and bounds the IO
   setup at the pins at 6.8 ns. With the IO pins loading flip-flops only
   (commit dad5902), routed run q1-s3 gives 2.21 ns: 0.97 ns of LVCMOS33
   input buffer (speed grade 8 database) and 2.42 ns of routing, less
   0.92 ns of SCK buffer and 0.25 ns from the SCK pin to its DCCA, a margin
   of 4.59 ns, and q1-s4 and q1-s1 give 2.81 and 3.20 ns. Before that change the pins
   reached the READ address adder, and run main-s4 (4042e92, the same seed
   as q1-s4) gave 6.49 ns. The hold figure (bound 8.8 ns) needs the delay of the SCK
   global network, which nextpnr gives as 0 ns, so it is not found and the
   input check fails (item 21). The output side (IO valid after falling
   SCK, bound 6.0 ns) has not been compared with a routed image.
6. **Limits of the relock rule** (specification 13.5). A PPS edge during
   the relock reset is not counted, a missing PPS while corr_clk is stopped
   in a loss leaves the tags after the relock one low, and a PPS edge
   within about 0.6 us after the release is acquired twice. The
   simulation has no delays, so an out-of-range clock corrupts nothing,
   and the relock cases show the rules
   that prevent damage (writes refused, frame values and second count
   held, streams re-acquired) rather than the damage. FAULTS is not read in
   pll_relock, and the steering reset gate is glitch-free only because the
   relock level rises four mon_clk cycles before the reset. Without the
   relock plusargs a PLL model whose input changes frequency for good
   never retunes, and the relock setup repeats the model's output test
   inline because calling it crashes Icarus 13.
7. **Slips the fill check does not see.** Clock slips that cancel between
   two markers can leave a stream off without a flag, and a slip in a
   second whose decision takes no marker is flagged only PPS_MISSING
   (specification 6.5);
   the model refuses a runt or lost pulse within 80 slots of a PPS edge
   unless it falls 4 to 20 slots after the edge; no planted fault has shown
   the RTL's fill check failing.
8. **A clock more than P/32 fast during a reference loss** still gives a
   short extra map, and a loss that starts within 32 slots after an
   expected edge can give one too (specification 6.3).
9. **Snapshot words read within 0.4 us of their capture write** are
   undefined (review F9) and not compared, so a mixed word there is not
   seen; snap_arm_at_boundary takes about 740 s in Verilator.
10. **Review findings left open** (`doc/design_review.rst`, section 4): an
    sram_clk stop shorter than 25 ns is never seen and one that PLL B does
    not report can still deliver one wrong word (F5); the race of F2, a
    latch slot inside the 133 ns bank copy, is not forced by a case.
11. **Resources against the requirements' estimates.** The image uses 136
    EBR (the ceiling) and 72 MULT18X18D against the estimates of 136 and
    108, and about 62,250 placed LUT sites against the estimate of 50,500:
    the four lag arrays take about 34,500 of them, 8,256 for their
    accumulator rings.
12. **Several planted faults are caught only by their unit checks.** Rows
    M06 to M24 are caught by unit testbenches and static checks, and none
    of them was run against a top-level case, whose model takes minutes to
    build for each faulty copy. M14 (push_link's request reset to 1) shows
    only when a source reset is released for two cycles while its
    destination settles. M16 differs only in four-state simulation and
    synthesizes to the same netlist. M17 (PLLWAKESYNC tied high) is found
    only by comparing both PLLs with the settings of ecppll, because the
    testbench's PLL model ignores that input. M12 would pass every top-level
    case, because no case has a missing PPS, so PPS state 2 is never
    compared. M23 (the track DSP's pass flag) is listed as missed: it
    differs only for an interval cut by a restart in mid-interval, and no
    case compares the map of such a second. M15 and M19 are retired,
    because later design changes removed their lines. Of the SRAM unit bench's own planted faults,
    select_in_reset is equivalent, because the controller clears its CE#
    register with the same reset.
13. **The Murphi models were committed after the SRAM RTL.** They check
    the request buffers and the request scan with three asks in a row, but
    not the controller's two extra select registers or the path reset on a
    stray response, and the scan runs fix the crossing delays per run and
    apply no reset. Each model leaves out what `formal/murphi/FINDINGS.md`
    lists.
14. **A path reset inside a setup window.** A reset that asserts within the
    setup window of an sram_clk edge can leave the pad registers and the
    write pipeline on different sides of that edge, so in the worst case the
    FPGA and the SRAM drive DQ together for one cycle (`doc/sram_budget.rst`,
    section 8); simulation does not model it.
15. **The lag array needs a strobe every third cycle.** Each cell delays the
    reflected stream by three cycles as one slot, which the timeline's
    free-running phase ring guarantees after reset. An upset in that one-hot
    ring would shift the cells against the line until the next reset, and
    nothing detects it in the image; simulation stops on any other spacing.
16. **Planted fault M04 is caught by an elaboration check.** Since the carry
    chains choose a spare input per cell, M04 (`==` made `!=` in
    `half_init`) leaves carry cells with no used input, and synthesis stops
    at the check in `carry_chain.sv` before the lockstep comparison runs.
    The fault still lints, so the row stays in `tests/mutants.csv`.
17. **The full-length run does not fit and the netlist smoke test is not
    current.** The two-second run at the design's frame needs about 8.8 h
    of simulation at the best measured speed (status table), so it has not
    run. The netlist smoke test last ran on commit 165cd7c; the register
    folding is checked on its two probes with the behavioural cell models
    of `tb/ecp5`, which are not checked against the device.
18. **Placed netlists lag the RTL.** The routed figures come from netlists P2 (commit e4fe900) and P3 (356560d), and from the netlists of 4042e92 (seed 4) and dad5902 (seeds 1, 3 and 4) in `runs/pnr-6/record.md`. Netlist P3 routed on one seed of four: seed 1 did not converge and seeds 2 and 4 were stopped in placement (`runs/pnr-5/record.md`, section 5). The netlists of 4042e92 on seed 3 and of dad5902 on the committed seed 2 did not converge.
19. **CI takes 22 min 57 s against the twenty-minute aim.** A clean-clone
    `.ci/run` of d4bb5e3 passed in that time. The coverage model's build
    fell from 1,514 s to 273 s (split output, testbench coroutines
    unoptimized, counters on the RTL alone), but the suite grew to 37
    top-level cases, whose 14,594 s of CPU set the regression stage at
    1,369 s, and the whole image's synthesis and packing take 1,329 s beside
    it. Shortening the longest cases and the synthesis chain is the next
    step.
20. **Findings of the review of this series' plan** (`doc/design_review.rst`,
    section 5) are not yet answered. G2, G4, G7, G8 and G10 (medium):
    a burst WRITE can be served faster than the X28 transfer to the held
    copy; steering's prepare-slot rule cannot hold for seconds cut during a
    loss; a slip between a marker's write and its boundary leaves a stream
    one slot off; the folding works per flip-flop where the blocks register
    whole ports, and the folded image's netlist is not simulated;
    `route_clocks.py` copies whatever targets the placing run reported, so
    a clock without its FREQUENCY line would be timed at nextpnr's default.
    G3, G5, G6 and G9 (low) concern wording and a 50 ns threshold.
21. **Input hold at the pins is not shown.** Every front-end data pin is
    captured in its IOLOGIC input register, 0.05 ns from its pad on run
    q1-s3 (commit dad5902), so the setup at the pins is 0.21 ns against the
    budget's 18.7 ns (interface 7.1). The hold at the pins is 0.55 ns plus
    the delay of fe_up_clk and fe_dn_clk from the DCCA over the global
    network to the IOLOGIC registers, and the budget's 1.7 ns allows that
    delay up to 1.15 ns. nextpnr 0.11 gives every load of a global network
    0 ns and the speed grade 8 database holds no figure for it, so the hold
    figures of both front ends and of the QSPI port are not found.
    `scripts/io_timing.py` fails on them, so every routed seed fails and
    `make pnr` cannot pass until a figure for the network is found.
