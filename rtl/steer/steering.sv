// ============================================================================
// steering.sv -- steering model store, latch and per-interval evaluation
// ============================================================================

module steering
  import irc_pkg::timeline_t, irc_pkg::steer_t, irc_pkg::TRACKS, irc_pkg::WINDOW_MAX;
(
  input  logic         corr_clk,
  input  logic         corr_rst_n,
  input  timeline_t    timeline,
  input  logic         ctrl_clk,
  input  logic [3:0]   model_write,
  input  logic [4:0]   model_addr  [TRACKS],
  input  logic [31:0]  model_data  [TRACKS],
  input  logic [1:0]   commit_bank [TRACKS],
  input  logic [3:0]   commit_req,
  output logic [3:0]   commit_ack,
  input  logic         relatch,
  output steer_t       steer_next  [TRACKS]
);

  localparam logic signed [25:0] WINDOW_LIMIT = 26'(WINDOW_MAX);

  // ---------------------------------------------------------------- tracks
  // Each track decodes the timeline in its own kept registers.
  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    (* keep *) logic track_reset;
    (* keep *) logic strobe_q, interval_start_q, last_interval_q, prepare_q, restart_q;

    (* keep *)
    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset) begin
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

    (* keep *)
    always_ff @(posedge corr_clk or negedge corr_rst_n)
      if (!corr_rst_n) track_reset <= 1'b1;
      else             track_reset <= 1'b0;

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

    (* keep *)
    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset)                                     waiting <= 1'b0;
      else if (strobe_q && prepare_q)                      waiting <= 1'b1;
      else if (strobe_q && interval_start_q && restart_q)  waiting <= 1'b0;

    // ------------------------------------------------------------ model store
    // Four banks of eight words in distributed RAM, written by the host on
    // ctrl_clk and read here without a clock. The host fills a bank before
    // it names it with commit_req and never rewrites the bank named last or
    // the one before it, so every word read here is stable.
    logic [31:0] store [32];
    logic [4:0]  store_read;
    logic [31:0] store_word;

    // Bank 0 is named at configuration, so it holds the zero model then.
    initial for (int i = 0; i < 32; i++) store[i] = '0;

    always_ff @(posedge ctrl_clk)
      if (model_write[track])
        store[model_addr[track]] <= model_data[track];

    assign store_word = store[store_read];

    // ------------------------------------------------------------ evaluation stages
    // stage[0] to stage[7] read model words 0 to 7 into a register, stage[1]
    // to stage[8] load them, stage[9] rounds the delay and advances the
    // state, stage[10] subtracts the lead and stage[11] clamps. An
    // evaluation that arrives while one runs starts when it ends, which is
    // still within the slot's interval.
    (* keep *) logic [11:0] stage;
    logic        start, busy, defer, again, again_latch, loading;
    logic        latch_now, load, clearing;

    assign busy    = stage != '0;
    assign start   = !busy && (evaluate || again || clearing);
    assign defer   = evaluate && (busy || again || clearing);
    assign loading = stage[7:0] != '0;

    assign latch_now = again ? again_latch : latch_slot;

    // commit handshake
    // The bank name crosses from the ctrl domain unsynchronized. It is held
    // stable while commit_req differs from commit_ack and only sampled
    // then, two synchronizer flops after the request toggled. A commit is
    // not taken while a latch reads the store, so the bank being read
    // stays the pending one.
    //
    // In the third cycle after a reset, once request_sync holds the far
    // toggle, the named bank is taken as pending whatever the toggles show,
    // so the last committed model is latched again without the host. A name
    // that changes in that cycle comes with a toggle that is captured later.
    logic       request_meta, request_sync;
    logic       acknowledge;
    logic       capture, resume;
    logic [1:0] settle;
    logic       pending_new;
    logic [1:0] pending_bank;

    // A relock keeps this unit out of its reset, and relatch takes the bank
    // named last as pending in the same way, so the latch that follows
    // reloads the model state.
    logic relatch_q;

    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset) relatch_q <= 1'b0;
      else             relatch_q <= relatch;

    assign resume  = settle == 2'd2 || relatch_q;
    assign capture = settle == 2'd3 && request_sync != acknowledge && !start && !loading;

    (* keep *)
    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset) begin
        request_meta <= 1'b0;
        request_sync <= 1'b0;
        settle       <= '0;
        acknowledge  <= 1'b0;
        pending_new  <= 1'b0;
      end else begin
        request_meta <= commit_req[track];
        request_sync <= request_meta;
        if (settle != 2'd3)
          settle <= settle + 1'b1;
        if (capture || resume) begin
          acknowledge <= request_sync;
          pending_new <= 1'b1;
        end else if (start && latch_now && !clearing) begin
          pending_new <= 1'b0;
        end
      end

    assign commit_ack[track] = acknowledge;

    always_ff @(posedge corr_clk)
      if (capture || resume)
        pending_bank <= commit_bank[track];

    // sequencer
    // After a reset the first pass loads zeros, which gives the all-zero
    // model and a zero result without a reset on the datapath.
    (* keep *)
    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset) begin
        stage       <= '0;
        again       <= 1'b0;
        again_latch <= 1'b0;
        load        <= 1'b1;
        clearing    <= 1'b1;
      end else begin
        stage <= {stage[10:0], start};

        if (defer) begin
          again       <= 1'b1;
          again_latch <= latch_slot;
        end else if (start) begin
          again <= 1'b0;
        end

        // a pass loads the store's words at a latch and zeros while clearing
        if (start)
          load <= clearing || (latch_now && pending_new);

        if (stage[11])
          clearing <= 1'b0;
      end

    // the store address counts with the stages, so it comes from a register
    logic [2:0] word_index;

    always_ff @(posedge corr_clk)
      if (start) word_index <= 3'd0;
      else       word_index <= word_index + 1'b1;

    assign store_read = {pending_bank, word_index};

    // model state
    // The store word is registered before it loads a field, and the three
    // sums are registered every cycle, so each state register takes either
    // a registered word or a registered sum. The sums of the cycle before
    // the advance see every field of a latch already loaded.
    logic signed [39:0] tau, rho, tau_sum, rho_sum;
    logic signed [31:0] doppler, accel, doppler_rate, doppler_sum;
    logic        [17:0] lead;
    logic        [15:0] sequence_number;
    logic        [31:0] word;

    always_ff @(posedge corr_clk)
      word <= clearing ? 32'h0 : store_word;

    always_ff @(posedge corr_clk) begin
      tau_sum     <= tau + rho;
      rho_sum     <= rho + 40'(accel);
      doppler_sum <= doppler + doppler_rate;
    end

    // advance enables
    // Each state register and the output stage take their own copy of
    // stage[9], so no enable drives more than about eighty loads.
    (* keep *) logic advance_tau, advance_rho, advance_doppler, advance_result;

    (* keep *)
    always_ff @(posedge corr_clk or posedge track_reset)
      if (track_reset) begin
        advance_tau     <= 1'b0;
        advance_rho     <= 1'b0;
        advance_doppler <= 1'b0;
        advance_result  <= 1'b0;
      end else begin
        advance_tau     <= stage[8];
        advance_rho     <= stage[8];
        advance_doppler <= stage[8];
        advance_result  <= stage[8];
      end

    always_ff @(posedge corr_clk) begin
      if (advance_tau) begin
        tau <= tau_sum;
      end else begin
        if (load && stage[1]) tau[31:0]  <= word;
        if (load && stage[2]) tau[39:32] <= word[7:0];
      end

      if (advance_rho) begin
        rho <= rho_sum;
      end else begin
        if (load && stage[3]) rho[31:0]  <= word;
        if (load && stage[4]) rho[39:32] <= word[7:0];
      end

      if (advance_doppler)
        doppler <= doppler_sum;
      else if (load && stage[6])
        doppler <= word;

      if (load && stage[2]) sequence_number <= word[31:16];
      if (load && stage[5]) accel           <= word;
      if (load && stage[7]) doppler_rate    <= word;
      if (load && stage[8]) lead            <= word[17:0];
    end

    // window start
    // (tau + 2^15) >>> 16 is tau[39:16] plus tau[15], which cannot overflow
    // in 25 bits; the difference with the lead needs 26.
    logic signed [24:0] rounded;
    logic signed [25:0] offset;
    logic        [17:0] window;
    steer_t             result;

    assign window = (offset < 26'sd0)       ? '0 :
                    (offset > WINDOW_LIMIT) ? 18'(WINDOW_MAX) : offset[17:0];

    // The Doppler and sequence fields are written two cycles before the
    // window. The delay line samples the result only at the first slot of
    // the next interval.
    always_ff @(posedge corr_clk) begin
      if (advance_result) begin
        rounded        <= 25'($signed(tau[39:16])) + 25'(tau[15]);
        result.doppler <= doppler;
        result.seq_num <= sequence_number;
      end
      if (stage[10])
        offset <= 26'(rounded) - $signed({8'd0, lead});
      if (stage[11])
        result.window <= window;
    end

    assign steer_next[track] = result;
  end

  // verilator lint_off UNUSEDSIGNAL
  // Only the slot, block and second-edge flags matter here.
  logic unused_tags;
  assign unused_tags = ^{timeline.interval, timeline.first_block, timeline.last_block,
                         timeline.first_interval, timeline.tag};
  // verilator lint_on UNUSEDSIGNAL

endmodule
