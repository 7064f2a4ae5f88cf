// ============================================================================
// track_dsp.sv -- Doppler rotation, accumulation and map of one track
// ============================================================================

module track_dsp #(
  parameter int    TRACK      = 0,
  parameter int    LAGS       = 128,
  // relative to the repository root, where every flow runs
  parameter        TABLE_FILE = "rtl/dsp/nco_table.hex"
) (
  input  logic                   corr_clk,
  input  logic                   corr_rst_n,
  input  logic                   hold_rst_n,
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,

  input  irc_pkg::frame_cfg_t    frame_cfg,
  input  irc_pkg::lagsum_t       lagsum,
  input  irc_pkg::align_status_t align_status,
  input  irc_pkg::path_status_t  path_status,
  input  logic                   status_update,
  input  logic                   path_update,
  input  logic                   relock,
  input  logic [1:0]             direct_second,

  input  logic                   map_rd,
  input  logic [11:0]            map_addr,
  output logic [31:0]            map_data
);

  localparam int LAG_BITS    = $clog2(LAGS);
  localparam int ENTRY_BITS  = LAG_BITS + 2;
  localparam int FIFO_DEPTH  = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int TAG_BITS    = irc_pkg::TAG_BITS;

  typedef struct packed {
    logic signed [15:0]  i;
    logic signed [15:0]  q;
    logic [LAG_BITS-1:0] lag;
    logic                block_start;
    logic                block_last;
    logic                set;
    logic                first_block;
    logic                last_block;
    logic                first_interval;
    logic                last_interval;
    logic                restart;
    logic [TAG_BITS-1:0] tag;
    irc_pkg::steer_t     steer;
  } entry_t;

  typedef struct packed {
    logic [17:0] window;
    logic [31:0] doppler;
    logic [15:0] seq;
    logic [7:0]  coh_blocks;
    logic [9:0]  sec_intervals;
    logic [4:0]  pre_shift;
    logic [4:0]  post_shift;
  } record_t;

  // ============================================================================
  // Local reset
  // ============================================================================

  // Each copy releases one edge after its input, and its loads take an
  // active-high reset without an inverter. Only control state, valid bits,
  // pointers and flags are reset. hold_rst_n is the corr reset without the
  // relock reset. It keeps the request queue and the power detection
  // running through a relock, so the maps of seconds already ended are
  // still delivered.
  logic reset_front, reset_hold;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) reset_front <= 1'b1;
    else             reset_front <= 1'b0;

  (* keep *)
  always_ff @(posedge corr_clk or negedge hold_rst_n)
    if (!hold_rst_n) reset_hold <= 1'b1;
    else             reset_hold <= 1'b0;

  // ============================================================================
  // Block detection
  // ============================================================================

  irc_pkg::lagsum_t    incoming;
  logic                incoming_valid;

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front) incoming_valid <= 1'b0;
    else             incoming_valid <= lagsum.valid;
  end

  always_ff @(posedge corr_clk) begin
    incoming <= lagsum;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_incoming;
  assign unused_incoming = incoming.valid ^ (^incoming.interval);
  // verilator lint_on UNUSEDSIGNAL

  // A block is exactly LAGS lag sums in any lag order. A change of tags also
  // starts a block, so a shortened readout cannot shift the count.
  logic [22+TAG_BITS:0] arriving_tags, previous_tags;
  logic [LAG_BITS:0]   received;
  logic                new_block, block_last, input_set;
  entry_t              written;

  assign arriving_tags = {lagsum.block, lagsum.interval, lagsum.first_block, lagsum.last_block,
                          lagsum.first_interval, lagsum.last_interval, lagsum.restart, lagsum.tag};

  // ---------------------------------------------------------------- block start, a stage ahead
  // The tag compare is made as the lag sum enters the input register, and
  // the count tests are kept as flags that the previous lag sum set. This
  // leaves one LUT between registers and the NCO start and its request
  // enables. Three kept copies split the start's loads into groups: the
  // block count and FIFO entry, the NCO's Doppler request and the rest of
  // the NCO request.
  (* keep *) logic [2:0] tags_changed, count_restart;
  logic [2:1]            starting;
  logic                  count_penultimate;

  always_ff @(posedge corr_clk) begin
    if (lagsum.valid) previous_tags <= arriving_tags;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_start
    (* keep *)
    always_ff @(posedge corr_clk) begin
      tags_changed[copy] <= arriving_tags != previous_tags;
    end

    (* keep *)
    always_ff @(posedge corr_clk or posedge reset_front) begin
      if (reset_front)         count_restart[copy] <= 1'b1;
      else if (incoming_valid) count_restart[copy] <= block_last;
    end
  end

  assign starting[1] = incoming_valid && (count_restart[1] || tags_changed[1]);
  assign starting[2] = incoming_valid && (count_restart[2] || tags_changed[2]);

  assign new_block  = count_restart[0] || tags_changed[0];
  assign block_last = new_block ? (LAGS == 1) : count_penultimate;

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front) begin
      received          <= '0;
      count_penultimate <= (LAGS == 1);
      input_set         <= 1'b0;
    end else if (incoming_valid) begin
      received          <= new_block ? (LAG_BITS+1)'(1) : received + 1'b1;
      count_penultimate <= new_block ? (LAGS == 2) : (received == (LAG_BITS+1)'(LAGS - 2));
      if (new_block) input_set <= !input_set;
    end
  end

  assign written = {incoming.i, incoming.q, incoming.lag[LAG_BITS-1:0],
                    new_block, block_last, new_block ? !input_set : input_set,
                    incoming.first_block, incoming.last_block, incoming.first_interval,
                    incoming.last_interval, incoming.restart, incoming.tag, incoming.steer};

  // ============================================================================
  // Doppler NCO
  // ============================================================================

  logic                nco_busy;
  logic                phasor_we;
  logic [4:0]          phasor_addr;
  logic signed [17:0]  phasor_cos, phasor_sin;

  dsp_nco #(
    .TABLE_FILE (TABLE_FILE)
  ) u_nco (
    .clk         (corr_clk),
    .rst_n       (corr_rst_n),
    .start       (starting[2]),
    .load        (starting[1]),
    .doppler     (incoming.steer.doppler),
    .block       (incoming.block),
    .set         (!input_set),
    .busy        (nco_busy),
    .phasor_we   (phasor_we),
    .phasor_addr (phasor_addr),
    .phasor_cos  (phasor_cos),
    .phasor_sin  (phasor_sin)
  );

  // ============================================================================
  // Lag sum FIFO
  // ============================================================================

  // The FIFO covers the NCO's latency at the head of each block, about ten
  // lag sums at the fastest input rate. Phasors are double-buffered, so the
  // NCO works on the next block while the current one drains.
  entry_t                      fifo [FIFO_DEPTH];
  logic [$clog2(FIFO_DEPTH):0] write_ptr, read_ptr;
  entry_t                      head;
  logic                        head_valid, load, take, single;
  logic                        launch_valid;
  logic [1:0]                  launch_bin;

  // The FIFO state and the lanes' readiness are kept as flags, so the head
  // enable is two LUTs from registers. The head is loaded in four groups,
  // each from its own kept copy of the flags and of the block start bit.
  (* keep *) logic [3:0] filled, launch_ready, head_starts, head_free;
  logic [3:0]            head_load;

  entry_t oldest;

  assign oldest = fifo[read_ptr[$clog2(FIFO_DEPTH)-1:0]];
  assign take   = (!head_valid || load) && filled[0];
  assign single = (write_ptr - read_ptr) == ($clog2(FIFO_DEPTH)+1)'(1);

  always_ff @(posedge corr_clk) begin
    if (incoming_valid) fifo[write_ptr[$clog2(FIFO_DEPTH)-1:0]] <= written;
  end

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
    end else begin
      if (incoming_valid) write_ptr <= write_ptr + 1'b1;
      if (!head_valid || load) begin
        head_valid <= filled[0];
        if (filled[0]) read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_head
    (* keep *)
    always_ff @(posedge corr_clk or posedge reset_front) begin
      if (reset_front) begin
        filled[copy]       <= 1'b0;
        launch_ready[copy] <= 1'b1;
      end else begin
        filled[copy]       <= incoming_valid || (filled[0] && !(take && single));
        launch_ready[copy] <= !load && !(launch_valid && launch_bin != 2'd3 && launch_bin != 2'd2) && !relock;
      end
    end

    (* keep *)
    always_ff @(posedge corr_clk)
      if (head_load[copy]) head_starts[copy] <= oldest.block_start;

    assign head_free[copy] = !head_valid || (launch_ready[copy] && !(head_starts[copy] && nco_busy));
    assign head_load[copy] = head_free[copy] && filled[copy];
  end

  // head groups: samples, lag and flags, window and sequence, Doppler
  always_ff @(posedge corr_clk) begin
    if (head_load[0]) {head.i, head.q} <= {oldest.i, oldest.q};
    if (head_load[1]) {head.lag, head.block_start, head.block_last, head.set, head.first_block,
                       head.last_block, head.first_interval, head.last_interval, head.restart, head.tag}
                        <= {oldest.lag, oldest.block_start, oldest.block_last, oldest.set,
                            oldest.first_block, oldest.last_block, oldest.first_interval,
                            oldest.last_interval, oldest.restart, oldest.tag};
    if (head_load[2]) {head.steer.window, head.steer.seq_num} <= {oldest.steer.window, oldest.steer.seq_num};
    if (head_load[3]) head.steer.doppler <= oldest.steer.doppler;
  end

  // ============================================================================
  // Launch and interval sequencing
  // ============================================================================

  logic                launch_set;
  logic [LAG_BITS-1:0] launch_lag;
  logic                launch_bank;
  logic                launch_fresh;
  logic signed [15:0]  launch_i, launch_q;

  logic                bank, interval_open, interval_first, second_open, block_fresh;
  logic [1:0]          second_ptr;
  logic                open_interval, open_second, close_last;
  logic                conflict;

  // Each lag sum holds the lanes for four cycles, one bin per cycle.
  assign load = head_valid && launch_ready[0] && !(head.block_start && nco_busy);

  assign open_interval = head.block_start && (head.first_block || head.restart || !interval_open);
  assign open_second   = open_interval && (head.first_interval || head.restart || !second_open);
  assign close_last    = !head.block_start && head.block_last && head.last_block && interval_open;

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front)                                  launch_valid <= 1'b0;
    else if (load)                                    launch_valid <= 1'b1;
    else if (!(launch_valid && launch_bin != 2'd3))   launch_valid <= 1'b0;
  end

  always_ff @(posedge corr_clk) begin
    if (load)                                      launch_bin <= '0;
    else if (launch_valid && launch_bin != 2'd3)   launch_bin <= launch_bin + 2'd1;
  end

  always_ff @(posedge corr_clk) begin
    if (load) begin
      launch_set   <= head.set;
      launch_lag   <= head.lag;
      launch_i     <= head.i;
      launch_q     <= head.q;
      launch_bank  <= (open_interval && !conflict) ? !bank : bank;
      launch_fresh <= head.block_start ? open_interval : block_fresh;
    end
  end

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front) begin
      bank           <= 1'b0;
      interval_open  <= 1'b0;
      interval_first <= 1'b0;
      second_open    <= 1'b0;
      block_fresh    <= 1'b0;
    end else if (load) begin
      if (open_interval) begin
        if (!conflict) bank <= !bank;
        interval_open  <= 1'b1;
        interval_first <= open_second;
        block_fresh    <= 1'b1;
        if (open_second) second_open <= 1'b1;
      end else if (head.block_start) begin
        block_fresh <= 1'b0;
      end
      if (close_last) begin
        interval_open <= 1'b0;
        if (head.last_interval) second_open <= 1'b0;
      end
    end
  end

  // The record pointer outlives a relock reset, so the first second after
  // it never takes the record of a map still waiting for its header.
  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold)                             second_ptr <= '0;
    else if (load && open_interval && open_second) second_ptr <= second_ptr + 2'd1;
  end

  // ---------------------------------------------------------------- second tags
  // The status names the last second to end, and a restart can replace it
  // between a block's first slot and its first lag sum. A second's tag is
  // therefore the value nearest the status tag plus one, from 4 below to 3
  // above it, that ends in the low bits its blocks carry. Tag 0 is a second
  // before the first acquisition, and while the status tag is 0 the second
  // opened takes tag 1, untagged.
  logic [31:0]         tag_base, next_tag, open_tag;
  logic [TAG_BITS-1:0] tag_offset;
  logic                base_tagged, next_tagged, open_tagged;
  logic                tag_step_two;

  assign tag_offset = head.tag - tag_base[TAG_BITS-1:0];

  // next_tag follows the head a cycle behind, and tag_step_two compares it
  // with the last open tag a cycle later, so a block's first lag sum must
  // wait in the head for two cycles before it opens a second. It waits at
  // least three, behind the NCO or the lanes, and the simulation check
  // below flags a shorter wait.
  always_ff @(posedge corr_clk) begin
    tag_base     <= align_status.second + 32'd1;
    base_tagged  <= align_status.second != '0;
    next_tag     <= base_tagged ? tag_base + 32'($signed(tag_offset)) : tag_base;
    next_tagged  <= base_tagged;
    tag_step_two <= next_tag == open_tag + 32'd2;
    if (load && open_second) begin
      open_tag    <= next_tag;
      open_tagged <= next_tagged;
    end
  end

`ifndef SYNTHESIS
  logic [1:0] head_recent;

  always_ff @(posedge corr_clk or posedge reset_front)
    if (reset_front) head_recent <= '0;
    else             head_recent <= {head_recent[0], head_load[1]};

  always_ff @(posedge corr_clk)
    if (load && open_second && head_recent != '0)
      $error("track_dsp: a second opened within two cycles of its head load");
`endif

  // ---------------------------------------------------------------- second records
  record_t records [4];
  record_t head_record;

  always_ff @(posedge corr_clk) begin
    if (load && open_second) begin
      records[second_ptr + 2'd1] <= {head.steer.window, head.steer.doppler, head.steer.seq_num,
                                     frame_cfg.coh_blocks, frame_cfg.sec_intervals,
                                     frame_cfg.pre_shift, frame_cfg.post_shift};
    end
  end

  // ============================================================================
  // Power requests
  // ============================================================================

  // An interval is closed by its last block, or cut by the next interval's
  // first block. A new interval takes the other bank unless a pass still
  // reads it. A pass is shorter than 8 blocks, so only a restart or a
  // relock release can start an interval that soon. The interval that the
  // restart cut then gives up its bank, its pass is skipped and its map is
  // flagged PARTIAL, so a queued pass always runs whole. A second whose
  // only interval is cut that way has no bins, so its map is header-only,
  // like that of a second without a whole block.
  logic [QUEUE_DEPTH-1:0]      queue_pass, queue_bank, queue_first, queue_complete;
  logic [QUEUE_DEPTH-1:0]      queue_partial, queue_skip, queue_extra, queued;
  logic [1:0]                  queue_ptr [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH):0] queue_head, queue_tail, queue_count;
  logic                        push, push_load, push_pass, push_complete, push_partial;
  logic                        request_valid, request_pop;
  logic [$clog2(QUEUE_DEPTH)-1:0] head_slot, tail_slot;
  logic [1:0]                  bank_busy, pass_busy;
  logic                        relock_handled, relock_close, relock_first;
  logic                        late_close, late_relock, late_first;
  logic                        header_push;
  logic [31:0]                 status_tag;
  logic                        pushed, pushed_pass, pushed_skip, pushed_bank, pushed_first;
  logic                        pushed_complete, pushed_partial, pushed_extra;
  logic [1:0]                  pushed_ptr;

  assign push_load   = load && ((open_interval && (interval_open || (open_second && second_open))) || close_last);
  assign header_push = relock_close || late_close;
  assign push        = push_load || header_push;

  assign push_pass     = close_last || interval_open;
  assign push_complete = close_last ? head.last_interval : open_second;
  assign push_partial  = !close_last && open_second;

  assign head_slot     = queue_head[$clog2(QUEUE_DEPTH)-1:0];
  assign tail_slot     = queue_tail[$clog2(QUEUE_DEPTH)-1:0];
  assign queue_count   = queue_tail - queue_head;
  assign request_valid = (queue_head != queue_tail);
  assign conflict      = bank_busy[!bank];

  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (request_pop) queue_head <= queue_head + 1'b1;
      if (pushed)      queue_tail <= queue_tail + 1'b1;
    end
  end

  // A push is registered with its fields and enters the queue a cycle
  // later, so the NCO's busy flag and the launch decision stay off the
  // entries' write enables.
  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold) pushed <= 1'b0;
    else            pushed <= push;
  end

  always_ff @(posedge corr_clk) begin
    pushed_pass     <= !header_push && push_pass;
    pushed_skip     <= !header_push && open_interval && conflict;
    pushed_bank     <= bank;
    pushed_first    <= relock_close ? relock_first : late_close ? late_first : push_pass && interval_first;
    pushed_complete <= header_push || push_complete;
    pushed_partial  <= header_push || push_partial;
    pushed_extra    <= (late_close && !late_relock)
                       || (!header_push && open_interval && conflict && interval_first && open_second);
    pushed_ptr      <= late_relock ? second_ptr - 2'd1 : second_ptr;
  end

  always_ff @(posedge corr_clk) begin
    if (pushed) begin
      queue_pass[tail_slot]     <= pushed_pass;
      queue_skip[tail_slot]     <= pushed_skip;
      queue_bank[tail_slot]     <= pushed_bank;
      queue_first[tail_slot]    <= pushed_first;
      queue_complete[tail_slot] <= pushed_complete;
      queue_partial[tail_slot]  <= pushed_partial;
      queue_extra[tail_slot]    <= pushed_extra;
      queue_ptr[tail_slot]      <= pushed_ptr;
    end
  end

  // ---------------------------------------------------------------- bank use
  // The flags are two cycles behind the push, which no interval start sees,
  // because a pass is queued at least a block before an interval that could
  // take its bank starts.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queued
    logic [$clog2(QUEUE_DEPTH)-1:0] offset;

    assign offset    = $clog2(QUEUE_DEPTH)'(e) - head_slot;
    assign queued[e] = {1'b0, offset} < queue_count;
  end

  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold) begin
      bank_busy <= '0;
    end else begin
      bank_busy[0] <= pass_busy[0] || ((queued & queue_pass & ~queue_skip & ~queue_bank) != '0);
      bank_busy[1] <= pass_busy[1] || ((queued & queue_pass & ~queue_skip & queue_bank) != '0);
    end
  end

  // ---------------------------------------------------------------- relock close
  // A relock reset ends the second being accumulated. When a boundary has
  // already ended that second on the direct timeline, so that its tag is
  // below the direct count, its map is completed without the open interval
  // and flagged. Otherwise its slots are lost with the reset. The close is
  // queued before the reset arrives, in registers that the relock reset
  // leaves alone, and launches stop until the relock ends.
  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front) relock_handled <= 1'b0;
    else             relock_handled <= relock && (relock_handled || !load);
  end

  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold) relock_close <= 1'b0;
    else            relock_close <= relock && !relock_handled && !load && second_open && open_tagged
                                    && direct_second != open_tag[1:0];
  end

  always_ff @(posedge corr_clk) begin
    relock_first <= interval_open && interval_first;
  end

  // ---------------------------------------------------------------- late closes
  // Two seconds get their map only when the next second opens, a cycle
  // after that open, when no lag sum can push. A second cut by a restart
  // before it held a whole block has no lag sum, so a tag that skips one
  // closes it as a header-only map with the record of the second that
  // follows, whose first interval the restart evaluated. A second still
  // open at a relock reset is kept pending with its tag. If the reloaded
  // corr count has moved past that tag, because the held count included
  // the PPS edge that ended it, it is closed as a relock would have closed
  // it when the first second after the release opens.
  logic        relock_pending, pending_first;
  logic [31:0] pending_tag;

  // A tag is compared with the last one only while both come from one run
  // of the corr count, which a corr reset ends.
  logic second_tracked;

  always_ff @(posedge corr_clk or posedge reset_front) begin
    if (reset_front)               second_tracked <= 1'b0;
    else if (load && open_second)  second_tracked <= 1'b1;
  end

  // The open and the values it saw are registered, and the close is
  // decided from those flops in the cycle after the open.
  logic opened, opened_tagged, opened_after, opened_pending, opened_ended, opened_step_two;

  always_ff @(posedge corr_clk or posedge reset_hold) begin
    if (reset_hold) begin
      relock_pending <= 1'b0;
      opened         <= 1'b0;
    end else begin
      opened <= load && open_second;
      if (relock && !relock_handled && !load && second_open && open_tagged && direct_second == open_tag[1:0])
        relock_pending <= 1'b1;
      else if (load && open_second)
        relock_pending <= 1'b0;
    end
  end

  always_ff @(posedge corr_clk) begin
    opened_tagged   <= open_tagged && next_tagged;
    opened_after    <= second_tracked;
    opened_pending  <= relock_pending;
    opened_ended    <= direct_second != pending_tag[1:0];
    opened_step_two <= tag_step_two;
    if (relock && !relock_handled && !load) begin
      pending_first <= interval_open && interval_first;
      pending_tag   <= open_tag;
    end
  end

  assign late_relock = opened && opened_pending && opened_ended;
  assign late_close  = late_relock || (opened && opened_tagged && !opened_pending && opened_after && opened_step_two);
  assign late_first  = !opened_pending || pending_first;

  // the tag of a skipped second is the one before the second just opened
  assign status_tag = late_relock ? pending_tag : late_close ? open_tag - 32'd1 : open_tag;

  // The power unit takes the record a cycle after the pop, when the head
  // has moved on, so the popped entry's record pointer is kept.
  logic [1:0] record_ptr;

  always_ff @(posedge corr_clk) begin
    record_ptr <= queue_ptr[head_slot];
  end

  assign head_record = records[record_ptr];

  // ============================================================================
  // Rotator lanes and coherent banks
  // ============================================================================

  logic [ENTRY_BITS-1:0] pass_addr;
  logic [47:0]           pass_data [8];

  logic                  chain_valid [5];
  logic [1:0]            chain_bin   [5];
  logic                  chain_set   [5];
  logic [LAG_BITS-1:0]   chain_lag   [5];
  logic                  chain_bank  [5];
  logic                  chain_fresh [5];
  logic signed [15:0]    chain_i     [5];
  logic signed [15:0]    chain_q     [5];

  assign chain_valid[0] = launch_valid;
  assign chain_bin[0]   = launch_bin;
  assign chain_set[0]   = launch_set;
  assign chain_lag[0]   = launch_lag;
  assign chain_bank[0]  = launch_bank;
  assign chain_fresh[0] = launch_fresh;
  assign chain_i[0]     = launch_i;
  assign chain_q[0]     = launch_q;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [47:0] bank_data [2];

    dsp_lane #(
      .LAGS (LAGS)
    ) u_lane (
      .clk           (corr_clk),
      .rst_n         (corr_rst_n),
      .launch_valid   (chain_valid[l]),
      .launch_bin     (chain_bin[l]),
      .launch_set     (chain_set[l]),
      .launch_lag     (chain_lag[l]),
      .launch_bank    (chain_bank[l]),
      .launch_fresh   (chain_fresh[l]),
      .launch_i       (chain_i[l]),
      .launch_q       (chain_q[l]),
      .phasor_we     (phasor_we && phasor_addr[3:2] == 2'(l)),
      .phasor_addr   ({phasor_addr[4], phasor_addr[1:0]}),
      .phasor_cos    (phasor_cos),
      .phasor_sin    (phasor_sin),
      .forward_valid (chain_valid[l+1]),
      .forward_bin   (chain_bin[l+1]),
      .forward_set   (chain_set[l+1]),
      .forward_lag   (chain_lag[l+1]),
      .forward_bank  (chain_bank[l+1]),
      .forward_fresh (chain_fresh[l+1]),
      .forward_i     (chain_i[l+1]),
      .forward_q     (chain_q[l+1]),
      .pass_addr     (pass_addr),
      .bank_data     (bank_data)
    );

    assign pass_data[2*l]     = bank_data[0];
    assign pass_data[2*l + 1] = bank_data[1];
  end

  // ============================================================================
  // Power detection and map
  // ============================================================================

  dsp_power #(
    .TRACK (TRACK),
    .LAGS  (LAGS)
  ) u_power (
    .corr_clk             (corr_clk),
    .corr_rst_n           (hold_rst_n),
    .ctrl_clk             (ctrl_clk),
    .ctrl_rst_n           (ctrl_rst_n),
    .request_valid        (request_valid),
    .request_pass         (queue_pass[head_slot]),
    .request_first        (queue_first[head_slot]),
    .request_complete     (queue_complete[head_slot]),
    .request_partial      (queue_partial[head_slot]),
    .request_skip         (queue_skip[head_slot]),
    .request_bank         (queue_bank[head_slot]),
    .request_extra        (queue_extra[head_slot]),
    .request_pop          (request_pop),
    .record_window        (head_record.window),
    .record_doppler       (head_record.doppler),
    .record_seq           (head_record.seq),
    .record_coh_blocks    (head_record.coh_blocks),
    .record_sec_intervals (head_record.sec_intervals),
    .record_pre_shift     (head_record.pre_shift),
    .record_post_shift    (head_record.post_shift),
    .pass_busy            (pass_busy),
    .status_write         (header_push || (push_load && push_complete)),
    .status_relock        (relock_close || late_relock),
    .status_tag           (status_tag),
    .status_update        (status_update),
    .path_update          (path_update),
    .pair_rst_n           (corr_rst_n),
    .pass_addr            (pass_addr),
    .pass_data            (pass_data),
    .align_status         (align_status),
    .path_status          (path_status),
    .map_rd               (map_rd),
    .map_addr             (map_addr),
    .map_data             (map_data)
  );

endmodule
