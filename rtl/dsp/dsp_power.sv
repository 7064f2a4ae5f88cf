// ============================================================================
// dsp_power.sv -- power detection, map buffers, header and host port
// ============================================================================

module dsp_power #(
  parameter  int TRACK      = 0,
  parameter  int LAGS       = 128,
  localparam int LAG_BITS   = $clog2(LAGS),
  localparam int ENTRY_BITS = LAG_BITS + 2
) (
  input  logic                      corr_clk,
  input  logic                      corr_rst_n,
  input  logic                      ctrl_clk,
  input  logic                      ctrl_rst_n,

  input  logic                      request_valid,
  input  logic                      request_pass,
  input  logic                      request_first,
  input  logic                      request_complete,
  input  logic                      request_partial,
  input  logic                      request_skip,
  input  logic                      request_bank,
  input  logic                      request_extra,
  output logic                      request_pop,

  input  logic [17:0]               record_window,
  input  logic [31:0]               record_doppler,
  input  logic [15:0]               record_seq,
  input  logic [7:0]                record_coh_blocks,
  input  logic [9:0]                record_sec_intervals,
  input  logic [4:0]                record_pre_shift,
  input  logic [4:0]                record_post_shift,

  output logic [1:0]                pass_busy,
  input  logic                      status_write,
  input  logic                      status_relock,
  input  logic [31:0]               status_tag,
  input  logic                      status_update,
  input  logic                      path_update,
  input  logic                      pair_rst_n,

  output logic [ENTRY_BITS-1:0]     pass_addr,
  input  logic [47:0]               pass_data [8],

  input  irc_pkg::align_status_t    align_status,
  input  irc_pkg::path_status_t     path_status,

  input  logic                      map_rd,
  input  logic [11:0]               map_addr,
  output logic [31:0]               map_data
);

  localparam int BIN_BITS      = LAG_BITS + 4;
  localparam int MAP_BINS      = LAGS << 4;
  localparam int SETTLE_CYCLES = 14;
  localparam int PIPE_STAGES   = 12;

  typedef enum logic [2:0] {IDLE, SETTLE, RUN, DRAIN, HEADER, SWAP} state_t;

  // ============================================================================
  // Sequencing
  // ============================================================================

  state_t                state;
  logic [BIN_BITS-1:0]   bin;
  logic                  bin_phase;
  logic [3:0]            wait_count;
  logic                  run_bank, run_complete, run_launched, run_extra;
  logic [PIPE_STAGES-1:0] stage_valid;
  logic                  host_sel;

  // ---------------------------------------------------------------- map state
  logic [17:0]           map_window;
  logic [31:0]           map_doppler;
  logic [15:0]           map_seq;
  logic [7:0]            map_coh_blocks;
  logic [9:0]            map_sec_intervals;
  logic [4:0]            map_pre_shift, map_post_shift;
  logic                  map_fresh, map_partial;
  logic [31:0]           saturations;

  logic                  launch, last_bin;
  logic                  header_write;
  logic                  store_ready;

  assign request_pop = (state == IDLE) && request_valid;
  assign launch      = (state == RUN) && !bin_phase;
  assign last_bin    = (bin == BIN_BITS'(MAP_BINS - 1));

  // a pass reads its coherent bank until the pipeline drains
  assign pass_busy   = (state == SETTLE || state == RUN || state == DRAIN) ? {run_bank, !run_bank} : 2'b00;

  // ---------------------------------------------------------------- local resets
  // Each copy releases one edge after its domain's reset. Only the state,
  // the flags, the valid bits and the saturation count are reset; the
  // other sequencing registers are loaded before the state that reads them.
  logic reset_corr, reset_ctrl;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) reset_corr <= 1'b1;
    else             reset_corr <= 1'b0;

  (* keep *)
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) reset_ctrl <= 1'b1;
    else             reset_ctrl <= 1'b0;

  // ---------------------------------------------------------------- state and flags
  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr) begin
      state       <= IDLE;
      map_fresh   <= 1'b0;
      map_partial <= 1'b0;
    end else begin
      case (state)
        IDLE: if (request_valid) begin
          if (request_first) map_fresh <= 1'b1;
          map_partial <= (map_partial && !request_first) || request_partial
                      || (request_pass && request_skip);
          if (request_pass && !request_skip) state <= SETTLE;
          else if (request_complete)         state <= DRAIN;
        end

        SETTLE: if (wait_count == 4'(SETTLE_CYCLES - 1)) state <= RUN;

        RUN: if (launch && last_bin) state <= DRAIN;

        DRAIN: if (stage_valid == '0 && (store_ready || !run_complete)) begin
          if (run_launched) map_fresh <= 1'b0;
          if (run_complete) state <= HEADER;
          else              state <= IDLE;
        end

        HEADER: if (wait_count == 4'd15) state <= SWAP;

        SWAP: if (!header_write) begin
          map_partial <= 1'b0;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------- sequencing
  always_ff @(posedge corr_clk) begin
    case (state)
      IDLE: if (request_valid) begin
        run_bank     <= request_bank;
        run_complete <= request_complete;
        run_extra    <= request_extra;
        run_launched <= 1'b0;
        wait_count   <= '0;
      end

      SETTLE: begin
        wait_count <= wait_count + 4'd1;
        bin        <= '0;
        bin_phase  <= 1'b0;
      end

      RUN: begin
        bin_phase <= !bin_phase;
        if (launch) begin
          run_launched <= 1'b1;
          bin          <= bin + 1'b1;
        end
      end

      DRAIN: if (stage_valid == '0) wait_count <= '0;

      HEADER: wait_count <= wait_count + 4'd1;

      default: ;
    endcase
  end

  // ---------------------------------------------------------------- map record
  // The record of a first request is taken one cycle after its pop, from a
  // registered enable, and the record inputs then hold the popped entry.
  // The pass reads the shifts no sooner than SETTLE, the header later.
  // Three kept copies of the enable each load about 32 registers.
  (* keep *) logic [2:0] map_load;

  for (genvar copy = 0; copy < 3; copy++) begin : g_map_load
    (* keep *)
    always_ff @(posedge corr_clk or posedge reset_corr)
      if (reset_corr) map_load[copy] <= 1'b0;
      else            map_load[copy] <= request_pop && request_first;
  end

  always_ff @(posedge corr_clk) begin
    if (map_load[0]) begin
      map_window        <= record_window;
      map_seq           <= record_seq;
    end
    if (map_load[1]) begin
      map_doppler       <= record_doppler;
    end
    if (map_load[2]) begin
      map_coh_blocks    <= record_coh_blocks;
      map_sec_intervals <= record_sec_intervals;
      map_pre_shift     <= record_pre_shift;
      map_post_shift    <= record_post_shift;
    end
  end

  // ============================================================================
  // Pass pipeline, one bin every two cycles
  // ============================================================================

  logic run_first;

  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr) stage_valid <= '0;
    else            stage_valid <= {stage_valid[PIPE_STAGES-2:0], launch};
  end

  always_ff @(posedge corr_clk) begin
    if (state == SETTLE) run_first <= map_fresh;
  end

  // ---------------------------------------------------------------- stage bins
  // Bins are launched in order from zero, so the bin in a stage is the count
  // of launches that have passed it. One counter per stage that uses its
  // bin replaces a 12-stage bin pipeline. A counter differs from the
  // pipeline only in the first cycles of SETTLE, when no stage is valid.
  logic [3:0]          select_bin;
  logic [BIN_BITS-1:0] read_bin, write_bin;

  always_ff @(posedge corr_clk) begin
    if (state == SETTLE) begin
      select_bin <= '0;
      read_bin   <= '0;
      write_bin  <= '0;
    end else begin
      select_bin <= select_bin + 4'(stage_valid[2]);
      read_bin   <= read_bin + BIN_BITS'(stage_valid[4]);
      write_bin  <= write_bin + BIN_BITS'(stage_valid[9]);
    end
  end

  // ---------------------------------------------------------------- coherent read
  // Bin (k, b) sits in lane b / 4 at entry 4 k + b mod 4.
  always_ff @(posedge corr_clk) begin
    pass_addr <= {bin[BIN_BITS-1:4], bin[1:0]};
  end

  // ---------------------------------------------------------------- lane and bank select
  logic signed [23:0] coherent_i, coherent_q;

  always_ff @(posedge corr_clk) begin
    {coherent_i, coherent_q} <= pass_data[{select_bin[3:2], run_bank}];
  end

  // ---------------------------------------------------------------- pre-shift
  logic signed [23:0] shifted_i, shifted_q;

  always_ff @(posedge corr_clk) begin
    shifted_i <= coherent_i >>> map_pre_shift;
    shifted_q <= coherent_q >>> map_pre_shift;
  end

  // ---------------------------------------------------------------- saturate to 18 bits
  logic signed [17:0] limited_i, limited_q;
  logic               clipped_i, clipped_q;

  function automatic logic signed [17:0] saturate18(input logic signed [23:0] value);
    if (value > 24'sd131071)       return 18'sd131071;
    else if (value < -24'sd131072) return -18'sd131072;
    else                           return value[17:0];
  endfunction

  always_ff @(posedge corr_clk) begin
    limited_i <= saturate18(shifted_i);
    limited_q <= saturate18(shifted_q);
    clipped_i <= (shifted_i[23:17] != {7{shifted_i[17]}});
    clipped_q <= (shifted_q[23:17] != {7{shifted_q[17]}});
  end

  // ---------------------------------------------------------------- squares
  logic signed [35:0] square_i, square_q, square_term_i, square_term_q;

  always_ff @(posedge corr_clk) begin
    square_i      <= limited_i * limited_i;
    square_q      <= limited_q * limited_q;
    square_term_i <= square_i;
    square_term_q <= square_q;
  end

  // ---------------------------------------------------------------- post-shift
  logic [35:0] power_sum, power;

  // The sum stage takes the 16-bit step of the post-shift.
  always_ff @(posedge corr_clk) begin
    power_sum <= (36'(square_term_i) + 36'(square_term_q)) >> {map_post_shift[4], 4'd0};
    power     <= power_sum >> map_post_shift[3:0];
  end

  // ---------------------------------------------------------------- map buffers
  logic [BIN_BITS-1:0] map_read_addr, map_write_addr, map_port_addr;
  logic                map_write;
  logic [31:0]         map_write_data;
  logic [31:0]         map_read_data [2];
  logic [31:0]         map_selected, map_previous;
  logic [36:0]         total;
  logic                total_clipped;
  logic [31:0]         host_data [2];
  logic                host_select;
  logic [BIN_BITS-1:0] host_word;

  // A bin is read at an even cycle of the pass and written at an odd one, so
  // the shared port never carries a read and a write in the same cycle.
  assign map_port_addr = map_write ? map_write_addr : map_read_addr;
  assign host_word     = map_addr[BIN_BITS-1:0] - BIN_BITS'(16);

  for (genvar m = 0; m < 2; m++) begin : g_map
    dsp_map_ram #(
      .DEPTH      (MAP_BINS),
      .ADDR_WIDTH (BIN_BITS)
    ) u_ram (
      .corr_clk     (corr_clk),
      .write_enable (map_write && host_sel != 1'(m)),
      .addr         (map_port_addr),
      .write_data   (map_write_data),
      .read_data    (map_read_data[m]),
      .ctrl_clk     (ctrl_clk),
      .host_read    (map_rd),
      .host_addr    (host_word),
      .host_data    (host_data[m])
    );
  end

  always_ff @(posedge corr_clk) begin
    map_read_addr <= read_bin;
    map_selected  <= host_sel ? map_read_data[0] : map_read_data[1];
    map_previous  <= map_selected;
  end

  assign total = run_first ? 37'(power) : 37'(power) + 37'(map_previous);

  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr) map_write <= 1'b0;
    else            map_write <= stage_valid[9];
  end

  always_ff @(posedge corr_clk) begin
    map_write_addr <= write_bin;
    total_clipped  <= (total[36:32] != 5'd0);
    map_write_data <= (total[36:32] != 5'd0) ? 32'hffff_ffff : total[31:0];
  end

  // ---------------------------------------------------------------- saturation count
  logic [1:0] count_step;

  assign count_step = ((stage_valid[5] && clipped_i) ? 2'd1 : 2'd0)
                    + ((stage_valid[5] && clipped_q) ? 2'd1 : 2'd0)
                    + ((map_write && total_clipped)  ? 2'd1 : 2'd0);

  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr)                        saturations <= '0;
    else if (map_load[2])                  saturations <= '0;
    else                                   saturations <= saturations + 32'(count_step);
  end

  // ============================================================================
  // Header
  // ============================================================================

  logic [12:1] flags;
  logic        flagged;
  logic [5:0]  header_addr;
  logic [31:0] header_data;
  (* ram_style = "distributed" *)
  logic [31:0] header_store [48];

  initial for (int i = 0; i < 48; i++) header_store[i] = '0;

  // ---------------------------------------------------------------- second history
  // The status inputs come from units across the device and describe the
  // last second to end, which a restart or a relock reset can replace
  // before that second's map completes. Each second's status is therefore
  // kept from its end, the alignment's part at its update and the SRAM
  // path's part at its own, 32 slots later. Updates of the two come in
  // pairs, in order, and a corr reset drops pairs that it cut.
  localparam int ALIGN_BITS = $bits(irc_pkg::align_status_t);
  localparam int PATH_BITS  = $bits(irc_pkg::path_status_t);

  irc_pkg::align_status_t live_align;
  irc_pkg::path_status_t  live_path;
  logic                   live_update, live_path_update;
  logic [ALIGN_BITS-1:0]  history_align [16];
  logic [PATH_BITS+7:0]   history_path  [16];
  logic [7:0]             pair_tag      [4];
  logic [2:0]             pair_in, pair_out;
  logic                   pair_reset;
  logic [15:0]            align_valid, path_valid;

  always_ff @(posedge corr_clk) begin
    live_align       <= align_status;
    live_path        <= path_status;
    live_update      <= status_update;
    live_path_update <= path_update;
  end

  (* keep *)
  always_ff @(posedge corr_clk or negedge pair_rst_n)
    if (!pair_rst_n) pair_reset <= 1'b1;
    else             pair_reset <= 1'b0;

  // entries written before a corr reset are never looked up again
  always_ff @(posedge corr_clk or posedge pair_reset) begin
    if (pair_reset) begin
      pair_in     <= '0;
      pair_out    <= '0;
      align_valid <= '0;
      path_valid  <= '0;
    end else begin
      if (live_update) begin
        pair_in                              <= pair_in + 3'd1;
        align_valid[live_align.second[3:0]]  <= 1'b1;
      end
      if (live_path_update && pair_in != pair_out) begin
        pair_out                                  <= pair_out + 3'd1;
        path_valid[pair_tag[pair_out[1:0]][3:0]]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge corr_clk) begin
    if (live_update) begin
      history_align[live_align.second[3:0]] <= live_align;
      pair_tag[pair_in[1:0]]                <= live_align.second[7:0];
    end
    if (live_path_update && pair_in != pair_out)
      history_path[pair_tag[pair_out[1:0]][3:0]] <= {pair_tag[pair_out[1:0]], live_path};
  end

  // synthesis translate_off
  always_ff @(posedge corr_clk)
    if (live_update && pair_in - pair_out == 3'd4)
      $error("dsp_power: more than four status updates wait for their path update");
  // synthesis translate_on

  // ---------------------------------------------------------------- second status
  // Each completing request stores a copy for its header. The copy is its
  // own second's entry of the history, found by tag, or where that is
  // missing the live status, as for a second before the first acquisition.
  // A second closed by a relock takes its own tag and is reported as lost
  // reference. The copy is in place three cycles after the request, and a
  // header-only request waits in DRAIN for it.
  localparam int STATUS_BITS = ALIGN_BITS + PATH_BITS;

  irc_pkg::align_status_t found_align, status_align;
  irc_pkg::path_status_t  found_path, status_path;
  logic                   store_look, store_write, store_relock, look_relock;
  logic [31:0]            store_tag, look_tag;
  logic [1:0]             store_in, store_out;
  logic [STATUS_BITS-1:0] status_store [4];
  logic [3:0]             align_found, path_found;

  irc_pkg::align_status_t history_out;
  logic [PATH_BITS+7:0]   path_out;
  logic                   align_hit, path_hit;

  assign history_out = history_align[store_tag[3:0]];
  assign path_out    = history_path[store_tag[3:0]];

  always_ff @(posedge corr_clk) begin
    store_relock     <= status_relock;
    store_tag        <= status_tag;
    look_relock      <= store_relock;
    look_tag         <= store_tag;
    found_align      <= history_out;
    found_path       <= path_out[PATH_BITS-1:0];
  end

  // The tag compares are made on the history's outputs and kept as four
  // copies of each select, one per quarter of the copy's bits. The path's
  // part is taken only with the alignment's, and the two selects are
  // combined at the mux, so neither compare waits for the other.
  assign align_hit   = !store_relock && align_valid[store_tag[3:0]] && history_out.second[7:0] == store_tag[7:0];
  assign path_hit    = path_valid[store_tag[3:0]] && path_out[PATH_BITS+7:PATH_BITS] == store_tag[7:0];

  for (genvar copy = 0; copy < 4; copy++) begin : g_found
    (* keep *)
    always_ff @(posedge corr_clk) begin
      align_found[copy] <= align_hit;
      path_found[copy]  <= path_hit;
    end
  end

  logic [ALIGN_BITS-1:0]  chosen_align;
  logic [PATH_BITS-1:0]   chosen_path;
  irc_pkg::align_status_t copy_align;
  irc_pkg::path_status_t  copy_path;

  always_comb begin
    for (int b = 0; b < ALIGN_BITS; b++)
      chosen_align[b] = align_found[b % 4] ? found_align[b] : live_align[b];
    for (int b = 0; b < PATH_BITS; b++)
      chosen_path[b] = (align_found[b % 4] && path_found[b % 4]) ? found_path[b] : live_path[b];
  end

  always_comb begin
    copy_align = chosen_align;
    copy_path  = chosen_path;
    if (look_relock) begin
      copy_align.second                         = look_tag;
      copy_align.pps_state                      = irc_pkg::PPS_REFERENCE;
      copy_align.flags[irc_pkg::FLAG_REFERENCE] = 1'b1;
    end
  end

  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr) begin
      store_look  <= 1'b0;
      store_write <= 1'b0;
      store_ready <= 1'b0;
      store_in    <= '0;
      store_out   <= '0;
    end else begin
      store_look  <= status_write;
      store_write <= store_look;
      store_ready <= store_in != store_out;
      if (store_write)                      store_in  <= store_in + 2'd1;
      if (state == SWAP && !header_write)   store_out <= store_out + 2'd1;
    end
  end

  always_ff @(posedge corr_clk) begin
    if (store_write) status_store[store_in] <= {copy_align, copy_path};
    {status_align, status_path} <= status_store[store_out];
  end

  // ---------------------------------------------------------------- flags
  // The flags are sampled one cycle before their header word is written,
  // so the wide tests end in registers. The map state and the saturation
  // count are steady from the second HEADER cycle.
  always_ff @(posedge corr_clk) begin
    flags   <= {map_partial,
                saturations != '0,
                status_path.dropped != '0,
                (status_path.dir_invalid != '0) || (status_path.refl_invalid != '0),
                status_align.flags[irc_pkg::FLAG_PPS_MISSING:irc_pkg::FLAG_NOT_LOCKED]};
    flagged <= map_partial || (saturations != '0) || (status_path.dropped != '0)
            || (status_path.dir_invalid != '0) || (status_path.refl_invalid != '0)
            || (status_align.flags[irc_pkg::FLAG_PPS_MISSING:irc_pkg::FLAG_NOT_LOCKED] != '0);
  end

  always_ff @(posedge corr_clk or posedge reset_corr) begin
    if (reset_corr) header_write <= 1'b0;
    else             header_write <= (state == HEADER);
  end

  always_ff @(posedge corr_clk) begin
    header_addr <= run_extra ? {2'd2, wait_count} : {1'b0, !host_sel, wait_count};
    case (wait_count)
      4'd0:    header_data <= status_align.second;
      4'd1:    header_data <= {8'd0, status_align.pps_state, 2'd0, 2'(TRACK), map_seq};
      4'd2:    header_data <= {19'd0, flags, flagged};
      4'd3:    header_data <= status_path.dir_invalid;
      4'd4:    header_data <= status_path.refl_invalid;
      4'd5:    header_data <= status_path.dropped;
      4'd6:    header_data <= saturations;
      4'd7:    header_data <= {status_align.devcount_reflected, status_align.devcount_direct, 12'd0,
                               status_align.dev_reflected, status_align.dev_direct};
      4'd8:    header_data <= status_align.m2m_direct;
      4'd9:    header_data <= status_align.m2m_reflected;
      4'd10:   header_data <= {6'd0, map_sec_intervals, 8'd0, map_coh_blocks};
      4'd11:   header_data <= {19'd0, map_post_shift, 3'd0, map_pre_shift};
      4'd12:   header_data <= {14'd0, map_window};
      4'd13:   header_data <= map_doppler;
      default: header_data <= '0;
    endcase
    if (header_write) header_store[header_addr] <= header_data;
  end

  // ---------------------------------------------------------------- buffer swap
  // host_sel keeps its value through a corr reset, so the last complete map
  // stays readable; the bitstream and the simulation start it at zero.
  // A second that ends before the first acquisition after a reset carries
  // tag 0. Its map is closed but never swapped in, so the host keeps the
  // last tagged map until the first restarted second is complete.
  //
  // A map completed within SWAP_HOLD cycles of the previous swap is held and
  // swapped in at the next request's pop, before that request writes the
  // buffer, or when the hold runs out. The hold keeps its state through a
  // corr reset, as host_sel does, so a held map is still swapped in by the
  // first request after the release.
  //
  // The header-only map of a second that held no block writes a third
  // header set and is shown over the bins of the map before it, so no
  // request needs its buffer. Unless the hold has run out it is shown at the
  // second pop after it, or when the next map is due, which leaves the map
  // before it readable for about one interval.
  //
  // The selects change a cycle after the decision, from registers, because
  // their flip-flops sit beside the map port and the crossing, far from
  // the request queue. The first write of a popped request comes
  // SETTLE_CYCLES later.
  localparam int HOLD_BITS = 16;

  logic                 map_tagged;
  logic                 swap_due, swap_held, swap_release, swap_now;
  logic                 extra_due, extra_held, extra_release, extra_now, host_extra;
  logic                 extra_popped, swap_go, extra_go;
  logic [HOLD_BITS-1:0] since_swap;
  logic                 hold_over;

  // hold_over is since_swap == '1, registered, to keep the 16-bit compare
  // off the swap decision's path. The count restarts a cycle after the
  // swap, from a register, since no swap can follow within that cycle.
  assign swap_due      = (state == SWAP) && !header_write && map_tagged && !run_extra;
  assign extra_due     = (state == SWAP) && !header_write && map_tagged && run_extra;
  assign swap_release  = swap_held && (hold_over || request_pop);
  assign swap_now      = (swap_due && hold_over && !extra_held) || swap_release;
  assign extra_release = extra_held && (swap_due || (request_pop && extra_popped));
  assign extra_now     = (extra_due && hold_over) || extra_release;

  initial begin
    host_sel     = 1'b0;
    host_extra   = 1'b0;
    swap_held    = 1'b0;
    extra_held   = 1'b0;
    extra_popped = 1'b0;
    swap_go      = 1'b0;
    extra_go     = 1'b0;
    since_swap   = '1;
    hold_over    = 1'b1;
  end

  always_ff @(posedge corr_clk) begin
    if (state == HEADER && wait_count == 4'd0) map_tagged <= status_align.second != '0;

    swap_go  <= swap_now;
    extra_go <= extra_now;

    if (swap_go) begin
      host_sel   <= !host_sel;
      host_extra <= 1'b0;
    end else if (extra_go) begin
      host_extra <= 1'b1;
    end

    if (swap_due && (!hold_over || extra_held)) swap_held <= 1'b1;
    else if (swap_release)                       swap_held <= 1'b0;

    if (extra_due && !hold_over) extra_held <= 1'b1;
    else if (extra_release)      extra_held <= 1'b0;

    if (!extra_held)      extra_popped <= 1'b0;
    else if (request_pop) extra_popped <= 1'b1;

    if (swap_go || extra_go) begin
      since_swap <= '0;
      hold_over  <= 1'b0;
    end else if (!hold_over) begin
      since_swap <= since_swap + 1'b1;
      hold_over  <= since_swap == {{(HOLD_BITS-1){1'b1}}, 1'b0};
    end
  end

`ifndef SYNTHESIS
  int unsigned select_age;

  initial select_age = 1000;

  always_ff @(posedge corr_clk) begin
    if (hold_over != (since_swap == '1))
      $error("dsp_power: hold_over %0b with since_swap %0d", hold_over, since_swap);

    select_age <= swap_go ? 1 : (select_age < 1000 ? select_age + 1 : select_age);
    if (map_write && select_age < SETTLE_CYCLES + PIPE_STAGES - 1)
      $error("dsp_power: buffer written %0d cycles after the swap", select_age);
  end
`endif

  // ============================================================================
  // Host read port (ctrl_clk)
  // ============================================================================

  // Clock crossing: host_sel and host_extra enter the ctrl domain through
  // two flops each. The header set and the bins a read uses both follow
  // host_select, so they switch together. A swap after a header-only map
  // changes both selects, and a read in the ctrl cycle between them takes
  // the third header set over the new bins. Header words are written at
  // least two corr cycles before the swap, and the buffer given up by the
  // host is first written no sooner than SETTLE_CYCLES + PIPE_STAGES - 1
  // corr cycles after it, longer than the synchronizer's three ctrl cycles. A host read that straddles a swap mixes
  // two maps and sees different tags in the header and the trailer.
  logic       select_meta;
  logic       extra_meta, extra_select;
  logic       read_pending;
  logic [11:0] read_word;
  logic       read_select;
  logic [31:0] read_header;

  // The synchronizer is left out of the ctrl reset, so a read in the first
  // cycle after that reset already sees the current buffer.
  initial {select_meta, host_select, extra_meta, extra_select} = 4'b0000;

  always_ff @(posedge ctrl_clk) begin
    select_meta  <= host_sel;
    host_select  <= select_meta;
    extra_meta   <= host_extra;
    extra_select <= extra_meta;
  end

  // read_pending leaves reset with the copy, so a read in the first ctrl
  // cycle after the release is served. map_data follows one edge later.
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) read_pending <= 1'b0;
    else             read_pending <= map_rd;
  end

  always_ff @(posedge ctrl_clk) begin
    if (map_rd) begin
      read_word   <= map_addr;
      read_select <= host_select;
      read_header <= header_store[extra_select ? {2'd2, map_addr[3:0]} : {1'b0, host_select, map_addr[3:0]}];
    end
  end

  always_ff @(posedge ctrl_clk or posedge reset_ctrl) begin
    if (reset_ctrl) begin
      map_data <= '0;
    end else if (read_pending) begin
      if (read_word < 12'd16)
        map_data <= read_header;
      else if (read_word < 12'(16 + MAP_BINS))
        map_data <= host_data[read_select];
      else if (read_word == 12'(16 + MAP_BINS))
        map_data <= read_header;
      else
        map_data <= '0;
    end
  end

endmodule
