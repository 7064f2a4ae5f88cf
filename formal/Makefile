# ============================================================================
# Makefile -- Murphi model checks of the SRAM delay line
# ============================================================================

BUILD    := $(abspath $(CURDIR)/../build/formal)
RUN      := $(CURDIR)/run_model.sh $(BUILD)
MESSAGES := $(CURDIR)/murphi/sram_messages.m
PIPELINE := $(CURDIR)/murphi/sram_pipeline.m

# The pipeline model's resets are checked in a run with the crossing delays
# fixed. Broken variants run on one thread so that their first failure is
# the same on every run.
PIPE_RESET := RESETS=1 WRITE_LATENCY_MIN=3 READ_LATENCY_MAX=2
ONE        := THREADS=1

# A third ask in a group needs a read FIFO of three. That run leaves out
# resets and liveness and bounds lateness to two groups, because it runs past
# five minutes otherwise.
MSG_THREE  := ASKS=3 RQ_DEPTH=3 RESETS=0 LATE=2 CHECK_LIVE=0

# The request scan runs fix both crossing delays for the whole run, once in
# each combination, because choosing them per group runs past five minutes.
SCAN_W2_R2 := SCAN=1 WRITE_LATENCY_MAX=2 READ_LATENCY_MAX=2
SCAN_W2_R3 := SCAN=1 WRITE_LATENCY_MAX=2 READ_LATENCY_MIN=3
SCAN_W3_R2 := SCAN=1 WRITE_LATENCY_MIN=3 READ_LATENCY_MAX=2
SCAN_W3_R3 := SCAN=1 WRITE_LATENCY_MIN=3 READ_LATENCY_MIN=3

.PHONY: model messages pipeline clean

# Every run is attempted, and the target fails if any run did not end as
# expected, so one broken variant does not hide the others.
model:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory messages || status=1; \
	$(MAKE) --no-print-directory pipeline || status=1; \
	printf '\n%-28s %-52s %-6s %12s %8s\n' run expected result states seconds; \
	cat $(BUILD)/summary.txt; \
	exit $$status

# ---------------------------------------------------------------- message model
messages:
	@status=0; \
	$(RUN) $(MESSAGES) msg_main    pass || status=1; \
	$(RUN) $(MESSAGES) msg_three   pass $(MSG_THREE) || status=1; \
	$(RUN) $(MESSAGES) msg_f01_any_order   "read executed before the write of its word" FAULT=1 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f02_short_age   "read executed before the write of its word" FAULT=2 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f03_long_age    "wrong word consumed as valid" FAULT=3 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f04_no_realign  "word from before the realignment consumed as valid" FAULT=4 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f05_untagged    "wrong word consumed as valid" FAULT=5 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f06_tag_only    "wrong word consumed as valid" FAULT=6 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f07_silent      "wrong word consumed as valid" FAULT=7 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f08_keep_read   "response from before a path reset reached a reader" FAULT=8 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f09_no_credit   "response FIFO overflow" FAULT=9 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f10_keep_skip   "response matches no expected request" FAULT=10 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f11_credit_leak "deadlock" FAULT=11 $(ONE) || status=1; \
	$(RUN) $(MESSAGES) msg_f12_pulse       "path returns to ready" FAULT=12 || status=1; \
	$(RUN) $(MESSAGES) msg_f13_drop_read   "response matches no expected request" FAULT=13 $(ONE) || status=1; \
	exit $$status

# ---------------------------------------------------------------- pipeline model
pipeline:
	@status=0; \
	$(RUN) $(PIPELINE) pipe_normal pass || status=1; \
	$(RUN) $(PIPELINE) pipe_reset  pass $(PIPE_RESET) || status=1; \
	$(RUN) $(PIPELINE) pipe_f01_no_turnaround  "DQ driven by the FPGA and the SRAM at once" FAULT=1 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f02_empty_flag     "FIFO popped while empty" FAULT=2 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f03_write_flag     "read executed before the write of its word" FAULT=3 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f04_same_cycle     "read executed before the write of its word" FAULT=4 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f05_flow_sram      "read after write across the pipeline returned old data" FAULT=5 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f06_short_prefetch "read missed its slot in normal operation" FAULT=6 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f07_long_age       "ring word overwritten before its last read" FAULT=7 $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f08_no_realign     "word from before the realignment consumed as valid" FAULT=8 $(PIPE_RESET) $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_f09_keep_read      "response from before a path reset reached a reader" FAULT=9 $(PIPE_RESET) $(ONE) || status=1; \
	$(RUN) $(PIPELINE) pipe_scan_w2_r2 pass $(SCAN_W2_R2) || status=1; \
	$(RUN) $(PIPELINE) pipe_scan_w2_r3 pass $(SCAN_W2_R3) || status=1; \
	$(RUN) $(PIPELINE) pipe_scan_w3_r2 pass $(SCAN_W3_R2) || status=1; \
	$(RUN) $(PIPELINE) pipe_scan_w3_r3 pass $(SCAN_W3_R3) || status=1; \
	$(RUN) $(PIPELINE) pipe_f10_short_buffer   "word lost to a full request buffer" FAULT=10 $(SCAN_W3_R2) $(ONE) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
