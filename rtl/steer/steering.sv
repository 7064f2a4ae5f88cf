// ============================================================================
// steering.sv -- steering model latch and per-interval evaluation
// ============================================================================

module steering
  import irc_pkg::timeline_t, irc_pkg::steer_t, irc_pkg::steer_model_t;
  import irc_pkg::TRACKS, irc_pkg::WINDOW_MAX;
(
  input  logic         corr_clk,
  input  logic         corr_rst_n,
  input  timeline_t    timeline,
  input  steer_model_t committed  [TRACKS],
  input  logic [3:0]   commit_req,
  output logic [3:0]   commit_ack,
  output steer_t       steer_next [TRACKS]
);

  localparam logic signed [25:0] WINDOW_LIMIT = 26'(WINDOW_MAX);

  // ---------------------------------------------------------------- timeline events
  // verilator lint_off UNUSEDSIGNAL
  // Only the slot, block and second-edge flags matter here.
  logic unused_tags;
  assign unused_tags = ^{timeline.interval, timeline.first_block, timeline.last_block,
                         timeline.first_interval};
  // verilator lint_on UNUSEDSIGNAL

  logic strobe_q, interval_start_q, last_interval_q, prepare_q, restart_q;

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) begin
      strobe_q         <= 1'b0;
      interval_start_q <= 1'b0;
      last_interval_q  <= 1'b0;
      prepare_q        <= 1'b0;
      restart_q        <= 1'b0;
    end else begin
      strobe_q         <= timeline.strobe;
      interval_start_q <= timeline.slot == 8'd0 && timeline.block == 8'd0;
      last_interval_q  <= timeline.last_interval;
      prepare_q        <= timeline.prepare;
      restart_q        <= timeline.restart;
    end

  // A prepare slot evaluates the restarted second's first interval, and
  // interval starts are ignored from then until the restart slot, which
  // evaluates interval 1 of the new second. The latch check is the same at
  // a prepare slot as at the first slot of a second's last interval.
  logic waiting, evaluate, latch_slot;

  always_comb begin
    evaluate   = 1'b0;
    latch_slot = 1'b0;
    if (strobe_q) begin
      if (prepare_q) begin
        evaluate   = 1'b1;
        latch_slot = 1'b1;
      end else if (interval_start_q && (!waiting || restart_q)) begin
        evaluate   = 1'b1;
        latch_slot = last_interval_q;
      end
    end
  end

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n)                                     waiting <= 1'b0;
    else if (strobe_q && prepare_q)                      waiting <= 1'b1;
    else if (strobe_q && interval_start_q && restart_q)  waiting <= 1'b0;

  // ---------------------------------------------------------------- evaluation stages
  // load: latch a newer model; round: round the delay and advance the
  // state; offset: subtract the lead; clamp: drive steer_next
  logic load_stage, round_stage, offset_stage, clamp_stage;

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) begin
      load_stage   <= 1'b0;
      round_stage  <= 1'b0;
      offset_stage <= 1'b0;
      clamp_stage  <= 1'b0;
    end else begin
      load_stage   <= evaluate;
      round_stage  <= load_stage;
      offset_stage <= round_stage;
      clamp_stage  <= offset_stage;
    end

  logic latch_q;

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) latch_q <= 1'b0;
    else             latch_q <= latch_slot;

  // ---------------------------------------------------------------- tracks
  for (genvar track = 0; track < TRACKS; track++) begin : g_track

    // commit handshake
    // committed[track] crosses from the ctrl domain unsynchronized. It is
    // held stable while commit_req differs from commit_ack, and it is only
    // sampled then, two synchronizer flops after the request toggled.
    logic         request_meta, request_sync;
    steer_model_t pending;
    logic         pending_new;
    logic         capture;

    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n) begin
        request_meta <= 1'b0;
        request_sync <= 1'b0;
      end else begin
        request_meta <= commit_req[track];
        request_sync <= request_meta;
      end

    assign capture = request_sync != commit_ack[track];

    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n) begin
        commit_ack[track] <= 1'b0;
        pending           <= '0;
      end else if (capture) begin
        commit_ack[track] <= request_sync;
        pending           <= committed[track];
      end

    // A commit in the same cycle as the latch is kept for the next latch.
    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n)                            pending_new <= 1'b0;
      else if (capture)                           pending_new <= 1'b1;
      else if (load_stage && latch_q)             pending_new <= 1'b0;

    // model state
    logic signed [39:0] tau, rho;
    logic signed [31:0] doppler, accel, doppler_rate;
    logic        [17:0] lead;
    logic        [15:0] sequence_number;

    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n) begin
        tau             <= '0;
        rho             <= '0;
        doppler         <= '0;
        accel           <= '0;
        doppler_rate    <= '0;
        lead            <= '0;
        sequence_number <= '0;
      end else if (load_stage && latch_q && pending_new) begin
        tau             <= pending.delay;
        rho             <= pending.delay_rate;
        doppler         <= pending.doppler;
        accel           <= pending.delay_accel;
        doppler_rate    <= pending.doppler_rate;
        lead            <= pending.lead;
        sequence_number <= pending.seq_num;
      end else if (round_stage) begin
        tau     <= tau + rho;
        rho     <= rho + 40'(accel);
        doppler <= doppler + doppler_rate;
      end

    // window start
    // (tau + 2^15) >>> 16 is tau[39:16] plus tau[15], which cannot overflow
    // in 25 bits; the difference with the lead needs 26.
    logic signed [24:0] rounded;
    logic signed [25:0] offset;
    logic signed [31:0] doppler_out, doppler_held;
    logic        [15:0] sequence_out, sequence_held;

    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n) begin
        rounded       <= '0;
        offset        <= '0;
        doppler_out   <= '0;
        doppler_held  <= '0;
        sequence_out  <= '0;
        sequence_held <= '0;
      end else begin
        if (round_stage) begin
          rounded      <= 25'($signed(tau[39:16])) + 25'(tau[15]);
          doppler_out  <= doppler;
          sequence_out <= sequence_number;
        end
        if (offset_stage) begin
          offset        <= 26'(rounded) - $signed({8'd0, lead});
          doppler_held  <= doppler_out;
          sequence_held <= sequence_out;
        end
      end

    logic [17:0] window;

    assign window = (offset < 26'sd0)       ? '0 :
                    (offset > WINDOW_LIMIT) ? 18'(WINDOW_MAX) : offset[17:0];

    steer_t result;

    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n)      result <= '0;
      else if (clamp_stage) result <= {window, doppler_held, sequence_held};

    assign steer_next[track] = result;
  end

endmodule
