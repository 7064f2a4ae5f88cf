// ============================================================================
// snapshot.sv -- PPS-tagged raw snapshot of all eight beams
// ============================================================================

module snapshot
  import irc_pkg::*;
(
  input  logic          corr_clk,
  input  logic          corr_rst_n,
  // the shift fields are applied by the power detection, not here
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t    frame_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   second,
  input  logic          direct_strobe,
  input  sample_t [3:0] direct,
  input  sample_t [3:0] reflected,

  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  input  logic          arm,
  input  logic          cancel = 1'b0,
  input  logic [31:0]   arm_second,
  input  logic [31:0]   arm_offset,
  output logic          armed,
  output logic          done,
  output logic          missed,
  output logic [7:0]    status,
  input  logic          read,
  input  logic [12:0]   read_address,
  output logic [31:0]   read_data
);

  localparam int SLOTS       = 4096;
  localparam int LAST_WRITE  = SLOTS + REFL_OFFSET - 1;

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  // Active high, so synth_ecp5 maps each flop's reset straight onto its
  // TRELLIS_FF. Each copy drives fewer than 64 flip-flops.
  (* keep *) logic corr_reset;
  (* keep *) logic ctrl_reset;

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) corr_reset <= 1'b1;
    else             corr_reset <= 1'b0;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) ctrl_reset <= 1'b1;
    else             ctrl_reset <= 1'b0;

  // ==========================================================================
  // Control domain
  // ==========================================================================

  logic        request, acknowledge;
  logic [1:0]  acknowledge_sync;
  logic [31:0] held_second, held_offset;
  logic        result_missed;
  logic [7:0]  result_status;

  wire accept = arm && !armed;

  // The acknowledge synchronizer resets high, so a request waits until the
  // corr side is seen idle after a ctrl reset.
  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) acknowledge_sync <= 2'b11;
    else            acknowledge_sync <= {acknowledge_sync[0], acknowledge};

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      armed   <= 1'b0;
      done    <= 1'b0;
      missed  <= 1'b0;
      status  <= '0;
      request <= 1'b0;
    end else if (accept) begin
      armed  <= 1'b1;
      done   <= 1'b0;
      missed <= 1'b0;
      status <= '0;
    end else if (request && acknowledge_sync[1]) begin
      armed   <= 1'b0;
      done    <= !result_missed;
      missed  <= result_missed;
      status  <= result_status;
      request <= 1'b0;
    end else if (armed && cancel) begin
      armed   <= 1'b0;
      request <= 1'b0;
    end else if (armed && !request && !acknowledge_sync[1]) begin
      request <= 1'b1;
    end

  // held while armed, so stable whenever request is high
  always_ff @(posedge ctrl_clk)
    if (accept) begin
      held_second <= arm_second;
      held_offset <= arm_offset;
    end

  // ==========================================================================
  // Correlator domain
  // ==========================================================================

  // ---------------------------------------------------------------- request
  logic [1:0] request_sync;

  always_ff @(posedge corr_clk or posedge corr_reset)
    if (corr_reset) request_sync <= '0;
    else            request_sync <= {request_sync[0], request};

  wire requested = request_sync[1];

  // A request that is still up when the synchronizer has refilled after a
  // corr reset was made against the count before the reset, so it is
  // answered as missed rather than matched against the restarted count.
  logic [1:0] refilled;
  logic       stale;

  always_ff @(posedge corr_clk or posedge corr_reset)
    if (corr_reset) begin
      refilled <= '0;
      stale    <= 1'b1;
    end else begin
      refilled <= {refilled[0], 1'b1};
      if (refilled[1] && !requested)
        stale <= 1'b0;
    end

  // ---------------------------------------------------------------- period
  // P = 200 x COH_BLOCKS x SEC_INTERVALS by shift and add, redone every 11
  // cycles, so the clamp is ready long before the capture needs it.
  // The frame fields come from across the device, so they are registered
  // before the clamp. The clamp's compares, the first sum of the scaled
  // block count and the scaled count itself each take a register stage of
  // their own, a few cycles of latency on values that change only with a
  // frame write.
  logic [7:0]  frame_blocks, blocks, blocks_held;
  logic [9:0]  frame_intervals, intervals, multiplier;
  logic        blocks_low, blocks_high, intervals_low, intervals_high;
  logic [25:0] blocks_partial, scaled_blocks, multiplicand, product, period;
  logic [3:0]  step;

  always_ff @(posedge corr_clk) begin
    frame_blocks    <= frame_cfg.coh_blocks;
    frame_intervals <= frame_cfg.sec_intervals;
    blocks_low      <= frame_cfg.coh_blocks < 8'd8;
    blocks_high     <= frame_cfg.coh_blocks > 8'd200;
    intervals_low   <= frame_cfg.sec_intervals < 10'd2;
    intervals_high  <= frame_cfg.sec_intervals > 10'd1000;

    blocks    <= blocks_low ? 8'd8 : blocks_high ? 8'd200 : frame_blocks;
    intervals <= intervals_low ? 10'd2 : intervals_high ? 10'd1000 : frame_intervals;

    blocks_partial <= 26'({blocks, 7'd0}) + 26'({blocks, 6'd0});
    blocks_held    <= blocks;
    scaled_blocks  <= blocks_partial + 26'({blocks_held, 3'd0});
  end

  always_ff @(posedge corr_clk or posedge corr_reset)
    if (corr_reset) step <= '0;
    else            step <= (step == 4'd10) ? 4'd0 : step + 4'd1;

  always_ff @(posedge corr_clk)
    if (step == 4'd0) begin
      multiplicand <= scaled_blocks;
      multiplier   <= intervals;
      product      <= '0;
      period       <= product;
    end else begin
      if (multiplier[0]) product <= product + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end

  // ---------------------------------------------------------------- arm
  typedef enum logic [2:0] {IDLE, CHECK, WAIT, CAPTURE, ANSWER} state_t;

  state_t      state;
  logic [31:0] target_second, target_offset;
  logic [25:0] first_slot, skip;
  logic [12:0] position;
  logic [7:0]  invalid;
  logic        skip_done, position_last, finish;

  wire reached = second >= target_second;

  // offset clamped to 0 to P - 1
  always_ff @(posedge corr_clk)
    first_slot <= (target_offset >= {6'd0, period}) ? period - 26'd1 : target_offset[25:0];

  always_ff @(posedge corr_clk or posedge corr_reset)
    if (corr_reset) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (requested) state <= CHECK;

        CHECK:
          if (!requested) begin
            state <= IDLE;
          end else if (reached || stale) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state <= WAIT;
          end

        // the first strobe that sees the new second carries slot B - 1
        WAIT:
          if (!requested)                     state <= IDLE;
          else if (direct_strobe && reached) state <= CAPTURE;

        CAPTURE:
          if (!requested) begin
            state <= IDLE;
          end else if (direct_strobe && skip_done && position_last) begin
            state <= ANSWER;
          end

        // after a capture the acknowledge rises with the result, a cycle later
        ANSWER:
          if (!requested) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end else begin
            acknowledge <= 1'b1;
          end

        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge corr_clk)
    if (state == IDLE) begin
      target_second <= held_second;
      target_offset <= held_offset;
    end

  // ---------------------------------------------------------------- capture
  logic direct_write, reflected_write;
  logic [11:0] direct_row, reflected_row;
  logic [31:0] direct_word, reflected_word;
  logic [3:0]  direct_invalid, reflected_invalid;

  always_comb
    for (int beam = 0; beam < 4; beam++) begin
      direct_invalid[beam]    = !direct[beam].valid;
      reflected_invalid[beam] = !reflected[beam].valid;
    end

  // The skip and position tests are kept as flags, so the slot take is one
  // LUT from registers.
  wire take_slot = state == CAPTURE && direct_strobe && skip_done;

  always_ff @(posedge corr_clk) begin
    if (state == WAIT) begin
      skip          <= first_slot;
      skip_done     <= first_slot == '0;
      position      <= '0;
      position_last <= 1'b0;
      invalid       <= '0;
    end else if (state == CAPTURE && direct_strobe) begin
      if (!skip_done) begin
        skip      <= skip - 26'd1;
        skip_done <= skip == 26'd1;
      end else begin
        position      <= position + 13'd1;
        position_last <= position == 13'(LAST_WRITE - 1);
        if (position < 13'(SLOTS))       invalid[3:0] <= invalid[3:0] | direct_invalid;
        if (position >= 13'(REFL_OFFSET)) invalid[7:4] <= invalid[7:4] | reflected_invalid;
      end
    end

    direct_write    <= take_slot && position < 13'(SLOTS);
    reflected_write <= take_slot && position >= 13'(REFL_OFFSET);
    direct_row      <= position[11:0];
    reflected_row   <= position[11:0] - 12'(REFL_OFFSET);
    for (int beam = 0; beam < 4; beam++) begin
      direct_word[8*beam +: 8]    <= direct[beam].valid    ? {direct[beam].i, direct[beam].q}       : 8'd0;
      reflected_word[8*beam +: 8] <= reflected[beam].valid ? {reflected[beam].i, reflected[beam].q} : 8'd0;
    end
  end

  // Held from the acknowledge until the next request is taken. No reset,
  // so a corr reset just after the acknowledge cannot change a result that
  // the ctrl side may already be taking. The status is taken a cycle after
  // the last slot, when invalid holds that slot too.
  always_ff @(posedge corr_clk)
    finish <= take_slot && position_last;

  always_ff @(posedge corr_clk)
    if (state == CHECK) begin
      result_missed <= reached || stale;
      result_status <= '0;
    end else if (finish) begin
      result_missed <= 1'b0;
      result_status <= invalid;
    end

  snap_ram buffer (
    .corr_clk,
    .direct_write,
    .direct_row,
    .direct_word,
    .reflected_write,
    .reflected_row,
    .reflected_word,
    .ctrl_clk,
    .read,
    .read_address,
    .read_data
  );

endmodule
