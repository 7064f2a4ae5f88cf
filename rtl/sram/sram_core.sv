// ============================================================================
// sram_core.sv -- delay line logic behind the SRAM pad registers
// ============================================================================

module sram_core
  import irc_pkg::sample_t;
  import irc_pkg::timeline_t;
  import irc_pkg::steer_t;
  import irc_pkg::path_status_t;
#(
  parameter int LATENCY = 32
) (
  input  logic               corr_clk,
  input  logic               corr_rst_n,
  input  logic               sram_clk,
  input  logic               sram_rst_n,

  input  logic               direct_strobe,
  // The rings are addressed from the low 20 bits of the slot count alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        direct_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  sample_t [3:0]      direct,
  input  logic [3:0]         direct_realign,
  input  timeline_t          timeline,
  input  sample_t [3:0]      reflected,
  input  steer_t             steer_next [4],

  output timeline_t          track_timeline,
  output sample_t [3:0]      track_refl,
  output sample_t [3:0]      track_line,
  output steer_t             track_steer [4],
  output path_status_t [3:0] path_status,
  output logic               path_update,

  // pad registers, sram_clk
  output logic               pad_rst,
  output logic [19:0]        cmd_addr,
  output logic               cmd_ce_n,
  output logic               cmd_we_n,
  output logic [35:0]        pad_write_data,
  output logic               pad_write_drive,
  input  logic [35:0]        pad_read_data
);

  localparam int ENTRY_LOG2 = 4;
  localparam int LINE_LOG2  = 6;
  localparam int INFO_BITS  = ENTRY_LOG2 + 5;
  localparam int LINE_BITS  = $bits(timeline_t) + 36 + 4 * INFO_BITS;

  typedef logic [LINE_LOG2-1:0] line_ptr_t;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // Each reset copy drives at most 64 flip-flops: 0 path control, slot line
  // and status control, 1 to 4 readers, 5 to 10 held status, 11 to 15 the
  // steering output. The input stage and the request scan take corr_rst_n
  // unregistered, so a strobe in the first cycle after the release is taken.
  logic        input_rst;
  logic [15:0] corr_rst;
  logic [2:0]  corr_path_rst;
  logic [3:0]  sram_path_rst;

  sram_reset_copies #(.COPIES(16)) corr_copies (
    .clk(corr_clk), .rst_n(corr_rst_n), .rst_now(input_rst), .rst(corr_rst)
  );

  // ==========================================================================
  // Path reset and ready
  // ==========================================================================
  // A path reset clears both ends of every FIFO and the controller. An
  // overflow of the write queue or a stray response raises one from the
  // corr side.
  logic       flush;
  logic [1:0] flush_hold;
  logic       path_rst_n;
  logic       running;
  logic [1:0] running_sync;
  logic       ready, ready_seen, path_flush;
  logic [3:0] ready_track;
  logic       overflow;
  logic       stray;
  logic       sram_stopped;

  assign path_rst_n = corr_rst_n && sram_rst_n && !sram_stopped && !flush;

  sram_reset_sync #(.COPIES(3)) corr_path_sync (
    .clk(corr_clk), .async_rst_n(path_rst_n), .rst(corr_path_rst)
  );
  sram_reset_sync #(.COPIES(4)) sram_path_sync (
    .clk(sram_clk), .async_rst_n(path_rst_n), .rst(sram_path_rst)
  );

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) begin
      flush      <= 1'b0;
      flush_hold <= '0;
    end else if (overflow || stray) begin
      flush      <= 1'b1;
      flush_hold <= '1;
    end else if (flush_hold != '0) begin
      flush_hold <= flush_hold - 1'b1;
    end else begin
      flush <= 1'b0;
    end

  // The controller's running level, not a pulse, marks the end of a path
  // reset, because a pulse sent while the corr domain is in reset is lost.
  always_ff @(posedge corr_clk or posedge corr_path_rst[2])
    if (corr_path_rst[2]) running_sync <= '0;
    else               running_sync <= {running_sync[0], running};

  assign ready = running_sync[1];

  // Each reader takes its own copy of the ready level, which enables its
  // request buffer and clears its held words.
  for (genvar track = 0; track < 4; track++) begin : g_ready
    (* keep *)
    always_ff @(posedge corr_clk or posedge corr_path_rst[2])
      if (corr_path_rst[2]) ready_track[track] <= 1'b0;
      else                  ready_track[track] <= running_sync[0];
  end

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) ready_seen <= 1'b0;
    else             ready_seen <= ready;

  assign path_flush = ready && !ready_seen;

  // ==========================================================================
  // Input slot
  // ==========================================================================
  logic          interval_start;
  logic          slot_strobe;
  logic [19:0]   slot_low;
  logic [3:0]    slot_realign;
  sample_t [3:0] slot_direct;
  timeline_t     slot_timeline;
  sample_t [3:0] slot_refl;
  steer_t [3:0]  steer_sample;
  logic [3:0][17:0] slot_window, window_held;
  logic [3:0]    window_take, window_seen;
  logic          group_end;
  logic          realign_all;

  assign interval_start = timeline.strobe && timeline.slot == 8'd0 && timeline.first_block;

  always_ff @(posedge corr_clk or posedge input_rst)
    if (input_rst) begin
      slot_strobe   <= 1'b0;
      group_end     <= 1'b0;
    end else begin
      slot_strobe   <= direct_strobe;
      group_end     <= direct_strobe && direct_slot[1:0] == 2'd3;
    end

  // The input registers load on every cycle, not only on the strobe,
  // because every reader of them looks only in the cycle after a strobe.
  // That keeps direct_strobe off some 450 enables.
  always_ff @(posedge corr_clk) begin
    steer_sample  <= {steer_next[3], steer_next[2], steer_next[1], steer_next[0]};
    slot_low      <= direct_slot[19:0];
    slot_realign  <= direct_realign;
    slot_direct   <= direct;
    slot_timeline <= timeline;
    slot_refl     <= reflected;
  end

  // windows
  // The steering value of an interval is taken in the strobe cycle of its
  // first slot, because the steering unit moves on after it. A track holds
  // its window from the cycle after that slot's strobe, and in that cycle
  // the readers take it from the sample instead. Until the first interval
  // after a reset the window is zero.
  for (genvar track = 0; track < 4; track++) begin : g_window
    (* keep *)
    always_ff @(posedge corr_clk or posedge input_rst)
      if (input_rst) begin
        window_take[track] <= 1'b0;
        window_seen[track] <= 1'b0;
      end else begin
        window_take[track] <= direct_strobe && interval_start;
        if (window_take[track])
          window_seen[track] <= 1'b1;
      end

    always_ff @(posedge corr_clk)
      if (window_take[track])
        window_held[track] <= steer_sample[track].window;

    assign slot_window[track] = window_take[track] ? steer_sample[track].window :
                                window_seen[track] ? window_held[track] : '0;
  end

  // The first slot after the path becomes ready is the realignment of all
  // four readers.
  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0])       realign_all <= 1'b0;
    else if (path_flush)   realign_all <= 1'b1;
    else if (slot_strobe)  realign_all <= 1'b0;

  // ==========================================================================
  // Write packer
  // ==========================================================================
  sample_t [2:0][3:0] pack;
  logic [161:0]       write_entry;
  logic               write_room;
  logic               write_push;

  assign write_entry[17:0] = slot_low[19:2];
  for (genvar beam = 0; beam < 4; beam++) begin : g_word
    assign write_entry[18 + 36 * beam +: 36] =
      {slot_direct[beam], pack[2][beam], pack[1][beam], pack[0][beam]};
  end

  always_ff @(posedge corr_clk)
    if (slot_strobe)
      case (slot_low[1:0])
        2'd0:    pack[0] <= slot_direct;
        2'd1:    pack[1] <= slot_direct;
        2'd2:    pack[2] <= slot_direct;
        default: ;
      endcase

  assign write_push = group_end && ready && write_room;
  assign overflow   = group_end && ready && !write_room;

  // ==========================================================================
  // Readers
  // ==========================================================================
  logic [ENTRY_LOG2:0]   info_entry [4];
  logic                  info_first [4];
  logic [1:0]            info_lane  [4];
  logic                  info_valid [4];
  logic [3:0]            request_valid, request_issue;
  logic [17:0]           request_addr [4];
  logic [3:0]            response_valid, response_ready, response_drop, response_stray;
  logic [55:0]           response_head, response_stage;
  logic                  response_held, response_taken;
  logic                  use_strobe;
  logic [LINE_BITS-1:0]  line_out;
  sample_t [3:0]         line_sample;
  logic [3:0]            line_invalid;

  for (genvar track = 0; track < 4; track++) begin : g_reader
    localparam int BASE = INFO_BITS * track;

    sram_reader #(.ENTRY_LOG2(ENTRY_LOG2)) reader (
      .clk            (corr_clk),
      .rst            (corr_rst[1 + track]),
      .path_ready     (ready_track[track]),
      .path_flush     (path_flush),
      .slot_strobe    (slot_strobe),
      .slot_base      (slot_low - 20'd512),
      .window         (slot_window[track]),
      .realign        (slot_realign[track] || realign_all || !ready_track[track]),
      .slot_entry     (info_entry[track]),
      .slot_first     (info_first[track]),
      .slot_lane      (info_lane[track]),
      .slot_valid     (info_valid[track]),
      .request_valid  (request_valid[track]),
      .request_addr   (request_addr[track]),
      .request_issue  (request_issue[track]),
      .response_valid (response_valid[track]),
      .response_addr  (response_stage[53:36]),
      .response_word  (response_stage[35:0]),
      .response_load  (!response_held || response_taken),
      .response_next_addr (response_head[53:36]),
      .response_ready (response_ready[track]),
      .response_drop  (response_drop[track]),
      .response_stray (response_stray[track]),
      .use_strobe     (use_strobe),
      .use_entry      (line_out[BASE + 4 +: ENTRY_LOG2 + 1]),
      .use_first      (line_out[BASE + 3]),
      .use_lane       (line_out[BASE + 1 +: 2]),
      .use_valid      (line_out[BASE]),
      .line           (line_sample[track]),
      .line_invalid   (line_invalid[track])
    );
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================
  // The readers are visited in turn, one per cycle, and a visited request
  // moves into a push register. A group's write entry goes into its queue at
  // least two cycles before any read pushed after it, so the controller
  // never sees the read first. A request that finds the read queue full
  // waits.
  logic        push_open, push_open_next;
  logic        push_held_next;
  logic [3:0]  push_free, push_open_track;
  logic [3:0]  turn_track;
  logic [19:0] turn_request;
  logic        grant;
  logic        push_held;
  logic [19:0] push_request;
  logic [4:0]  read_space;
  logic        read_push;

  // A held request moves on outside the blackout of a write group's two
  // cycles and with room in the read queue. The room is registered, so it
  // leaves room for the push of the current cycle, and the blackout is
  // registered with it.
  assign push_open_next = ready && read_space > 5'd1 && !group_end
                          && !(direct_strobe && direct_slot[1:0] == 2'd3);

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) push_open <= 1'b0;
    else             push_open <= push_open_next;

  assign read_push = push_held && push_open;
  assign grant     = |request_issue;

  // Each reader has its own copies of the push register's state, so that
  // its issue is one LUT on registers and the request buffer's enables
  // behind it stay two deep. The copies take corr_rst_n itself, because
  // the path control copy would exceed 64 loads with them. ready holds
  // them at their reset values until that copy has released.
  assign push_held_next = ready && (grant || (push_held && !read_push));

  for (genvar track = 0; track < 4; track++) begin : g_issue
    (* keep *)
    always_ff @(posedge corr_clk or posedge input_rst)
      if (input_rst) begin
        push_free[track]       <= 1'b1;
        push_open_track[track] <= 1'b0;
      end else begin
        push_free[track]       <= !push_held_next;
        push_open_track[track] <= push_open_next;
      end

    assign request_issue[track] = turn_track[track] && request_valid[track]
                                  && (push_free[track] || push_open_track[track]);
  end

  // The scan runs from the release edge of corr_rst_n itself, so its phase
  // against the slots is the same as before the reset copies. The turn is
  // a one-hot ring, so each reader has its own flip-flop of it.
  (* keep *)
  always_ff @(posedge corr_clk or posedge input_rst)
    if (input_rst) turn_track <= 4'b0001;
    else           turn_track <= {turn_track[2:0], turn_track[3]};

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) push_held <= 1'b0;
    else             push_held <= push_held_next;

  always_comb begin
    turn_request = '0;
    for (int track = 0; track < 4; track++)
      if (turn_track[track])
        turn_request = turn_request | {2'(track), request_addr[track]};
  end

  always_ff @(posedge corr_clk)
    if (grant)
      push_request <= turn_request;

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic         sram_write_ready, sram_read_ready;
  logic [4:0]   sram_response_space;
  logic [161:0] sram_write_entry;
  logic [19:0]  sram_read_request;
  logic         sram_write_pop, sram_read_pop;
  logic [1:0]   sram_write_ahead;
  logic         sram_response_push;
  logic [55:0]  sram_response_entry;
  logic         response_waiting;
  logic         response_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  // Each queue uses only the flags its ends need.
  sram_fifo #(.WIDTH(162), .DEPTH_LOG2(4), .BLOCK_RAM(1'b1)) write_queue (
    .write_clk   (corr_clk),         .write_rst  (corr_path_rst[0]),
    .write_en    (write_push),       .write_data (write_entry),
    .write_space (),                 .write_ready (write_room),
    .read_clk    (sram_clk),         .read_rst   (sram_path_rst[0]),
    .read_en     (sram_write_pop),   .read_ahead (sram_write_ahead),
    .read_data   (sram_write_entry),
    .read_ready  (sram_write_ready)
  );

  sram_fifo #(.WIDTH(20), .DEPTH_LOG2(4)) read_queue (
    .write_clk   (corr_clk),         .write_rst  (corr_path_rst[1]),
    .write_en    (read_push),        .write_data (push_request),
    .write_space (read_space),       .write_ready (),
    .read_clk    (sram_clk),         .read_rst   (sram_path_rst[1]),
    .read_en     (sram_read_pop),    .read_ahead (2'd0),
    .read_data   (sram_read_request),
    .read_ready  (sram_read_ready)
  );

  sram_fifo #(.WIDTH(56), .DEPTH_LOG2(4)) response_queue (
    .write_clk   (sram_clk),         .write_rst  (sram_path_rst[2]),
    .write_en    (sram_response_push), .write_data (sram_response_entry),
    .write_space (sram_response_space), .write_ready (),
    .read_clk    (corr_clk),         .read_rst   (corr_path_rst[2]),
    .read_en     (response_pop),     .read_ahead (2'd0),
    .read_data   (response_head),
    .read_ready  (response_waiting)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Responses pass through one register on their way to the readers.
  assign response_taken = response_held && response_ready[response_stage[55:54]];
  assign response_pop   = response_waiting && (!response_held || response_taken);

  always_ff @(posedge corr_clk or posedge corr_path_rst[2])
    if (corr_path_rst[2])
      response_held <= 1'b0;
    else if (!response_held || response_taken)
      response_held <= response_waiting;

  always_ff @(posedge corr_clk)
    if (!response_held || response_taken)
      response_stage <= response_head;

  always_comb begin
    response_valid = '0;
    if (response_held)
      response_valid[response_stage[55:54]] = 1'b1;
  end

  // stray response, a path reset
  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) stray <= 1'b0;
    else             stray <= |response_stray;

  // ==========================================================================
  // Slot delay line
  // ==========================================================================
  // Every slot is held for LATENCY slots while its words are fetched. The
  // readers' entry, lane and valid bits travel with the timeline tag.
  timeline_t [2:0]      carry_timeline;
  sample_t [2:0][3:0]   carry_refl;
  logic [2:0]           carry_strobe;
  logic [LINE_BITS-1:0] line_in;
  line_ptr_t            line_ptr;
  logic [LINE_LOG2:0]   line_fill;
  logic                 line_read;

  (* ram_style = "block" *)
  logic [LINE_BITS-1:0] line_memory [2 ** LINE_LOG2];

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) carry_strobe <= '0;
    else             carry_strobe <= {carry_strobe[1:0], slot_strobe};

  always_ff @(posedge corr_clk) begin
    carry_timeline <= {carry_timeline[1:0], slot_timeline};
    carry_refl     <= {carry_refl[1:0], slot_refl};
  end

  always_comb begin
    line_in = '0;
    line_in[LINE_BITS-1 -: $bits(timeline_t)] = carry_timeline[2];
    line_in[4 * INFO_BITS +: 36] = carry_refl[2];
    for (int track = 0; track < 4; track++)
      line_in[INFO_BITS * track +: INFO_BITS] =
        {info_entry[track], info_first[track], info_lane[track], info_valid[track]};
  end

  always_ff @(posedge corr_clk)
    if (carry_strobe[2])
      line_memory[line_ptr] <= line_in;

  // The block RAM's clock-to-output takes most of a cycle, so its word is
  // registered once more before use.
  logic [LINE_BITS-1:0] line_word;
  logic                 line_fetched;

  always_ff @(posedge corr_clk)
    line_word <= line_memory[line_ptr - line_ptr_t'(LATENCY)];

  always_ff @(posedge corr_clk)
    line_out <= line_word;

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) begin
      line_ptr     <= '0;
      line_fill    <= '0;
      line_fetched <= 1'b0;
      line_read    <= 1'b0;
    end else begin
      line_fetched <= 1'b0;
      line_read    <= line_fetched;
      if (carry_strobe[2]) begin
        line_ptr     <= line_ptr + 1'b1;
        line_fetched <= line_fill == (LINE_LOG2 + 1)'(LATENCY);
        if (line_fill != (LINE_LOG2 + 1)'(LATENCY))
          line_fill <= line_fill + 1'b1;
      end
    end

  assign use_strobe = line_read;

  // ==========================================================================
  // Track outputs
  // ==========================================================================
  timeline_t [2:0]    out_timeline;
  sample_t [2:0][3:0] out_refl;
  logic [2:0]    out_strobe;
  logic          out_interval, out_second;

  assign out_interval = out_strobe[1] && out_timeline[1].strobe
                        && out_timeline[1].slot == 8'd0 && out_timeline[1].first_block;

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) out_second <= 1'b0;
    else             out_second <= out_interval && out_timeline[1].first_interval;

  // Of the outputs only the strobe is reset, and it lasts one cycle.
  logic [$bits(timeline_t)-2:0] track_fields;
  logic                         track_strobe;

  assign track_timeline = {track_strobe, track_fields};

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) begin
      out_strobe   <= '0;
      track_strobe <= 1'b0;
    end else begin
      out_strobe   <= {out_strobe[1:0], line_read};
      track_strobe <= out_strobe[2] && out_timeline[2].strobe;
    end

  always_ff @(posedge corr_clk) begin
      if (line_read) begin
        out_timeline[0] <= line_out[LINE_BITS-1 -: $bits(timeline_t)];
        out_refl[0]     <= line_out[4 * INFO_BITS +: 36];
      end
      if (out_strobe[0]) begin
        out_timeline[1] <= out_timeline[0];
        out_refl[1]     <= out_refl[0];
      end
      if (out_strobe[1]) begin
        out_timeline[2] <= out_timeline[1];
        out_refl[2]     <= out_refl[1];
      end
      if (out_strobe[2]) begin
        track_fields <= out_timeline[2][$bits(timeline_t)-2:0];
        track_refl   <= out_refl[2];
        track_line   <= line_sample;
      end
  end

  // ==========================================================================
  // Steering queue
  // ==========================================================================
  // Steering values wait for their interval to reach the output. A restart
  // can follow an interval start by fewer than LATENCY slots, so up to two
  // wait: the newest in slot_steer and the one before it in steer_held.
  //
  // The 264 bits are cut into ten parts of at most 27. Each part keeps its
  // own copy of the write and read flags and of the count of waiting
  // values, under the queue's names, so no enable or select drives more
  // than 27 loads. The count of part 0 stands for the queue's count. The
  // output is reset, since it stays in use until an interval, and each pair
  // of parts has its own reset copy.
  localparam int STEER_BITS = 4 * $bits(steer_t);
  localparam int STEER_PART = 27;

  logic [STEER_BITS-1:0] steer_in, slot_steer, steer_held, steer_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] steer_waiting;
  /* verilator lint_on UNUSEDSIGNAL */

  assign steer_waiting = g_steer_part[0].steer_waiting;

  for (genvar track = 0; track < 4; track++) begin : g_steer
    assign steer_in[$bits(steer_t) * track +: $bits(steer_t)] = steer_sample[track];
    assign track_steer[track] = steer_out[$bits(steer_t) * track +: $bits(steer_t)];
  end

  for (genvar part = 0; part < 10; part++) begin : g_steer_part
    localparam int LOW  = STEER_PART * part;
    localparam int HIGH = (part == 9) ? STEER_BITS - 1 : LOW + STEER_PART - 1;

    /* verilator lint_off VARHIDDEN */
    (* keep *) logic       steer_write, steer_read;
    (* keep *) logic [1:0] steer_waiting;
    /* verilator lint_on VARHIDDEN */
    logic [HIGH-LOW:0]     value;

    assign steer_out[HIGH:LOW] = value;

    (* keep *)
    always_ff @(posedge corr_clk or posedge input_rst)
      if (input_rst) steer_write <= 1'b0;
      else           steer_write <= direct_strobe && interval_start;

    (* keep *)
    always_ff @(posedge corr_clk or posedge corr_rst[11 + part / 2])
      if (corr_rst[11 + part / 2]) begin
        steer_read    <= 1'b0;
        steer_waiting <= '0;
      end else begin
        steer_read <= out_interval;
        case ({steer_read, steer_write})
          2'b10:   steer_waiting <= {1'b0, steer_waiting[1]};
          2'b01:   steer_waiting <= {steer_waiting[0], 1'b1};
          default: ;
        endcase
      end

    always_ff @(posedge corr_clk) begin
      if (steer_write)
        slot_steer[HIGH:LOW] <= steer_in[HIGH:LOW];
      if (steer_write && steer_waiting[0] && !(steer_read && !steer_waiting[1]))
        steer_held[HIGH:LOW] <= slot_steer[HIGH:LOW];
    end

    always_ff @(posedge corr_clk or posedge corr_rst[11 + part / 2])
      if (corr_rst[11 + part / 2])
        value <= '0;
      else if (steer_read)
        value <= steer_waiting[1] ? steer_held[HIGH:LOW] : slot_steer[HIGH:LOW];
  end

  // ==========================================================================
  // Per-second path status
  // ==========================================================================
  logic [3:0] refl_invalid;

  for (genvar track = 0; track < 4; track++) begin : g_refl
    assign refl_invalid[track] = !out_refl[2][track].valid;
  end

  sram_status status (
    .clk          (corr_clk),
    .rst_control  (corr_rst[0]),
    .rst_held     (corr_rst[10:5]),
    .slot_strobe  (out_strobe[2]),
    .second_start (out_second),
    .line_invalid (line_invalid),
    .refl_invalid (refl_invalid),
    .drop         (response_drop),
    .path_status  (path_status),
    .path_update  (path_update)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================
  assign pad_rst = sram_path_rst[3];

  sram_ctrl controller (
    .clk            (sram_clk),
    .rst            (sram_path_rst[3]),
    .running        (running),
    .write_ready    (sram_write_ready),
    .write_entry    (sram_write_entry),
    .write_pop      (sram_write_pop),
    .write_ahead    (sram_write_ahead),
    .read_ready     (sram_read_ready),
    .read_request   (sram_read_request),
    .read_pop       (sram_read_pop),
    .response_space (sram_response_space),
    .response_push  (sram_response_push),
    .response_entry (sram_response_entry),
    .cmd_addr       (cmd_addr),
    .cmd_ce_n       (cmd_ce_n),
    .cmd_we_n       (cmd_we_n),
    .write_data     (pad_write_data),
    .write_drive    (pad_write_drive),
    .read_data      (pad_read_data)
  );

  // ==========================================================================
  // Clock stop
  // ==========================================================================
  // sram_clk toggles a flop that the corr domain watches. After STOP_CYCLES
  // corr_clk cycles without a change the sram domain is held in reset, and
  // the first change after that releases it. A word captured while the
  // clock was stopped low can belong to the next read, because the SRAM
  // clock's flight time is longer than half a cycle, so no capture across a
  // stop may reach the response queue.
  localparam int STOP_CYCLES = 4;

  logic       sram_beat;
  logic [2:0] beat_seen;
  logic [3:0] quiet;

  initial sram_beat = 1'b0;

  always_ff @(posedge sram_clk)
    sram_beat <= !sram_beat;

  always_ff @(posedge corr_clk or posedge corr_rst[0])
    if (corr_rst[0]) begin
      beat_seen    <= '0;
      quiet        <= '0;
      sram_stopped <= 1'b0;
    end else begin
      beat_seen <= {beat_seen[1:0], sram_beat};
      if (beat_seen[2] != beat_seen[1]) begin
        quiet        <= '0;
        sram_stopped <= 1'b0;
      end else if (quiet != 4'(STOP_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end else begin
        sram_stopped <= 1'b1;
      end
    end

endmodule
