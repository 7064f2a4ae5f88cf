// ============================================================================
// qspi_target.sv -- QSPI shifter, command decoder and request channels
// ============================================================================

module qspi_target (
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,
  input  logic        port_rst_n,

  // ---------------------------------------------------------------- levels from other domains
  input  logic        ctrl_held,
  input  logic        ctrl_ready,
  input  logic [3:0]  live_status,

  // ---------------------------------------------------------------- request channels
  output logic [1:0]  req_toggle,
  output logic [1:0]  req_write,
  output logic [23:0] req_addr [2],
  output logic [31:0] req_data [2],
  output logic [7:0]  req_tag  [2],
  input  logic [1:0]  ack_toggle,
  input  logic [1:0]  ack_refused,
  input  logic [31:0] ack_data [2],
  input  logic [7:0]  ack_tag  [2]
);

  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  // ---------------------------------------------------------------- port reset
  // The hold flop is cleared only by a CS# falling edge, so the port leaves
  // reset between frames and a frame is either taken whole or ignored.
  logic hold;
  logic frame_clear;

  always_ff @(negedge cs_n or negedge port_rst_n)
    if (!port_rst_n) hold <= 1'b1;
    else             hold <= 1'b0;

  assign frame_clear = cs_n | hold;

  // ---------------------------------------------------------------- live status
  // Captured at CS# falling and copied at the first SCK edge, so a status
  // byte never reports levels older than its own frame. The host's CS# setup
  // time is the resolution time of the first stage.
  logic [3:0] live_capture;

  always_ff @(negedge cs_n)
    live_capture <= live_status;

  // ---------------------------------------------------------------- synchronizers
  logic [1:0] held_sync;
  logic [1:0] ready_sync;
  logic [1:0] ack_meta;
  logic [1:0] ack_sync;
  logic       unavailable;

  always_ff @(posedge sck or negedge port_rst_n)
    if (!port_rst_n) begin
      held_sync  <= '1;
      ready_sync <= '0;
      ack_meta   <= '0;
      ack_sync   <= '0;
    end else begin
      held_sync  <= {held_sync[0], ctrl_held};
      ready_sync <= {ready_sync[0], ctrl_ready};
      ack_meta   <= ack_toggle;
      ack_sync   <= ack_meta;
    end

  assign unavailable = held_sync[1] | ~ready_sync[1];

  // ---------------------------------------------------------------- frame state
  typedef enum logic [2:0] {
    CMD, ADDR, DUMMY, STATUS, RDATA, WDATA, POLL, IGNORE
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic        is_write;
  logic [27:0] shift_in;
  logic [31:0] tx;
  logic [3:0]  live_frame;
  logic [3:0]  status_low;
  logic        returned;
  logic        word0_ok;
  logic        read_refused;
  logic        first_word;
  logic        read_parity;
  logic        write_parity;
  logic        after_address;
  logic [23:0] write_addr;

  logic [1:0]  want;
  logic [1:0]  discard;
  logic [1:0]  result_valid;
  logic [1:0]  result_refused;
  logic [31:0] result_data [2];
  logic [23:0] expect_addr [2];

  // ---------------------------------------------------------------- persistent state
  logic [7:0]  frame_tag;
  logic [1:0]  pending;
  logic        underrun_sticky;
  logic        write_refused_sticky;

  // The IO pins reach flip-flop inputs only, the shifter and the write data.
  // Every decode of a nibble waits one SCK edge for the shifter, so the pin
  // to register path carries no logic.
  logic [31:0] word_in;
  logic [23:0] address_in;

  assign word_in    = {shift_in, io_in};
  assign address_in = shift_in[23:0];

  // ---------------------------------------------------------------- events
  logic start_frame;
  logic addr_done;
  logic load_word;
  logic write_done;
  logic returning;
  logic use_word;
  logic underrun_event;
  logic write_refused_event;
  logic [3:0] low_view;

  logic [1:0] free;
  logic [1:0] own;
  logic [1:0] ack_seen;
  logic [1:0] cancel;
  logic [1:0] consume;
  logic [1:0] record;
  logic [1:0] issue_read;
  logic [1:0] refuse_now;
  logic [1:0] issue_write;

  logic command_edge;
  logic status_command;

  assign start_frame    = phase == CMD && count == 4'd0;
  assign command_edge   = phase == CMD && count == 4'd2;
  assign status_command = shift_in[7:0] == CMD_STATUS;
  assign addr_done      = phase == ADDR && count == 4'd5;
  assign load_word      = phase == RDATA && count == 4'd7;
  assign write_done     = phase == WDATA && count == 4'd7;
  assign returning      = !returned && (load_word || (phase == POLL && count[0]));

  assign use_word = result_valid[read_parity] && !result_refused[read_parity]
                    && !read_refused && (!first_word || word0_ok);

  // At rising edge 9 the level in the synchronizer was sampled at edge 7,
  // which can come before a pause of SCK in the address phase. Words 0 and
  // 1 found unavailable then are decided at edge 10, on the level of the
  // last address edge, so a pause never refuses a READ on its stale level.
  logic        first_look;
  logic [23:0] read_addr [2];

  assign first_look   = phase == DUMMY && count == 4'd0;
  assign read_addr[0] = after_address ? address_in : expect_addr[0];
  assign read_addr[1] = after_address ? address_in + 24'd1 : expect_addr[1];

  always_comb
    for (int c = 0; c < 2; c++) begin
      free[c]     = req_toggle[c] == ack_sync[c];
      own[c]      = req_tag[c] == frame_tag;
      ack_seen[c] = pending[c] && free[c];
      cancel[c]   = pending[c] && !free[c] && unavailable;
      consume[c]  = load_word && read_parity == 1'(c);

      // An answer is kept only for this frame's next word on the channel. A
      // word that was skipped as late leaves its answer to be dropped.
      record[c] = !req_write[c] && want[c] && !discard[c] && !consume[c] && own[c]
                  && (cancel[c] || (ack_seen[c] && ack_tag[c] == frame_tag));

      issue_read[c] = want[c] && !pending[c] && free[c] && !result_valid[c]
                      && !consume[c] && !read_refused && !unavailable;
      refuse_now[c] = want[c] && !pending[c] && !result_valid[c]
                      && !consume[c] && !read_refused && unavailable && !first_look;

      issue_write[c] = write_done && write_parity == 1'(c) && free[c] && !unavailable;
    end

  assign underrun_event      = load_word && !use_word && !read_refused;
  assign write_refused_event = (write_done && issue_write == 2'b00)
                               || (ack_seen & req_write & ack_refused) != 2'b00
                               || (cancel & req_write) != 2'b00;

  // low nibble of the status byte: WRITE_REFUSED, UNDERRUN, REFUSED, READY
  assign low_view = {write_refused_sticky || write_refused_event,
                     underrun_sticky || underrun_event,
                     phase == STATUS && result_valid[0] && result_refused[0],
                     phase == STATUS && result_valid[0] && !result_refused[0]};

  // ---------------------------------------------------------------- power-up values
  // The port reset may be low from time zero with no edge to trigger the
  // reset branch, and SCK does not run before the first frame. These flops
  // therefore start from their configuration values, which equal their
  // reset values, so the first frame after power-up finds a cleared port.
  initial begin
    hold                 = 1'b1;
    held_sync            = '1;
    ready_sync           = '0;
    ack_meta             = '0;
    ack_sync             = '0;
    phase                = CMD;
    count                = '0;
    is_write             = 1'b0;
    shift_in             = '0;
    tx                   = '0;
    live_frame           = '0;
    status_low           = '0;
    returned             = 1'b0;
    word0_ok             = 1'b0;
    read_refused         = 1'b0;
    first_word           = 1'b1;
    read_parity          = 1'b0;
    write_parity         = 1'b0;
    after_address        = 1'b0;
    write_addr           = '0;
    want                 = '0;
    discard              = '0;
    result_valid         = '0;
    result_refused       = '0;
    expect_addr[0]       = '0;
    expect_addr[1]       = '0;
    frame_tag            = '0;
    pending              = '0;
    req_toggle           = '0;
    req_write            = '0;
    underrun_sticky      = 1'b0;
    write_refused_sticky = 1'b0;
    io_oe                = 1'b0;
    io_out               = '0;
    for (int c = 0; c < 2; c++) begin
      req_addr[c] = '0;
      req_data[c] = '0;
      req_tag[c]  = '0;
    end
  end

  // ---------------------------------------------------------------- shifter and phases
  always_ff @(posedge sck or posedge frame_clear)
    if (frame_clear) begin
      phase         <= CMD;
      count         <= '0;
      is_write      <= 1'b0;
      returned      <= 1'b0;
      word0_ok      <= 1'b0;
      read_refused  <= 1'b0;
      first_word    <= 1'b1;
      read_parity   <= 1'b0;
      write_parity  <= 1'b0;
      after_address <= 1'b0;
    end else begin
      count         <= count + 1'b1;
      after_address <= addr_done;

      if (returning)
        returned <= 1'b1;

      case (phase)
        // decoded at edge 3, which is also the first address or status edge
        CMD:
          if (command_edge) begin
            count    <= 4'd1;
            is_write <= shift_in[7:0] == CMD_WRITE;
            case (shift_in[7:0])
              CMD_WRITE, CMD_READ: phase <= ADDR;
              CMD_STATUS:          phase <= POLL;
              default:             phase <= IGNORE;
            endcase
          end

        ADDR:
          if (addr_done) begin
            count <= '0;
            if (is_write) phase <= WDATA;
            else          phase <= DUMMY;
          end

        DUMMY:
          if (count == 4'd15)
            phase <= STATUS;

        STATUS: begin
          phase        <= RDATA;
          count        <= 4'd7;
          word0_ok     <= low_view[0];
          read_refused <= low_view[1];
        end

        RDATA:
          if (load_word) begin
            count       <= '0;
            read_parity <= !read_parity;
            first_word  <= 1'b0;
          end

        WDATA:
          if (write_done) begin
            count        <= '0;
            write_parity <= !write_parity;
          end

        POLL:
          count <= {3'b0, !count[0]};

        default: ;
      endcase
    end

  // shifters and frame data
  // These are loaded before they are read in every frame, so the frame
  // clear leaves them alone.
  always_ff @(posedge sck) begin
    shift_in <= word_in[27:0];
    tx       <= {tx[27:0], 4'h0};

    if (start_frame)
      live_frame <= live_capture;

    case (phase)
      // tx is loaded whatever the command, which keeps the IO pins out of
      // its input cone. Only POLL drives it out before it is loaded again.
      CMD:
        if (count == 4'd1) begin
          tx <= {live_frame, 28'h0};
        end else if (command_edge && status_command) begin
          tx[31:28]  <= low_view;
          status_low <= low_view;
        end

      DUMMY:
        if (count == 4'd15)
          tx <= {live_frame, 28'h0};

      STATUS: begin
        tx[31:28]  <= low_view;
        status_low <= low_view;
      end

      RDATA:
        if (load_word)
          tx <= use_word ? result_data[read_parity] : '0;

      WDATA:
        if (after_address)
          write_addr <= address_in;
        else if (write_done)
          write_addr <= write_addr + 1'b1;

      // the status byte repeats unchanged until CS# rises
      POLL:
        if (count[0]) begin
          tx <= {live_frame, status_low, 24'h0};
        end else if (!returned) begin
          tx[31:28]  <= low_view;
          status_low <= low_view;
        end

      default: ;
    endcase
  end

  // ---------------------------------------------------------------- read channels
  always_ff @(posedge sck or posedge frame_clear)
    if (frame_clear) begin
      want           <= '0;
      discard        <= '0;
      result_valid   <= '0;
      result_refused <= '0;
    end else begin
      if (addr_done && !is_write)
        want <= 2'b11;

      for (int c = 0; c < 2; c++) begin
        if (ack_seen[c] || cancel[c])
          discard[c] <= 1'b0;
        else if (consume[c] && pending[c] && !result_valid[c])
          discard[c] <= 1'b1;

        if (consume[c]) begin
          result_valid[c] <= 1'b0;
        end else if (record[c]) begin
          result_valid[c]   <= 1'b1;
          result_refused[c] <= cancel[c] || ack_refused[c];
        end else if (refuse_now[c]) begin
          result_valid[c]   <= 1'b1;
          result_refused[c] <= 1'b1;
        end
      end
    end

  always_ff @(posedge sck)
    for (int c = 0; c < 2; c++) begin
      if (after_address)
        expect_addr[c] <= read_addr[c];
      else if (consume[c])
        expect_addr[c] <= expect_addr[c] + 24'd2;

      if (record[c])
        result_data[c] <= ack_data[c];
    end

  // ---------------------------------------------------------------- requests and sticky bits
  // These outlive the frame: a request can still be in flight when CS#
  // rises, and its answer is taken at the SCK edges of a later frame.
  always_ff @(posedge sck or negedge port_rst_n)
    if (!port_rst_n) begin
      frame_tag            <= '0;
      pending              <= '0;
      req_toggle           <= '0;
      underrun_sticky      <= 1'b0;
      write_refused_sticky <= 1'b0;
    end else begin
      if (start_frame)
        frame_tag <= frame_tag + 1'b1;

      underrun_sticky      <= (underrun_sticky && !(returning && status_low[2]))
                              || underrun_event;
      write_refused_sticky <= (write_refused_sticky && !(returning && status_low[3]))
                              || write_refused_event;

      for (int c = 0; c < 2; c++) begin
        if (issue_read[c] || issue_write[c]) begin
          req_toggle[c] <= !req_toggle[c];
          pending[c]    <= 1'b1;
        end else if (ack_seen[c] || cancel[c]) begin
          pending[c] <= 1'b0;
        end
      end
    end

  // request data, held while the request is pending
  always_ff @(posedge sck)
    for (int c = 0; c < 2; c++)
      if (issue_read[c] || issue_write[c]) begin
        req_write[c] <= issue_write[c];
        req_addr[c]  <= issue_write[c] ? write_addr : read_addr[c];
        req_data[c]  <= word_in;
        req_tag[c]   <= frame_tag;
      end

  // ---------------------------------------------------------------- output, falling edge
  always_ff @(negedge sck or posedge frame_clear)
    if (frame_clear) begin
      io_oe  <= 1'b0;
      io_out <= '0;
    end else begin
      io_oe  <= phase == STATUS || phase == RDATA || phase == POLL
                || (command_edge && status_command);
      io_out <= tx[31:28];
    end

endmodule
