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
| `make sat-source` | SAT induction (Yosys `sat`) of the held copy's count source, step by equality against step by difference, and the same proof on a bad copy that must fail (outside CI) |
| `make synth-hier` | the image synthesized with every unit kept apart (`build/synth_hier/`) |
| `make mutants` | the planted faults of `tests/mutants.csv`, each with its row's check in a faulty copy of the tree, and each check on an unmodified copy (`MUTANT_JOBS` side by side) |
| `make ci` | everything CI runs (`.ci/run` installs the Python packages first) |

`build/` holds every product. Stages are redone when the content of their
inputs changes, never because of a file date.

## Status

The figures below come from the commit named in each row and from the runs
named there; every run can be repeated from the committed files with the
target shown. The rows at commit da8d8e9 come from one `make ci JOBS=5` in
the working tree (not a clean clone) with the RTL, tests and model of that
commit, which passed with place-and-route processes beside it; the later
commits change only documents and run records. The place-and-route
rows come from the fifteenth series (`runs/pnr-15/record.md`, netlist R15:
the RTL, synthesis script and constraints of da8d8e9, routed with router1
on all four seeds in a clean checkout) and the earlier series named in
them. "Met" means the check
ran and passed; "open" means it did not run or did not pass.

| Item | State | Figure | Source |
|---|---|---|---|
| Main path at full size (8 beams, 4 tracks, 128 lags, 16 bins) through the pins, every map bit for bit against the model | met | main_path 16 of 16 maps; commit_latch, saturation, smoke, delay_steps, falling_delay, qspi_cut_frame and pps_at_sample_edge pass with every map compared | `make test`, `make ci` of da8d8e9 |
| Fault cases through the pins (front-end gap, runt, stop and late return, skewed return, worst-case slips, slips between a marker and its decision, window steps inside a slot group, PPS steps early and late, PPS edges outside their window, glitches and ringing, reference loss fast, slow and with a missing PPS, relocks shortly after a PPS edge) | met | 17 of 17 cases pass with the flags of the damaged seconds checked and every other map bit for bit: fe_up_gap4, fe_up_runt, fe_up_stop, fe_dn_return_after_pps, skew_return_s3, runt_worst_case, slip_before_decision, window_step_in_group, pps_step, pps_step_late, pps_outside_edges, pps_ringing, reference_loss, reference_loss_slow, reference_loss_no_pps, relock_after_pps and relock_after_pps_long; `tests/known_misses.csv` lists none | `make test`, `make ci` of da8d8e9 |
| Map tags around a short restart and around a relock (each map under its own tag, every tag once) | met | 28 of 28 cases pass, 27 in the 8 x 4 frame with every header read as MAP_SECOND shows it and one in the 8 x 40 frame bit for bit: late PPS steps of 6, 20, 24, 28, 31, 32, 33, 76, 144, 188, 200, 208 and 250 slots (pps_step_short_*, and _188_maps), a reference loss with the clock 4% fast (reference_loss_fast), ringing and a 55 ns glitch in a loss (relock_ringing, relock_ringing_two_edges, relock_glitch), a PPS edge 0.6 us before the arm step, in the relock reset, at the end of the reset step, in the tail step and after the release (relock_edge_before_arm, relock_edge_in_reset, relock_edge_reset_end, relock_edge_in_tail, relock_edge_after_release) and the flywheel's boundary for a missing edge 43.7, 27.5, 21.4 and 11.2 ns before the relock's corr reset and at the last corr_clk edge before it, 3.9 ns before (relock_flywheel_at_reset, relock_flywheel_before_reset, _21 and _11, relock_flywheel_last_cycle); the monitor bench passes 48,931 checks, among them a reload only after a reset with the relock level up | `make test`, `make ci` of da8d8e9; `runs/map-tags/record.md`, `runs/relock-edges/record.md` |
| Each domain's reset alone in mid-traffic, with the first access after it (fe_up, fe_dn, corr, ctrl, ctrl between request and answer, sram, qspi; mon has no reset) | met | 7 of 7 cases pass with every map compared; reset_ctrl reads FAULTS as 0 after the power-up release and after a ctrl reset (`tb/README.rst` section 8.1) | `make test`, `make ci` of da8d8e9 |
| Configuration and second count held on mon_clk through a PLL relock (review S5) | met | pll_relock (PLL A, 20% overshoot settling over 400 us, host writes refused during the loss) and pll_relock_b pass, every map after the relock bit for bit with no register rewritten; power_shift_mid_run passes with the boundary rule of specification 2.2 | `make test`, `make ci` of da8d8e9; specification 13.5 |
| Steering commits around a ctrl reset and four commits in one second (review F2, F3, F4) | met | commit_after_ctrl_reset and commit_four_per_second pass with every map compared | `make test`, `make ci` of da8d8e9 |
| Raw snapshot through the pins | met | 8 cases pass (offset 0, run-on into the next second, missed arm, re-arm during a read, front-end stop, cancel, arms at a boundary, read collision), all 8,192 words and SNAP_STATUS against the model; unit test 90,149 checks | `make test`, `make ci` of da8d8e9; `tb/unit/snap` |
| Lag array RTL against its synthesized netlist | met | lockstep at 128 and 140 lags, 0 failed | `make unit`, `make ci` of da8d8e9 |
| Register folding against the unfolded netlist | met | two probes, every fold as listed and 30,000 compares each without a difference; shown failing on ten planted faults of the script | `tb/unit/pack`, `make ci` of da8d8e9 |
| SRAM delay line unit tests | met | 27 pass, among them five window steps inside a slot group (sram_window_step_in_group, sram_step_in_group_0 to _3) and five double steps around a restart (sram_double_step, sram_double_step_0 to _3: five asks in a row, at most three requests waiting); the double steps fail with a request buffer of three or two in scratch copies; the bench's planted faults: 44 of 45 caught, select_in_reset equivalent (commit c55a94d, not rerun since) | `make unit`, `make ci` of da8d8e9; `tb/unit/sram/README.rst` section 5 |
| Synchronizer inputs | met | every two-flop synchronizer's first flip-flop fed straight by a flip-flop of its source domain, 109 first stages; a copy with a planted decode fails at the planted stage | `make sync-check`, `make ci` of da8d8e9 |
| Four-state run (Icarus), no unknown control output after reset | met | smoke, 20 us after acquisition | `make sim-icarus`, `make ci` of da8d8e9 |
| Line coverage of the RTL over every top-level case (target 90%) | met | 98.5% (3,135 of 3,184 lines) over 73 top-level cases, counters on the RTL alone; uncovered lines per file in `build/coverage/uncovered.txt` | `make regression`, `make ci` of da8d8e9 (105 jobs: 73 cases and 32 unit jobs passed) |
| Bit-exact model | met | one full second (40,000,000 samples, four tracks) in 2.7 s on 15 processes (commit d3fbe50); 148 unit tests pass | `model/bench_second.py`, `make model-test`, `make ci` of da8d8e9 |
| Peak-delay error against SNR from the bit-exact model | met for 10 ms maps | 90% of maps at the right lag and bin from -41 dB for whole-sample delays and -39 dB for half-sample delays, 168 maps a point; the full 1 s map is extrapolated, not run | `make delay-table`, specification 16.5, commit e337f57 |
| SRAM ordering model-checked in Murphi | met | 2 models, 8 correct configurations (4 with the request buffer of four and the request scan) and 23 broken variants: 31 of 31 runs ended as expected in 23 min, the longest (msg_main) in 287 s | `make model`, commit 959703f; `formal/murphi/FINDINGS.md` section 3 |
| Primitive counts against the specification | met | 136 EBR (the snapshot's 16 included) and 72 MULT18X18D in the image, 1 and 0 in the lag array; a lag array with a `*` product gives 42 MULT18X18D and fails | `make primitives primitives-star`, `make ci` of da8d8e9 |
| Every port on its pin and I/O standard | met | 142 ports, 60 SRAM signals on the 60 pins of banks 0 and 1 | `make constraints pack`, `make ci` of da8d8e9 |
| PLL and oscillator settings against the clock table | met | both PLLs as ecppll writes them for 10 to 120/60 MHz and 120 to 133.33 MHz; OSCG 310/5 = 62 MHz nominal, timed at 77.5 MHz; a wrong divider, a 62 MHz timing entry and a missing nominal each fail | `scripts/check_plls.py` in `make mutants`, `make ci` of da8d8e9 |
| Planted faults caught | met | M01 to M24, drawn from every RTL folder, the LPF's pins and clock lines, synth.ys, route_settings.py, route_clocks.py, floorplan.py and pack_registers.py: 18 caught, each by its row's short check, and every check passes on an unmodified copy; M02, M07 and M13 shown equivalent, M23 listed as missed with its reason (it survived pps_step again), M15 and M19 retired because later changes removed their lines | `make mutants`, `make ci` of da8d8e9 |
| Units timed out of context a third above their clocks | partly met | lag array 186.05 MHz (127ffdf, seed 1); track DSP 159.08 and 155.88 MHz corr (da8d8e9, seeds 1 and 2; both miss 160 MHz, seed 2 on the multiplier path, which the image folds into the MULT18X18D, and seed 1 on the status history's tag compare, known issue 23); alignment 188.04/183.76 MHz (da8d8e9); SRAM delay line 168.7/173.9 MHz corr and 175.9/186.6 MHz sram (6dc86ea); steering 216.1/224.9 MHz corr (b3169a6); host 139.0/147.2 MHz ctrl and 188.9/187.0 MHz qspi (48a6aaa); clock monitor 211.46/216.22 MHz and held configuration 132.07/135.50 MHz mon (against 103 MHz) and 161.39/173.49 MHz corr (da8d8e9); snapshot 221.48/216.97 MHz corr and 166.86/168.24 MHz ctrl (da8d8e9) | `runs/ooc-*.md`, `runs/relock-edges/record.md` |
| Reset plan: datapath without reset, every reset net bounded | partly met | flip-flops with a set/reset 32,908 (e9645e4) to 11,499 (356560d), largest asynchronous reset net 3,138 to 66; `make reset-stats` fails on 315 synchronous clears that synthesis drives from LUTs, four of them at 90 flip-flops, and the host's global reset at 66 | `scripts/reset_stats.py`, netlist of 356560d, specification 13.4; not rerun on R8 |
| Full-image place and route on four seeds, no allow-fail option | partly met | netlist R15 (da8d8e9) at 83.3% TRELLIS_COMB and 67.8% flip-flops, 136 EBR, 72 MULT18X18D, routed with bitstreams on all four seeds: the committed seed 2 and seeds 1 and 3 meet every clock with no hold violation reported by nextpnr and pass the crossing check, and seed 4 misses corr_clk, so the clock and hold part of the release rule is met; `make pnr` still fails, on the input hold figures at the pins alone (known issue 21) | `make pnr`, `runs/pnr-15/record.md` |
| sram_clk 133.33, ctrl_clk 60, fe_up_clk and fe_dn_clk 40, qspi_sck 50, mon_clk 77.5 (the oscillator's fast end), ref_10m 10 MHz, with hold | met | on every routed seed of R15; committed seed 2: sram_clk 161.11, ctrl_clk 121.46, qspi_sck 123.67, mon_clk 110.36, fe_up_clk 187.69, fe_dn_clk 242.13 MHz; lowest over the four seeds: sram_clk 150.29, ctrl_clk 116.74, qspi_sck 119.90, mon_clk 98.32 MHz; no hold violation reported by nextpnr | `runs/pnr-15/record.md` |
| corr_clk 120 MHz | met on the committed seed and two others | R15: 127.21 MHz on the committed seed 2, 121.94 and 134.17 MHz on seeds 1 and 3, 108.21 MHz on seed 4 (36 late endpoints, most of them the held copy's count source filter) | `runs/pnr-15/record.md`, known issue 1 |
| Crossing delays against their bounds from routed delays | met | every pair of clock domains within the smallest bound of its crossings on all four seeds of R15, sram to corr at most 3.12 ns against 7.50 ns on seed 3 | `scripts/check_crossings.py` in `make pnr`, `runs/pnr-15/record.md`; `make crossings-check` in CI |
| Input timing at the pins against the interface budgets (QSPI 2.4, front ends 7.1) | not met | setup at the pins on R15: QSPI 2.92, 3.01, 3.39 and 3.89 ns of 6.8 ns on seeds 2, 1, 3 and 4, front ends 0.21 ns of 18.7 ns; every hold figure not found, because nextpnr gives the global clock networks 0 ns, so the check fails on every routed seed (known issues 5 and 21) | `scripts/io_timing.py` in `make pnr`, `runs/pnr-15/record.md`; `make io-timing-check` in CI |
| Full-length two-second run in Verilator at the stated rates | open | not run: does not fit in a working day; 240.2 M corr_clk cycles at 7,023 to 8,111 cycles per CPU second (-O2, one thread, under load) is about 8.8 h of simulation, plus 108 s of expansion and 299 s of comparison; about 15,200 cycles/s would be needed for 4.5 h, and two threads were slower | `make sim-long-speed`, `tb/README.rst` section 6.3, commit 0db307d |
| Netlist smoke test of the whole image | partly | smoke 12 of 12 maps on the synthesized netlist of 165cd7c; the netlist with folded registers did not finish building in 2.5 h and was stopped | `make sim-netlist` (outside CI), `tb/README.rst` section 10 |
| CI time (aim twenty minutes) | not met | `.ci/run` on a clean clone of b84f974 with an empty HOME, alone on the machine, passed in 1,980 s, its regression stage (73 top-level cases and 32 unit jobs, longest first) taking 1,968 s of it; at 82a9f30, with 69 cases, 1,942 s | `.ci/run`, commit b84f974 |
| 140-lag configuration | partly | lag array and DSP elaborate with the planned memories (track DSP 37 EBR); DSP at 140 lags meets 160 MHz on seed 1 and misses on seed 2 (before the status copies) | `runs/ooc-dsp.md`, `runs/ooc-lag-array.md` |

## Known issues

This is the one list of known issues: missed targets, failing tests, parts
not built and weaknesses found by tests or by reasoning.

1. **corr_clk margin and seed spread.** Netlist R15 (da8d8e9, 83.3%
   TRELLIS_COMB) meets corr_clk on the committed seed 2 (127.21 MHz) and
   on seeds 1 and 3 (121.94 and 134.17 MHz), and misses it on seed 4
   (108.21 MHz, 36 endpoints: the held copy's count source filter, the
   monitor's corr release request into a reset copy at 9.24 ns, a steering
   result and a stream's lead_valid), `runs/pnr-15/record.md`. Each series
   from R10 to R14 moved the late endpoints, and of the series R10 to R15
   the committed seed met corr_clk in R10 and R15 (`runs/pnr-10/record.md`
   to `runs/pnr-14/record.md`). R13's seed 3 and R11's seeds 1 and 2 stalled in
   the placer's refinement after its fifth iteration and were stopped; the
   cause was not found. The placer's estimates (70 to 98 MHz on R15) do
   not predict the routed figure. The count source filter (known issue 25)
   is the most common late path on seed 4 and comes within 0.5 ns of the
   period on seeds 1 and 2 (7.89 and 7.86 ns, with a stream's lead_valid
   enable at 8.20 ns on seed 1).
2. **nextpnr's placers keep units apart at this fill.** With router2 the
   committed seed did not converge on P2, dad5902 or R7, which router1
   removes (all eight router1 runs of R7 and R8 converged in 517 to
   2,032 s). The static placer still stalls in strict legalisation with
   any plan that constrains more than the hard blocks (full, wide, units,
   free, dsp), and the heap placer placed neither the column plan nor the
   full plan (`runs/pnr-4/record.md`, section 2). With the EBR read
   registers folded into the block RAMs the static placer left 17 to 34%
   of the block RAMs overlapping for hundreds of iterations, and the one
   placement that spread them routed at 67.42 MHz, so the EBR read
   registers stay in the fabric and NOREG reads keep their 4.26 ns
   (`runs/pnr-5/record.md`, section 2). The causes were not found.
3. **The reset statistics check fails.** Synthesis forms 315 synchronous
   clears from logic and drives them from LUTs, the NCO's phase clear
   reaches 90 flip-flops in each track, and the host's global reset copy
   reaches 66 since the held configuration was added (`make reset-stats`
   on the netlist of 356560d, specification 13.4; not rerun on R8).
4. **Read-to-write turnaround.** With the assumed SRAM figures (tCHZ 3.0 ns)
   the bus overlaps by up to 0.31 ns at the FPGA pads (`doc/sram_budget.rst`),
   and the budget uses the speed-grade database's I/O delays rather than
   routed ones; the pad check was not rerun after the extra command stage.
5. **QSPI pin timing is shown for input setup only.** The interface budget
   (section 2.4) takes the SCK low time down to 9.0 ns and bounds the IO
   setup at the pins at 6.8 ns. With the IO pins loading flip-flops only,
   the four R15 seeds give 2.92 to 3.89 ns (`runs/pnr-15/record.md`), made of the
   LVCMOS33 input buffer (0.97 ns in the speed grade 8 database) and
   routing, less the SCK buffer and the 0.25 ns from the SCK pin to its
   DCCA. The hold figure (bound 8.8 ns) needs the delay of the SCK global
   network, which nextpnr gives as 0 ns, so it is not found and the input
   check fails (item 21). The output side (IO valid after falling SCK,
   bound 6.0 ns) has not been compared with a routed image.
6. **Limits of the relock rule** (specification 13.5). A flywheel
   boundary for a missing PPS edge that would fall after the relock reset
   asserts is never set, so it is not counted, and every later tag is one
   below the count of seconds: a return of the reference 10.635 to
   10.660 us before the missing edge's nominal time in the frame of
   relock_flywheel_before_reset does this, and the model refuses such
   placements. The model's estimate of the flywheel's boundary came 8 to
   32 ns before the simulated one in the relock cases, beyond its own
   25 ns guard, so it refuses a boundary that it places less than 33.4 ns
   before the earliest relock reset unless the case gives the measured
   time from the boundary to the reset (`reset_after_ps`, read off a probe
   run and checked only by the case's result). The model also refuses an
   edge from 0.45 to 0.6 us after the arm step, where the monitor's watch
   ends. A return to the reset step after the corr release
   resets corr and sram a second time, and no committed case makes one. A
   reference loss that begins before the follow step while PLL A keeps its
   lock was not simulated. A boundary that corr does
   not set because its clock has stopped is not counted. A PPS input that
   never holds a level for 8 mon_clk cycles holds the reset step for 255
   more cycles, and corr's filter then starts high. A level that changes
   more than three times between the end of the reset step and the end of
   the watch leaves the later changes to corr's filter, whose boundary can
   then come late. A second still running at the relock reset, whose
   ending boundary the held count does not include, loses its slots before
   the reset. The streams realign at the first PPS edge after the release,
   which after an edge in the arm, reset or watched steps is the next
   second's, about 1 s later at the default frame. A second relock inside
   the second of a relock was not simulated. The simulation has no delays, so an out-of-range clock
   corrupts nothing, and the relock cases show the rules that prevent
   damage (writes refused, frame values and second count held, streams
   re-acquired) rather than the damage. FAULTS is not read in pll_relock.
   The steering reset gate is glitch-free only because the relock level
   rises four mon_clk cycles before the reset, and the track DSPs' relock
   close rests on the same lead. Without the relock plusargs a PLL model
   whose input changes frequency for good never retunes, and the relock
   setup repeats the model's output test inline because calling it
   crashes Icarus 13.
7. **Slips the fill check does not see.** Clock slips that cancel between
   two markers can leave a stream off without a flag, and a slip in a
   second whose decision takes no marker (a missing PPS or an edge outside
   its window) leaves that second with PPS_MISSING alone, although it runs
   from the slip on off by the slip (review K3, specification 6.5). Slips
   between a marker and its decision are re-mapped at the next taken
   marker (slip_before_decision). Two slips in one second were not
   simulated. The model refuses a runt or lost pulse within 80 slots of a
   PPS edge unless it falls 4 to 20 slots after the edge; no planted fault
   has shown the RTL's fill check failing.
8. **A clock more than P/32 fast during a reference loss** gives a tag
   to every boundary, so a PPS second of the loss can take two tags, the
   flywheel's and the short one that the late edge ends (specification
   6.3 and 2.1, reference_loss_fast at 4%). A late edge within 8 slots of
   the moved expected edge or of the flywheel's boundary has no defined
   order with it and is not modelled, and a loss that starts within 32
   slots after an expected edge can give an extra map too.
9. **Snapshot words read within 0.4 us of their capture write** are
   undefined (review F9) and not compared, so a mixed word there is not
   seen; snap_arm_at_boundary takes about 740 s in Verilator.
10. **Review findings left open** (`doc/design_review.rst`, section 4): an
    sram_clk stop shorter than 25 ns is never seen and one that PLL B does
    not report can still deliver one wrong word (F5); the race of F2, a
    latch slot inside the 133 ns bank copy, is not forced by a case.
11. **Resources against the requirements' estimates.** The image uses 136
    EBR (the ceiling) and 72 MULT18X18D against the estimates of 136 and
    108, and 64,961 TRELLIS_COMB cells (77.7%) in netlist R8 against the
    estimate of 50,500 LUTs: the four lag arrays take about 34,500 of them,
    8,256 for their accumulator rings.
12. **Several planted faults are caught only by their unit checks.** Rows
    M06 to M24 are caught by unit testbenches and static checks, and none
    of them was run against a top-level case, whose model takes minutes to
    build for each faulty copy. M14 (push_link's request reset to 1) shows
    only when a source reset is released for two cycles while its
    destination settles. M16 differs only in four-state simulation and
    synthesizes to the same netlist. M17 (PLLWAKESYNC tied high) is found
    only by comparing both PLLs with the settings of ecppll, because the
    testbench's PLL model ignores that input. M12 (the code of PPS state 2)
    is caught by the code check; it was not run against the cases with a
    missing PPS. M23 (the track DSP's pass flag) is listed as missed: its
    row's check, pps_step, compares the cut second in its header only, and
    the cases that cut a second inside a pass (pps_step_late,
    relock_after_pps) were not run against it. M15 and M19 are retired,
    because later design changes removed their lines. Of the SRAM unit
    bench's own planted faults, select_in_reset is equivalent, because the
    controller clears its CE# register with the same reset.
13. **The Murphi models were committed after the SRAM RTL.** They check
    the request buffers and the request scan with three asks in a row, but
    not the controller's two extra select registers or the path reset on a
    stray response, and the scan runs fix the crossing delays per run and
    apply no reset. msg_main takes 287 s on two threads. Each model leaves
    out what `formal/murphi/FINDINGS.md` lists.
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
18. **Maps around a restart inside a power pass** (specification 9.3). A
    map that completes within 65,535 corr_clk cycles (546 us) of the
    previous swap is held until the next power request or that limit, so
    at the default frame a late PPS step can swap two maps in 546 us apart
    while four maps take 1.33 ms of a 50 MHz host port, and a host that
    starts reading at the MAP_SECOND change loses tracks of the first
    (review K1). The header-only map of a second cut before its first
    whole block, or of a second whose only interval a restart cuts while
    the pass before it still runs, is shown over the bins of the map before
    it from a third header set, at the second request after it, so at the
    smallest frame the map before it is readable for about one interval. A
    read in the one ctrl cycle between the two selects' synchronizers at
    the swap after such a map takes the third header over the new bins.
    The map of a second cut by a restart is compared in its header only,
    and the hold's behaviour across a corr reset was not simulated.
19. **Marker counts wrap.** The write count that each marker carries
    wraps after 2^32 samples (107.4 s), so after a PPS absence of more
    than that the marker-to-marker count wraps instead of stopping at
    2^32 - 1 (review K4).
20. **Review findings left open** (`doc/design_review.rst`, sections 5 and
    6). Section 5: G2, G4, G8 and G10 (medium) — a burst WRITE can be
    served faster than the X28 transfer to the held copy; steering's
    prepare-slot rule cannot hold for seconds cut during a loss; the
    folding works per flip-flop where the blocks register whole ports, and
    the folded image's netlist is not simulated; `route_clocks.py` copies
    whatever targets the placing run reported, so a clock without its
    FREQUENCY line would be timed at nextpnr's default. G3, G5, G6 and G9
    (low) concern wording and a 50 ns threshold. G1 and G7 are answered
    (held count, slip_before_decision). Section 6: K1, K3 and K4 are items
    18, 7 and 19 above, and K2, K5 and K6 are fixed (specification 9.3,
    13.5 and 14.2) with the cases of the status table. K7 is answered: a restart step two slots after an
    interval start makes a reader ask five words in a row, and the SRAM
    unit tests sram_double_step and sram_double_step_0 to _3 show every
    sample delivered with at most three requests waiting (specification
    7.1, 16.2 and 16.4 restated); no top-level case or Murphi run has two
    steps that close together. K8: after a relock a write issued as
    soon as STATUS shows no loss can still be refused, for up to 0.80 us
    after the release at the slow end of mon_clk (interface section 6
    now gives that range); UNLOCKED is not held until writes are served.
    K1, K3, K4 and K8 have no test.
21. **Input hold at the pins is not shown.** Every front-end data pin is
    captured in its IOLOGIC input register, 0.05 ns from its pad on every
    routed seed of R7 and R8, so the setup at the pins is 0.21 ns against the budget's
    18.7 ns (interface 7.1). The hold at the pins is 0.55 ns plus the delay
    of fe_up_clk and fe_dn_clk from the DCCA over the global network to the
    IOLOGIC registers, and the budget's 1.7 ns allows that delay up to
    1.15 ns. nextpnr 0.11 gives every load of a global network 0 ns and the
    speed grade 8 database holds no figure for it, so the hold figures of
    both front ends and of the QSPI port are not found, and the 1.15 ns
    limit is derived, not compared with a measured delay.
    `scripts/io_timing.py` fails on them, so every routed seed fails and
    `make pnr` cannot pass until a figure for the network is found.
22. **A late PPS edge during a reference loss keeps the flywheel's
    boundary.** During a reference loss, an edge that comes after the
    moved expected edge does not cancel the flywheel's boundary, although
    specification 6.3 says that every edge of a loss cancels a boundary not
    yet reached. When it comes up to the flywheel's decision slot it takes
    over that decision, so the second that the flywheel ends reports
    REFERENCE with the PPS state of the decision before it and no
    PPS_MISSING, against the state 4 of specification 14.2 (state 1 in
    scratch runs of the align unit bench's loss with the edge 122, 123 and
    124 slots late; at 124 slots, on the decision slot, commit ccd49ff gave
    state 4 and PPS_MISSING but lost the markers). The model refuses such
    an edge (item 8), and only the unit bench places one, on the decision
    slot, where it checks the markers and counts but not the PPS state.
23. **The track DSP misses a third above corr_clk out of context.** With
    the second tags and the registered queue write, the unit reaches
    159.08 MHz on seed 1 and 155.88 MHz on seed 2 against 160 MHz at
    commit da8d8e9 (158.35 and 155.26 MHz at 862e2a1). The worst path of
    seed 2 is the multiplier's operand register, the MULT18X18D and the
    product register (6.41 ns), which the image folds into the block's own
    registers; the folded unit was not timed out of context
    (`runs/ooc-dsp.md`, section 8). That of seed 1 is the status history's
    tag compare, from the stored tag through the LUT RAM read into the
    path's found flags (6.29 ns), which also came within 0.3 ns of the
    period in the image (seed 1 of R13).
24. **Second tags from three bits.** A second takes the tag nearest the
    live status tag plus one, from four below to three above it, whose
    low three bits its first block carries (specification 9.3). The
    reasoning that a restart puts the live status at most two seconds
    ahead of the data was not tested at the ends of that window. The
    alignment bench's check of the staged tag was seen to fail on a
    planted fault, but the lag array's and the SRAM bench's tag compares
    were not.
25. **The held copy's corr count filter is a long corr_clk path.** The
    source of the count crossing takes the corr count, which comes from
    the alignment, through four 32-bit equality tests (its own value plus
    one, two and three, and the reloaded count) into the enable of its
    flip-flops: 163.83 and 173.97 MHz out of context against 160 MHz at
    219c712 (`runs/relock-edges/record.md`, section 4); on seed 1 of R13 its
    enable arrives at 8.04 ns of the 8.33 ns period, and on seed 4 of R15
    at 8.45 ns on 29 endpoints, which fail. A version that registered the count first lost the
    flywheel boundary of relock_flywheel_at_reset at commit 219c712,
    because the reset then cleared the count at its assertion. The count
    now clears two edges after the reset asserts (d4039c9), so a registered
    copy would keep such a boundary, but it was not tried. The monitor
    bench compares the source with a shadow of the earlier form by
    difference on every corr_clk edge, but it never steps the count by two
    or three while the relock level is up, so copies with the plus-two or
    plus-three register wrong pass it. `make sat-source` proves the two
    forms equal by induction, on a copy of the two expressions
    (`formal/sat/source_step.sv`), not on the RTL file itself.
26. **What the header reads do not see.** The testbench reads each tag's
    header once as MAP_SECOND shows it, so a second map under a tag already
    read is caught only where it differs from the model's header or moves
    a later tag. In a probe of relock_flywheel_at_reset on commit ccd49ff
    with the return 20 ns later (not a committed case, not repeated on the
    current RTL), the second that the relock closed
    carried header words 3 to 9 equal to those of the second before it and
    no PPS_MISSING, which specification 13.5 does not define.
27. **Rules checked at one level only.** The monitor bench clears its model
    of the corr count when the reset asserts, so a boundary at the last
    corr_clk edge before a relock reset is checked only by the top-level
    case relock_flywheel_last_cycle. The alignment stream's slip test
    selects the pending stamp's difference when a decision takes a marker
    at the edge before a fill load; no test makes that coincidence (a copy
    without the select passed the align bench and slip_before_decision),
    so the select rests on reasoning and on the simulation check that
    compares the registered flag with the difference at every fill load,
    which fires on a copy with the flag inverted. No committed top-level
    case has a single PPS edge more than 24 slots late; the states of
    specification 6.3 for it are checked by the model's tests, and by a
    scratch case of edges 25, 31, 40 and 150 slots late on the image
    (36 of 36 maps), which is not committed.
