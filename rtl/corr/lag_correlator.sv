// ============================================================================
// lag_correlator.sv -- folded fine-lag correlator of one track
// ============================================================================

module lag_correlator
  import irc_pkg::timeline_t, irc_pkg::sample_t, irc_pkg::steer_t, irc_pkg::lagsum_t;
  import irc_pkg::BLOCK_SLOTS, irc_pkg::TAG_BITS;
#(
  parameter int LAGS = 128
) (
  input  logic      corr_clk,
  input  logic      corr_rst_n,
  input  timeline_t timeline,
  input  sample_t   refl,
  input  sample_t   line,
  input  steer_t    steer,
  output lagsum_t   lagsum
);

  localparam int CELLS  = (LAGS + 2) / 3;

  // Cell c computes lags 3c + 2, 3c + 1 and 3c. The reflected stream is
  // delayed by one slot in every cell, so cell c takes r[n - c - p] in
  // phase p of slot n against line stage 4c + 2, and dumps its three sums
  // of a block one slot after cell c - 1.

  // Timing in cycles after the edge e that samples the strobe of a block's
  // last slot:
  //   e + 6 + 3c + 4p  cell c writes its last sum of phase p (lag 3c + 2 - p)
  //   e + 9 + 3c + 4p  the sum is written to the buffer at address 3c + 2 - p
  //   e + 12 + 4k      read k starts, round k / CELLS, cell k % CELLS
  //   e + 19 + 4k      the lag sum of read k is at the output
  // Round q reads lag 3c + 2 - q of cell c, so lags leave in the order
  // 2, 5, ..., 1, 4, ..., 0, 3, ..., and a read above LAGS - 1 leaves nothing.
  localparam int READ_LEAD    = 10;
  localparam int READ_LATENCY = 7;
  localparam int WRITE_LEAD   = 6;
  localparam int ENTRIES      = 3 * CELLS;
  localparam int ADDRESS      = $clog2(ENTRIES);

  // Every read must leave before the next block's last slot restarts the
  // readout and replaces the tags, 600 cycles later, so at most 48 cells.
  if (CELLS > 48) begin : g_too_many_lags
    $error("lag_correlator: the readout does not fit one block");
  end

  // ---------------------------------------------------------------- input register
  // verilator lint_off UNUSEDSIGNAL
  // Invalid samples carry zero data, so the valid bits are not needed, and
  // the prepare flag is for the steering unit.
  logic unused_inputs;
  assign unused_inputs = refl.valid ^ line.valid ^ timeline.prepare;
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- local resets
  // Each copy asserts with corr_rst_n and releases one edge after it, and
  // its loads take an active-high reset without an inverter. The strobe
  // register leaves reset on the same edge as the copies, so it takes the
  // strobe that the first edge after the release samples, and every other
  // register leaves reset on the next edge, when that strobe reaches it.
  // The keep attribute stops synthesis from merging the copies.
  logic reset_control, reset_head;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) reset_control <= 1'b1;
    else             reset_control <= 1'b0;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) reset_head <= 1'b1;
    else             reset_head <= 1'b0;

  logic       slot_strobe, slot_first, slot_last;
  logic [7:0] slot_refl, slot_line;

  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) slot_strobe <= 1'b0;
    else             slot_strobe <= timeline.strobe;

  always_ff @(posedge corr_clk)
    if (timeline.strobe) begin
      slot_first <= timeline.slot == 8'd0;
      slot_last  <= timeline.slot == 8'(BLOCK_SLOTS - 1);
      slot_refl  <= {refl.i, refl.q};
      slot_line  <= {line.i, line.q};
    end

  // ---------------------------------------------------------------- strobe cadence
  // The cells' stream delays equal one slot only if every strobe after the
  // first comes exactly three cycles after the one before.
`ifndef SYNTHESIS
  logic [1:0] cadence_gap;
  logic       cadence_on;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) begin
      cadence_gap <= '0;
      cadence_on  <= 1'b0;
    end else begin
      if (timeline.strobe) begin
        cadence_gap <= '0;
        cadence_on  <= 1'b1;
      end else if (cadence_gap != 2'd3) begin
        cadence_gap <= cadence_gap + 2'd1;
      end
      if (cadence_on && (timeline.strobe != (cadence_gap == 2'd2)))
        $fatal(1, "lag_correlator: slot strobe out of cadence");
    end
`endif

  // ---------------------------------------------------------------- block tags
  // Tags and steering are taken at the first slot. A block is emitted only
  // if its first slot came after reset. A restart starts a new block, so a
  // partial block never reaches its last slot.
  typedef struct packed {
    logic [7:0]          block;
    logic [9:0]          interval;
    logic                first_block;
    logic                last_block;
    logic                first_interval;
    logic                last_interval;
    logic                restart;
    logic [TAG_BITS-1:0] tag;
    steer_t              steer;
  } block_tags_t;

  block_tags_t running, finished;
  logic        started;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control)                     started <= 1'b0;
    else if (slot_strobe && slot_first)    started <= 1'b1;

  // The tags pass a register before they are taken, one cycle after the
  // first slot's strobe. The load enable is then a register of its own,
  // and three kept copies of it each drive about 30 tag registers.
  block_tags_t arriving;
  logic [2:0]  first_load;

  always_ff @(posedge corr_clk) begin
    arriving.block          <= timeline.block;
    arriving.interval       <= timeline.interval;
    arriving.first_block    <= timeline.first_block;
    arriving.last_block     <= timeline.last_block;
    arriving.first_interval <= timeline.first_interval;
    arriving.last_interval  <= timeline.last_interval;
    arriving.restart        <= timeline.restart;
    arriving.tag            <= timeline.tag;
    arriving.steer          <= steer;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_first_load
    (* keep *)
    always_ff @(posedge corr_clk)
      first_load[copy] <= timeline.strobe && timeline.slot == 8'd0;
  end

  always_ff @(posedge corr_clk) begin
    if (first_load[0]) begin
      running.block          <= arriving.block;
      running.interval       <= arriving.interval;
      running.first_block    <= arriving.first_block;
      running.last_block     <= arriving.last_block;
      running.first_interval <= arriving.first_interval;
      running.last_interval  <= arriving.last_interval;
      running.restart        <= arriving.restart;
      running.tag            <= arriving.tag;
    end
    if (first_load[1]) running.steer.window  <= arriving.steer.window;
    if (first_load[1]) running.steer.seq_num <= arriving.steer.seq_num;
    if (first_load[2]) running.steer.doppler <= arriving.steer.doppler;
  end

  // ---------------------------------------------------------------- reflected history
  logic [7:0] history       [3];
  logic [2:0] history_first, history_last;
  logic [1:0] phase;

  always_ff @(posedge corr_clk)
    if (slot_strobe) begin
      history[0] <= slot_refl;
      history[1] <= history[0];
      history[2] <= history[1];
    end

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) begin
      history_first <= '0;
      history_last  <= '0;
      phase         <= 2'd3;
    end else begin
      if (slot_strobe) begin
        history_first <= {history_first[1:0], slot_first};
        history_last  <= {history_last[1:0],  slot_last};
      end
      if (slot_strobe)        phase <= 2'd0;
      else if (phase != 2'd3) phase <= phase + 2'd1;
    end

  // ---------------------------------------------------------------- broadcast source
  // Every signal below reaches the cells two cycles later. Clear, dump and
  // the ring address are used one cycle after the sample they belong to,
  // in the cycle that its product enters the ring.
  logic [7:0] source_refl, source_line;
  logic       source_clear, source_dump;
  logic [1:0] source_phase;
  logic       clear_early, dump_early;
  logic [1:0] phase_early;

  // The idle phase writes no ring entry, so its reflected value is free.
  always_ff @(posedge corr_clk) begin
    source_refl <= phase[1] ? history[2] : history[{1'b0, phase[0]}];
    source_line <= slot_line;
  end

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) begin
      clear_early  <= 1'b0;
      dump_early   <= 1'b0;
      phase_early  <= 2'd3;
      source_clear <= 1'b0;
      source_dump  <= 1'b0;
      source_phase <= 2'd3;
    end else begin
      clear_early  <= (phase != 2'd3) && history_first[phase];
      dump_early   <= (phase != 2'd3) && history_last[phase];
      phase_early  <= phase;
      source_clear <= clear_early;
      source_dump  <= dump_early;
      source_phase <= phase_early;
    end

  // ---------------------------------------------------------------- read sequencer
  logic [3:0]  read_wait;
  logic [1:0]  quarter;
  logic        reading;
  logic [5:0]  read_cell;
  logic [1:0]  read_round;
  logic [8:0]  read_lag;

  // Only reading has a reset. The counters are loaded when a readout starts.
  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control)
      reading <= 1'b0;
    else if (slot_strobe && slot_last && started)
      reading <= 1'b1;
    else if (reading && read_wait == '0 && quarter == 2'd0 && read_round == 2'd3)
      reading <= 1'b0;

  always_ff @(posedge corr_clk)
    if (slot_strobe && slot_last && started) begin
      read_wait  <= 4'(READ_LEAD);
      quarter    <= '0;
      read_cell  <= '0;
      read_round <= '0;
      read_lag   <= 9'd2;
    end else if (reading) begin
      if (read_wait != '0) begin
        read_wait <= read_wait - 4'd1;
      end else begin
        quarter <= quarter + 2'd1;

        if (quarter == 2'd0 && read_round != 2'd3) begin
          if (read_cell == 6'(CELLS - 1)) begin
            read_cell  <= '0;
            read_round <= read_round + 2'd1;
            read_lag   <= 9'd1 - 9'(read_round);
          end else begin
            read_cell <= read_cell + 6'd1;
            read_lag  <= read_lag + 9'd3;
          end
        end
      end
    end

  // ---------------------------------------------------------------- read pipeline
  logic [READ_LATENCY-1:0] read_pending;
  logic [8:0]              read_lags [READ_LATENCY];

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) read_pending <= '0;
    else               read_pending <= {read_pending[READ_LATENCY-2:0],
                                        reading && read_wait == '0 && quarter == 2'd0 && read_round != 2'd3};

  always_ff @(posedge corr_clk) begin
    read_lags[0] <= read_lag;
    for (int stage = 1; stage < READ_LATENCY; stage++)
      read_lags[stage] <= read_lags[stage-1];
  end

  // ---------------------------------------------------------------- finished block
  // The tags are copied one cycle after the last slot, from a registered
  // enable, because the copy sits by the track's readout and the slot
  // decode by the head. Running changes at the next first slot, three
  // cycles after the last, and the first read of finished comes after the
  // read lead and the read pipeline.
  logic finish_load;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) finish_load <= 1'b0;
    else               finish_load <= slot_strobe && slot_last && started;

  always_ff @(posedge corr_clk)
    if (finish_load) finished <= running;

  // ---------------------------------------------------------------- stream head
  // The reflected sample and the first line sample take an extra register
  // to stay aligned with the controls.
  logic [7:0] refl_delayed, line_delayed, line_head;

  always_ff @(posedge corr_clk) begin
    refl_delayed <= source_refl;
    line_delayed <= source_line;
    line_head    <= line_delayed;
  end

  // ---------------------------------------------------------------- cells
  // Only samples shifted in after the reset reach cell 0, because the line
  // shifts on a phase-0 sample that a strobe after the reset started.
  logic        cell_reset  [CELLS+1];
  logic [11:0] cell_stream [CELLS+1];
  logic [7:0]  cell_line   [CELLS+1];
  logic        cell_valid  [CELLS+1];
  logic [31:0] cell_read   [CELLS];

  assign cell_reset[0]  = reset_head;
  assign cell_stream[0] = {refl_delayed, source_clear, source_dump, source_phase};
  assign cell_line[0]   = line_head;
  assign cell_valid[0]  = 1'b1;

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    lag_cell u_cell (
      .clk            (corr_clk),
      .reset_in       (cell_reset[index]),
      .stream_in      (cell_stream[index]),
      .line_in        (cell_line[index]),
      .line_valid_in  (cell_valid[index]),
      .reset_out      (cell_reset[index+1]),
      .stream_out     (cell_stream[index+1]),
      .line_out       (cell_line[index+1]),
      .line_valid_out (cell_valid[index+1]),
      .read_out       (cell_read[index])
    );
  end

  // verilator lint_off UNUSEDSIGNAL
  // The reset, the stream and the line end at the last cell.
  logic        reset_end;
  logic [11:0] stream_end;
  logic [7:0]  line_end;
  logic        valid_end;
  assign reset_end  = cell_reset[CELLS];
  assign stream_end = cell_stream[CELLS];
  assign line_end   = cell_line[CELLS];
  assign valid_end  = cell_valid[CELLS];
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- readout
  logic [31:0] read_value;

  lag_readout #(.CELLS(CELLS)) u_readout (
    .clk        (corr_clk),
    .cell_value (cell_read),
    .value      (read_value)
  );

  // ---------------------------------------------------------------- buffer write
  // Cell c dumps phase p at offset 3c + 4p of the write window, because
  // r[n - p] of the last slot n comes p slots late. The offsets of the
  // three phases differ modulo 3, so the tree carries at most one sum per
  // cycle, and offset o holds lag o + 2 - 5 (o mod 3) where that lag exists.
  localparam int WINDOW = 3 * CELLS + 6;

  logic [3:0]         write_wait;
  logic               write_run;
  logic [ADDRESS:0]   write_offset;
  logic [1:0]         write_phase;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) begin
      write_wait <= '0;
      write_run  <= 1'b0;
    end else if (slot_strobe && slot_last) begin
      write_wait <= 4'(WRITE_LEAD);
      write_run  <= 1'b0;
    end else if (write_wait != '0) begin
      write_wait <= write_wait - 4'd1;
      write_run  <= write_wait == 4'd1;
    end else if (write_run) begin
      write_run  <= write_offset != (ADDRESS+1)'(WINDOW - 1);
    end

  always_ff @(posedge corr_clk)
    if (write_wait != '0) begin
      write_offset <= '0;
      write_phase  <= '0;
    end else begin
      write_offset <= write_offset + 1'b1;
      write_phase  <= (write_phase == 2'd2) ? 2'd0 : write_phase + 2'd1;
    end

  logic signed [ADDRESS+1:0] offset_lag, phase_back;
  logic                      write_enable;
  logic [ADDRESS-1:0]        write_lag;

  always_comb
    case (write_phase)
      2'd0:    phase_back = (ADDRESS+2)'(-2);
      2'd1:    phase_back = (ADDRESS+2)'(3);
      default: phase_back = (ADDRESS+2)'(8);
    endcase

  assign offset_lag = $signed({1'b0, write_offset}) - phase_back;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) write_enable <= 1'b0;
    else               write_enable <= write_run && offset_lag >= 0 && offset_lag < (ADDRESS+2)'(ENTRIES);

  always_ff @(posedge corr_clk)
    write_lag <= offset_lag[ADDRESS-1:0];

  // ---------------------------------------------------------------- buffer
  // One block RAM holds a block's sums from the dump to the last read.
  logic [31:0] buffer [2**ADDRESS];
  logic [31:0] buffer_value;

  always_ff @(posedge corr_clk)
    if (write_enable) buffer[write_lag] <= read_value;

  always_ff @(posedge corr_clk)
    buffer_value <= buffer[read_lags[READ_LATENCY-2][ADDRESS-1:0]];

  // ---------------------------------------------------------------- output
  logic [8:0] out_lag;
  assign out_lag = read_lags[READ_LATENCY-1];

  lagsum_t result;
  logic    result_valid;

  always_ff @(posedge corr_clk or posedge reset_control)
    if (reset_control) result_valid <= 1'b0;
    else               result_valid <= read_pending[READ_LATENCY-1] && out_lag < 9'(LAGS);

  // The valid bit of result is unused, and the tags keep the order of
  // lagsum_t.
  always_ff @(posedge corr_clk)
    if (read_pending[READ_LATENCY-1])
      result <= {1'b1, out_lag[7:0], buffer_value, finished};

  always_comb begin
    lagsum       = result;
    lagsum.valid = result_valid;
  end

endmodule
