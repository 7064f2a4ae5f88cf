# ============================================================================
# Makefile -- lint, test, synthesis and implementation of the image
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
export TMPDIR := /tmp

CELLS   := /usr/local/share/yosys/ecp5
PKG     := rtl/common/irc_pkg.sv
RTL     := $(PKG) $(sort $(filter-out $(PKG),$(wildcard rtl/*/*.sv)))
DATA    := $(wildcard rtl/*/*.hex)
LPF     := constraints/irc.lpf
LONG    := full_rate
PROBE   := full_rate_probe
CASES   := $(filter-out $(LONG),$(notdir $(patsubst %/case.json,%,$(wildcard tests/cases/*/case.json))))
TOP     := $(filter-out $(PROBE),$(CASES)) $(addprefix directed/,$(notdir $(wildcard tb/directed/*)))
SEED    ?= 1
JOBS    ?= 4
STAGE   := scripts/stage.sh

.PHONY: sat-source all ci regression synth-image lint test model-test unit cases sim coverage sim-icarus sim-long sim-long-speed synth \
        primitives primitives-image primitives-lag primitives-star pack constraints model pnr \
        pnr-seed pnr-diagnostic synth-hier crossings-check sync-check io-timing-check reset-stats delay-table mutants \
        mutant-check-rtl mutant-check-constraints sim-netlist clean

all: test synth pack

# ============================================================================
# Continuous integration
# ============================================================================

# Every stage starts at once. The full-image synthesis and packing are the
# longest chain, so they keep the default priority and every other stage runs
# niced. The coverage cases and the unit tests share one pool, longest first,
# so that no core waits while a long job is still queued. The stimulus is
# written before, because several stages read it.
CI_STAGES := synth-image primitives-lag primitives-star regression mutants lint constraints \
             crossings-check sync-check io-timing-check model-test sim-icarus

ci:
	$(MAKE) cases
	$(MAKE) -j$(JOBS) $(addprefix stage-,$(CI_STAGES))

stage-%:
	/usr/bin/time -f "time $*: %e s wall, %U s user, %S s system" \
	  $(if $(filter synth-image,$*),,nice -n 10) $(MAKE) $*

synth-image: primitives-image pack

regression:
	$(MAKE) coverage WITH="$(UNIT_TESTS)"

# ============================================================================
# Lint
# ============================================================================

LINT_CELLS := tb/tb_pkg.sv tb/ecp5/cells.v tb/ecp5/io_cells.v tb/ecp5/ehxplll.sv \
              tb/ecp5/oscg.sv tb/ecp5/oddrx1f.v tb/ecp5/dp16kd.v tb/ecp5/mult18x18d.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timing --top-module irc_top \
	  -I$(CELLS) syn/lint.vlt $(LINT_CELLS) $(RTL)
	@echo "lint: irc_top clean under -Wall"
	@for shell in $(wildcard rtl/*/ooc/*_ooc.sv); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$(basename $$shell .sv) \
	    $(filter-out rtl/top/%,$(RTL)) $$shell || exit 1; \
	done
	@echo "lint: out-of-context shells clean under -Wall"

# ============================================================================
# Tests
# ============================================================================

test: model-test unit coverage sim-icarus

model-test:
	cd model && python3 -m pytest -q

cases:
	for name in $(CASES); do \
	  $(STAGE) build/stamps/case_$$name "tests/cases/$$name/case.json model/gen_case.py $(wildcard model/irc_model/*.py)" \
	    "tests/cases/$$name/direct.hex" python3 model/gen_case.py tests/cases/$$name; \
	done

SRAM_TESTS := sram_steady sram_window_step_down sram_window_jump sram_steer_restart sram_read_late_phase \
              sram_read_bunching sram_window_step_in_group sram_step_in_group_0 sram_step_in_group_1 \
              sram_step_in_group_2 sram_step_in_group_3 sram_double_step sram_double_step_0 \
              sram_double_step_1 sram_double_step_2 sram_double_step_3 sram_late_response_lap sram_clock_hold_low sram_credit_stall \
              sram_turnaround sram_write_overflow sram_reset_sram_mid_traffic \
              sram_reset_corr_mid_traffic sram_reset_both sram_nobl_forward \
              sram_lost_response sram_clock_short_stop

CASE_JOBS    ?= $(JOBS)
COVERAGE_MIN ?= 90

UNIT_TESTS := unit/lag unit/lag140 unit/snap unit/pack unit/pack_edges $(addprefix unit/sram/,$(SRAM_TESTS))

unit:
	python3 scripts/run_cases.py -j $(CASE_JOBS) --log build/unit_cases $(UNIT_TESTS)

# every top-level case on one plain model
sim: cases
	python3 scripts/run_cases.py -j $(CASE_JOBS) --log build/cases $(TOP)

# Every top-level case on one coverage model, merged over the whole RTL. WITH
# adds other jobs to the same pool (the unit tests in CI).
coverage: cases
	rm -rf build/coverage
	python3 scripts/run_cases.py -j $(CASE_JOBS) --coverage --log build/coverage/cases $(TOP) $(WITH)
	verilator_coverage --write-info build/coverage/merged.info \
	  $(foreach case,$(TOP),build/tb/$(notdir $(case))/coverage.dat)
	python3 tb/coverage_summary.py --min $(COVERAGE_MIN) --out build/coverage build/coverage/merged.info $(RTL)

sim-icarus: cases
	tb/run.sh --sim icarus --short 20 smoke

# ============================================================================
# Synthesis and primitive counts
# ============================================================================

synth:
	mkdir -p build/synth
	printf '%s\n' $(CELLS)/cells_bb.v $(RTL) > build/synth/files.f
	$(STAGE) build/stamps/synth "$(RTL) $(DATA) syn/synth.ys build/synth/files.f" build/synth/irc_top_yosys.json \
	  yosys -q -l build/synth/synth.log -s syn/synth.ys
	$(STAGE) build/stamps/pack_registers "build/synth/irc_top_yosys.json scripts/pack_registers.py" build/synth/irc_top.json \
	  python3 scripts/pack_registers.py --skip ebr build/synth/irc_top_yosys.json build/synth/irc_top.json \
	  build/synth/pack_registers.md

# the same image with its units kept apart (runs/pnr-3/record.md; outside CI)
synth-hier:
	mkdir -p build/synth_hier
	printf '%s\n' $(CELLS)/cells_bb.v $(RTL) > build/synth_hier/files.f
	$(STAGE) build/stamps/synth_hier "$(RTL) $(DATA) syn/synth_hier.ys build/synth_hier/files.f" \
	  build/synth_hier/irc_top.json yosys -q -l build/synth_hier/synth.log -s syn/synth_hier.ys

primitives: primitives-image primitives-lag

primitives-image: synth
	python3 scripts/check_primitives.py build/synth/irc_top.json irc_top

primitives-lag:
	mkdir -p build/unit
	$(STAGE) build/stamps/synth_lag "$(PKG) $(wildcard rtl/corr/*.sv)" build/unit/lag_correlator.json \
	  yosys -q -l build/unit/lag_correlator.log -p "read_slang -D SYNTHESIS $(PKG) $(wildcard rtl/corr/*.sv) \
	  --top lag_correlator; synth_ecp5 -nowidelut -top lag_correlator -json build/unit/lag_correlator.json"
	python3 scripts/check_primitives.py build/unit/lag_correlator.json lag_correlator

# A copy of the lag array with one product written with * must fail the check.
primitives-star:
	rm -rf build/star && mkdir -p build/star && cp rtl/corr/*.sv build/star/
	python3 scripts/star_product.py build/star/lag_cell.sv
	yosys -q -l build/star/synth.log -p "read_slang -D SYNTHESIS $(PKG) build/star/*.sv \
	  --top lag_correlator; synth_ecp5 -nowidelut -top lag_correlator -json build/star/lag_correlator.json"
	if python3 scripts/check_primitives.py build/star/lag_correlator.json lag_correlator; then \
	  echo "primitives-star: the check passed a lag array with a * product"; exit 1; \
	else echo "primitives-star: the check caught the * product"; fi

# ============================================================================
# Constraints and packing
# ============================================================================

constraints:
	python3 scripts/gen_constraints.py --check
	python3 scripts/check_lpf.py

pack: synth constraints
	mkdir -p build/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/irc_top.json \
	  --lpf $(LPF) --pack-only -l build/pack/pack.log -q
	@awk '/Device utilisation/ {show = 1} show && /TRELLIS_IO|IOLOGIC|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_FF|TRELLIS_COMB/' build/pack/pack.log

# ============================================================================
# Model checking (outside CI)
# ============================================================================

model:
	$(MAKE) -C formal model

# SAT induction of the held copy's count source against its form by
# difference, and the same proof failing on a bad copy (outside CI)
sat-source:
	formal/sat/run.sh

# peak delay error against SNR, specification section 16.5 (about 15 min on
# two processes)
delay-table:
	python3 model/delay_error.py

# ============================================================================
# Full place and route (outside CI)
# ============================================================================

# The committed seed and three others, side by side (one core each).
PNR_SEED   := 2
PNR_OTHERS := 1 3 4
FLOORPLAN  ?= 1
export FLOORPLAN

# set/reset fan-out and groups of the image (specification section 13.4)
reset-stats: synth
	python3 scripts/reset_stats.py build/synth/irc_top.json --max-fanout 64

pnr: synth constraints
	python3 scripts/pnr_seeds.py $(PNR_SEED) $(PNR_OTHERS)

pnr-seed: synth constraints
	scripts/pnr.sh $(SEED)

pnr-diagnostic: synth constraints
	scripts/pnr.sh $(SEED) --timing-allow-fail

# The crossing check on a routed run's timing lines, and on three copies that
# must fail (tests/cases/crossings/README.md).
crossings-check:
	rm -rf build/crossings && mkdir -p build/crossings
	python3 scripts/check_crossings.py tests/cases/crossings/routed.log > build/crossings/routed.md
	sed 's/-> posedge $$glbnet$$corr_clk               : 7.45 ns/-> posedge $$glbnet$$corr_clk               : 8.45 ns/' \
	  tests/cases/crossings/routed.log > build/crossings/over_bound.log
	sed 's/$$glbnet$$mon_clk  /$$glbnet$$new_clk  /' tests/cases/crossings/routed.log > build/crossings/unknown_clock.log
	sed 's/-> posedge $$glbnet$$mon_clk                : 1.53 ns/-> posedge $$glbnet$$mon_clk                : 13.53 ns/' \
	  tests/cases/crossings/routed.log > build/crossings/mon_fast_end.log
	for raised in over_bound mon_fast_end; do \
	  if cmp -s tests/cases/crossings/routed.log build/crossings/$$raised.log; then \
	    echo "crossings-check: the $$raised copy is unchanged"; exit 1; fi; done
	for bad in over_bound unknown_clock mon_fast_end; do \
	  if python3 scripts/check_crossings.py build/crossings/$$bad.log > build/crossings/$$bad.md; then \
	    echo "crossings-check: $$bad passed"; exit 1; fi; done
	@echo "crossings-check: routed.log passes, over_bound, unknown_clock and mon_fast_end fail"

# The input pin check on a routed run's pin paths and on copies with one
# figure changed each (tests/cases/io_timing/README.md).
IO_CASE := tests/cases/io_timing
IO_EDIT := python3 -c 'import json, sys; paths = json.load(open(sys.argv[1])); exec(sys.argv[3]); json.dump(paths, open(sys.argv[2], "w"))'

io-timing-check:
	rm -rf build/io_timing
	for copy in routed slow_pin missing_pin modelled late_clock through_logic; do \
	  mkdir -p build/io_timing/$$copy && cp $(IO_CASE)/report.json build/io_timing/$$copy/; done
	mkdir -p build/io_timing/logic_no_path
	echo '{"critical_paths": []}' > build/io_timing/logic_no_path/report.json
	cp $(IO_CASE)/io_paths.json build/io_timing/routed/
	$(IO_EDIT) $(IO_CASE)/io_paths.json build/io_timing/slow_pin/io_paths.json \
	  'paths["pins"]["qspi_io[2]"]["users"][0]["delay"] = 7.5'
	$(IO_EDIT) $(IO_CASE)/io_paths.json build/io_timing/missing_pin/io_paths.json \
	  'del paths["pins"]["fe_dn_d[7]"]'
	$(IO_EDIT) $(IO_CASE)/io_paths.json build/io_timing/modelled/io_paths.json \
	  'for pin in ("qspi_sck", "fe_up_clk", "fe_dn_clk"): paths["pins"][pin]["global_loads"]["max"] = 0.5'
	$(IO_EDIT) $(IO_CASE)/io_paths.json build/io_timing/late_clock/io_paths.json \
	  'for pin in ("qspi_sck", "fe_up_clk", "fe_dn_clk"): paths["pins"][pin]["global_loads"]["max"] = 1.5'
	for copy in through_logic logic_no_path; do \
	  $(IO_EDIT) $(IO_CASE)/io_paths.json build/io_timing/$$copy/io_paths.json \
	    'paths["pins"]["qspi_io[1]"]["users"].append({"cell": "decode", "type": "TRELLIS_COMB", "port": "A", "delay": 1.0})'; \
	done
	for copy in routed slow_pin missing_pin modelled late_clock through_logic logic_no_path; do \
	  if python3 scripts/io_timing.py build/io_timing/$$copy > build/io_timing/$$copy.md; \
	  then echo 0; else echo $$?; fi > build/io_timing/$$copy.rc; done
	grep -q '^| qspi | setup at the pins | .* | pass |$$' build/io_timing/routed.md
	test $$(grep -c '| hold at the pins | all | not found | .* | FAIL |$$' build/io_timing/routed.md) = 3
	test $$(grep -c '| FAIL |$$' build/io_timing/routed.md) = 3
	grep -q '^| qspi | setup at the pins | qspi_io\[2\] | .* | FAIL |$$' build/io_timing/slow_pin.md
	grep -q 'pin fe_dn_d\[7\] is not in io_paths.json' build/io_timing/missing_pin.md
	grep -q '^io_timing: pass$$' build/io_timing/modelled.md
	grep -q '^| fe_up | hold at the pins | .* | FAIL |$$' build/io_timing/late_clock.md
	grep -q '^- qspi: 4 pins into fabric registers, 1 through logic, worst routed arrival 2.78 ns' \
	  build/io_timing/through_logic.md
	grep -q 'pin qspi_io\[1\] drives logic and the report has no <async> path' build/io_timing/logic_no_path.md
	test "$$(cat build/io_timing/{routed,slow_pin,missing_pin,modelled,late_clock,logic_no_path}.rc | tr -d '\n')" \
	  = 111011
	@echo "io-timing-check: routed fails on the three hold figures only, modelled passes, the other copies as planted"

# ============================================================================
# Synchronizer inputs
# ============================================================================

# The elaborated RTL, flattened with its flip-flops kept as Yosys cells. The
# check runs first on a copy with a two-bit decode ahead of the snapshot's
# request synchronizer, which must fail, then on the RTL.
SYNC_BAD := build/sync/bad/rtl/snap/snapshot.sv

define sync_elaborate
printf '%s\n' $(CELLS)/cells_bb.v $(2) > $(1)/files.f
yosys -q -l $(1)/elaborate.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
  read_slang -D SYNTHESIS -f $(1)/files.f --top irc_top; hierarchy -top irc_top; proc; flatten; \
  opt_expr; opt_clean; opt_dff; opt_clean; select -module irc_top; write_json -selected $(1)/irc_top.json"
endef

sync-check:
	rm -rf build/sync && mkdir -p build/sync/bad
	cp -r rtl build/sync/bad/
	sed -i 's/request_sync <= {request_sync\[0\], request};/request_sync <= {request_sync[0], request \&\& |arm_offset};/' $(SYNC_BAD)
	cmp -s rtl/snap/snapshot.sv $(SYNC_BAD) && { echo "sync-check: the bad copy is unchanged"; exit 1; } || true
	$(call sync_elaborate,build/sync/bad,$(addprefix build/sync/bad/,$(RTL)))
	if python3 scripts/check_synchronizers.py build/sync/bad/irc_top.json > build/sync/bad/report.txt; then \
	  echo "sync-check: the bad copy passed"; exit 1; fi
	grep -q "snap.request_sync\[0\].*logic cells" build/sync/bad/report.txt || \
	  { echo "sync-check: the bad copy failed, but not at snap.request_sync"; exit 1; }
	$(call sync_elaborate,build/sync,$(RTL))
	python3 scripts/check_synchronizers.py build/sync/irc_top.json | tee build/sync/report.txt

# ============================================================================
# Full-length run (outside CI)
# ============================================================================

# The case is expanded under build/long, because its stimulus takes about
# 2.2 GB. The model's comparison and the rate count follow the run. The
# model is compiled with -O2 rather than Verilator's -Os, and one thread is
# the fastest (testbench datasheet, section 6.3).
LONG_CASE    ?= full_rate
LONG_THREADS ?= 1
LONG_CXX_OPT ?= -O2
LONG_WORKERS ?= 4

sim-long:
	mkdir -p build/long/$(LONG_CASE)
	cmp -s tests/cases/$(LONG_CASE)/case.json build/long/$(LONG_CASE)/case.json || \
	  cp tests/cases/$(LONG_CASE)/case.json build/long/$(LONG_CASE)/case.json
	COMPARE_WORKERS=$(LONG_WORKERS) tb/run.sh --threads $(LONG_THREADS) --cxx-opt $(LONG_CXX_OPT) \
	  --out build/long/$(LONG_CASE)/out build/long/$(LONG_CASE)
	python3 scripts/rates.py build/long/$(LONG_CASE)/out --out build/long/$(LONG_CASE)/rates.txt

# simulation speed at the full coherent length, on a short run of the probe
SPEED_US      ?= 1500
SPEED_THREADS ?= 1

sim-long-speed: cases
	for threads in $(SPEED_THREADS); do \
	  tb/run.sh --threads $$threads --cxx-opt $(LONG_CXX_OPT) --short $(SPEED_US) \
	    --out build/long/speed_t$$threads full_rate_probe; \
	done

# ============================================================================
# Netlist smoke test (outside CI)
# ============================================================================

sim-netlist: synth
	mkdir -p build/tb_netlist
	yosys -q -p "read_json build/synth/irc_top.json; write_verilog -noattr build/tb_netlist/irc_top_netlist.v"
	tb/run.sh --netlist build/tb_netlist/irc_top_netlist.v --out build/tb_netlist/smoke --opt -O1 smoke

# ============================================================================
# Planted faults
# ============================================================================

mutants:
	python3 scripts/mutants.py run

# the SRAM tests listed as misses fail on an unmodified copy too
SRAM_MISSES  := $(patsubst unit/sram/%,%,$(filter unit/sram/%,$(shell cut -d, -f1 tests/known_misses.csv)))
SRAM_PASSING := $(filter-out sram_reset_% $(SRAM_MISSES),$(SRAM_TESTS))

# cheapest first, because the first check that fails ends the run
mutant-check-rtl:
	tb/unit/sram/run.sh $(SRAM_PASSING)
	tb/unit/lag/run.sh
	tb/run.sh main_path

mutant-check-constraints:
	python3 scripts/check_lpf.py

# One short check per row drawn from a folder or flow file. make mutants
# also runs each of them on an unmodified copy, where it must pass.
.PHONY: mutant-check-flow mutant-check-codes mutant-check-plls mutant-check-snap-ram \
        mutant-check-link mutant-check-mon mutant-check-dsp-fifo mutant-check-align \
        mutant-check-steer mutant-check-pack mutant-check-pps-step

mutant-check-flow:
	scripts/flow_unit.sh

mutant-check-codes:
	python3 scripts/check_codes.py

mutant-check-plls:
	python3 scripts/check_plls.py

mutant-check-snap-ram:
	tb/unit/snap_ram/run.sh

mutant-check-link:
	tb/unit/link/run.sh

mutant-check-mon:
	tb/unit/mon/run.sh

mutant-check-dsp-fifo:
	tb/unit/dsp_fifo/run.sh

mutant-check-align:
	tb/unit/align/run.sh

mutant-check-steer:
	tb/unit/steer/run.sh

mutant-check-pack:
	tb/unit/pack/run.sh
	tb/unit/pack/run.sh --top pack_edges

# the one top-level case with a restart (a PPS step), for the partial-interval paths
mutant-check-pps-step:
	tb/run.sh directed/pps_step

clean:
	rm -rf build/*
