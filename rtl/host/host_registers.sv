// ============================================================================
// host_registers.sv -- request server, register file and map reads
// ============================================================================

module host_registers
  import irc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               receiver_rst_n,
  output logic               ready,

  // ---------------------------------------------------------------- request channels
  input  logic [1:0]         req_toggle,
  input  logic [1:0]         req_write,
  input  logic [23:0]        req_addr [2],
  input  logic [31:0]        req_data [2],
  input  logic [7:0]         req_tag  [2],
  output logic [1:0]         ack_toggle,
  output logic [1:0]         ack_refused,
  output logic [31:0]        ack_data [2],
  output logic [7:0]         ack_tag  [2],

  // ---------------------------------------------------------------- status, ctrl domain
  input  logic [4:0]         clock_status,
  input  logic [31:0]        second,
  input  logic [2:0]         pps_state,
  input  logic [7:0]         stream_locked,

  // ---------------------------------------------------------------- frame registers and their held copy
  output logic               frame_write,
  output logic [73:0]        frame_raw,
  input  logic               reload,
  input  logic [73:0]        held_raw,

  // ---------------------------------------------------------------- model store write ports and commits
  output logic [TRACKS-1:0]  model_write,
  output logic [4:0]         model_addr  [TRACKS],
  output logic [31:0]        model_data  [TRACKS],
  output logic [1:0]         commit_bank [TRACKS],
  output logic [TRACKS-1:0]  commit_req,
  input  logic [TRACKS-1:0]  commit_ack,

  // ---------------------------------------------------------------- map port
  output logic [TRACKS-1:0]  map_rd,
  output logic [11:0]        map_addr [TRACKS],
  input  logic [31:0]        map_data [TRACKS],

  // ---------------------------------------------------------------- snapshot
  output logic               snap_arm,
  output logic               snap_cancel,
  output logic [31:0]        snap_second,
  output logic [31:0]        snap_offset,
  input  logic               snap_armed,
  input  logic               snap_done,
  input  logic               snap_missed,
  input  logic [7:0]         snap_status,
  output logic               snap_rd,
  output logic [12:0]        snap_addr,
  input  logic [31:0]        snap_data
);

  localparam logic [31:0] IMAGE_ID      = 32'h4952_4331;
  localparam logic [31:0] IMAGE_VERSION = 32'h0001_0000;
  localparam logic [11:0] MAP_LENGTH    = 12'd2080;

  // ---------------------------------------------------------------- reset copies
  // Active-high copies, each loading at most 64 flip-flops. They release one
  // clk edge after their source.
  localparam int GLOBAL_COPIES = 3;

  (* keep *) logic                     receiver_reset;
  (* keep *) logic [GLOBAL_COPIES-1:0] global_reset;
  (* keep *) logic [TRACKS-1:0]        track_reset;

  (* keep *)
  always_ff @(posedge clk or negedge receiver_rst_n)
    if (!receiver_rst_n) receiver_reset <= 1'b1;
    else                 receiver_reset <= 1'b0;

  for (genvar copy = 0; copy < GLOBAL_COPIES; copy++) begin : g_global_reset
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) global_reset[copy] <= 1'b1;
      else        global_reset[copy] <= 1'b0;
  end

  for (genvar t = 0; t < TRACKS; t++) begin : g_track_reset
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) track_reset[t] <= 1'b1;
      else        track_reset[t] <= 1'b0;
  end

  // ---------------------------------------------------------------- receiver
  logic [1:0] req_meta;
  logic [1:0] req_sync;
  logic [1:0] settle;
  logic [1:0] waiting;

  always_ff @(posedge clk or posedge receiver_reset)
    if (receiver_reset) begin
      req_meta <= '0;
      req_sync <= '0;
      settle   <= '0;
      ready    <= 1'b0;
    end else begin
      req_meta <= req_toggle;
      req_sync <= req_meta;
      if (settle != 2'd3)
        settle <= settle + 1'b1;
      ready <= settle == 2'd3;
    end

  assign waiting = req_sync ^ ack_toggle;

  // ---------------------------------------------------------------- server
  // A read is answered READ_WAIT cycles after EXEC. A map word takes that
  // long: the host's map registers, the track's input register, the two
  // cycles of the track's map port and the host's data register.
  localparam logic [2:0] READ_WAIT = 3'd5;

  typedef enum logic [1:0] {IDLE, EXEC, READ} state_t;

  state_t      state;
  logic [2:0]  read_count;
  logic        channel;
  logic        copy_busy;
  logic        cur_write;
  logic [23:0] cur_addr;
  logic [31:0] cur_data;
  logic [7:0]  cur_tag;
  logic        cur_map;
  logic [1:0]  cur_track;
  logic [31:0] read_word;
  logic [31:0] register_word;

  logic        map_space;
  logic        snap_space;
  logic        cur_snap;
  logic        map_in_range;
  logic        map_second;
  logic        global_space;
  logic        steer_space;
  logic        write_global;
  logic        write_steer;
  logic        pick;
  logic        write_shut;

  assign global_space = cur_addr[23:6] == 18'd0;
  assign steer_space  = cur_addr[23:6] == 18'd1;
  assign map_space    = cur_addr[23:14] == 10'b00_0000_0100;
  assign snap_space   = cur_addr[23:13] == 11'h010;
  assign map_in_range = cur_addr[11:0] < MAP_LENGTH;
  assign map_second   = global_space && cur_addr[5:0] == 6'h07;
  assign write_global = state == EXEC && cur_write && global_space;
  assign write_steer  = state == EXEC && cur_write && steer_space;

  // While PLL A is unlocked every write is refused, because the clock of
  // this domain may be out of range and the held copy must not take a
  // corrupted value. Writes are also refused through a relock, until the
  // frame registers have been refreshed from the held copy. Reads are
  // still served.
  assign pick       = !waiting[0];
  assign write_shut = ready && !copy_busy && waiting != 2'b00 && req_write[pick]
                      && (!clock_status[2] || reload);

  always_ff @(posedge clk or posedge receiver_reset)
    if (receiver_reset) begin
      state      <= IDLE;
      read_count <= '0;
      channel    <= 1'b0;
    end else
      case (state)
        // A commit copy reads the staging store, so no request is taken
        // until it ends.
        IDLE:
          if (ready && waiting != 2'b00 && !copy_busy && !write_shut) begin
            channel <= pick;
            state   <= EXEC;
          end

        EXEC: begin
          read_count <= READ_WAIT;
          if (cur_write) state <= IDLE;
          else           state <= READ;
        end

        READ: begin
          read_count <= read_count - 1'b1;
          if (read_count == 3'd1)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

  // request registers
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cur_write <= waiting[0] ? req_write[0] : req_write[1];
      cur_addr  <= waiting[0] ? req_addr[0]  : req_addr[1];
      cur_data  <= waiting[0] ? req_data[0]  : req_data[1];
      cur_tag   <= waiting[0] ? req_tag[0]   : req_tag[1];
    end

    if (state == EXEC) begin
      // MAP_SECOND is header word 0 of track 0
      cur_map   <= (map_space && map_in_range) || map_second;
      cur_snap  <= snap_space;
      cur_track <= map_space ? cur_addr[13:12] : 2'd0;
      read_word <= register_word;
    end
  end

  // ---------------------------------------------------------------- map port
  // One request and one data register per track, so no track's map port
  // shares a register or an enable with another's.
  logic [31:0] map_word [TRACKS];

  for (genvar t = 0; t < TRACKS; t++) begin : g_map
    logic select;
    logic read;

    assign select = state == EXEC && !cur_write
                    && ((map_space && map_in_range && cur_addr[13:12] == t) || (t == 0 && map_second));

    always_ff @(posedge clk or posedge track_reset[t])
      if (track_reset[t]) read <= 1'b0;
      else                read <= select;

    assign map_rd[t] = read;

    always_ff @(posedge clk) begin
      if (select)
        map_addr[t] <= map_space ? cur_addr[11:0] : 12'd0;
      map_word[t] <= map_data[t];
    end
  end

  // ---------------------------------------------------------------- snapshot port
  // The snapshot answers in the second cycle after snap_rd, inside the map
  // words' wait.
  logic [31:0] snap_word;

  always_ff @(posedge clk or posedge receiver_reset)
    if (receiver_reset) snap_rd <= 1'b0;
    else                snap_rd <= state == EXEC && !cur_write && snap_space;

  always_ff @(posedge clk) begin
    if (state == EXEC)
      snap_addr <= cur_addr[12:0];
    snap_word <= snap_data;
  end

  // ---------------------------------------------------------------- answers
  // A request that arrives while the receiver is settling after a reset is
  // answered as refused. It may be stale from before the reset. A write
  // shut out by the PLL lock is refused on its own channel.
  logic [1:0]  answer;
  logic [1:0]  refuse;
  logic        finish;
  logic [31:0] finish_data;

  assign finish      = (state == EXEC && cur_write) || (state == READ && read_count == 3'd1);
  assign finish_data = state != READ ? 32'h0
                     : cur_map       ? map_word[cur_track]
                     : cur_snap      ? snap_word
                     :                 read_word;

  always_comb
    for (int c = 0; c < 2; c++) begin
      refuse[c] = state == IDLE && waiting[c] && (!ready || (write_shut && pick == 1'(c)));
      answer[c] = refuse[c] || (finish && channel == 1'(c));
    end

  always_ff @(posedge clk or posedge receiver_reset)
    if (receiver_reset) ack_toggle <= '0;
    else                ack_toggle <= ack_toggle ^ answer;

  // Answer data are never reset, so an answer that crosses just before a
  // receiver reset still carries what was served.
  initial begin
    ack_refused = '0;
    ack_data[0] = '0;
    ack_data[1] = '0;
    ack_tag[0]  = '0;
    ack_tag[1]  = '0;
  end

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (answer[c]) begin
        ack_refused[c] <= refuse[c];
        ack_data[c]    <= refuse[c] ? 32'h0 : finish_data;
        ack_tag[c]     <= refuse[c] ? req_tag[c] : cur_tag;
      end

  // ---------------------------------------------------------------- global registers
  logic [31:0] coh_blocks;
  logic [31:0] sec_intervals;
  logic [4:0]  pre_shift;
  logic [4:0]  post_shift;
  logic [4:0]  faults;
  logic        reload_q;
  logic        reload_take;

  // The frame registers are refreshed from the held copy when the relock
  // level falls. A write served in that cycle wins, and reaches the held
  // copy as usual.
  assign reload_take = reload_q && !reload;

  always_ff @(posedge clk or posedge global_reset[0])
    if (global_reset[0]) begin
      coh_blocks <= 32'd200;
      pre_shift  <= 5'd6;
      post_shift <= 5'd10;
      faults     <= '0;
    end else begin
      if (write_global && cur_addr[5:0] == 6'h0C)
        faults <= (faults & ~cur_data[4:0]) | ~clock_status;
      else
        faults <= faults | ~clock_status;

      if (write_global && cur_addr[5:0] == 6'h04)
        coh_blocks <= cur_data;
      else if (reload_take)
        coh_blocks <= held_raw[73:42];

      if (write_global && cur_addr[5:0] == 6'h06) begin
        pre_shift  <= cur_data[4:0];
        post_shift <= cur_data[12:8];
      end else if (reload_take) begin
        pre_shift  <= held_raw[4:0];
        post_shift <= held_raw[9:5];
      end
    end

  always_ff @(posedge clk or posedge global_reset[1])
    if (global_reset[1]) begin
      sec_intervals <= 32'd1000;
      snap_second   <= '0;
      reload_q      <= 1'b0;
      frame_write   <= 1'b0;
    end else begin
      reload_q <= reload;

      if (write_global && cur_addr[5:0] == 6'h05)
        sec_intervals <= cur_data;
      else if (reload_take)
        sec_intervals <= held_raw[41:10];

      if (write_global && cur_addr[5:0] == 6'h08)
        snap_second <= cur_data;

      // one cycle after the register took the value
      frame_write <= write_global && (cur_addr[5:0] == 6'h04 || cur_addr[5:0] == 6'h05 ||
                                      cur_addr[5:0] == 6'h06);
    end

  assign frame_raw = {coh_blocks, sec_intervals, post_shift, pre_shift};

  always_ff @(posedge clk or posedge global_reset[2])
    if (global_reset[2])                             snap_offset <= '0;
    else if (write_global && cur_addr[5:0] == 6'h09) snap_offset <= cur_data;

  always_ff @(posedge clk or posedge global_reset[2])
    if (global_reset[2]) begin
      snap_arm    <= 1'b0;
      snap_cancel <= 1'b0;
    end else begin
      snap_arm    <= write_global && cur_addr[5:0] == 6'h0A && cur_data[0];
      snap_cancel <= write_global && cur_addr[5:0] == 6'h0A && !cur_data[0];
    end

  // ---------------------------------------------------------------- steering staging store
  // Words {track, offset} for offsets 0 to 7, in distributed RAM. A word
  // reads as zero until it is written after a reset, which stands in for
  // the reset value the store cannot have. Unused high bits are stored as
  // zero.
  logic [31:0] staging [TRACKS*8];
  logic [31:0] staging_valid;
  logic [4:0]  staging_read;
  logic [31:0] staging_word;
  logic [4:0]  staging_index;
  logic [31:0] staging_mask;
  logic        staging_write;

  assign staging_index = {cur_addr[5:4], cur_addr[2:0]};
  assign staging_write = write_steer && cur_addr[3] == 1'b0;

  always_comb
    case (cur_addr[2:0])
      3'h1, 3'h3: staging_mask = 32'h0000_00FF;
      3'h7:       staging_mask = 32'h0003_FFFF;
      default:    staging_mask = 32'hFFFF_FFFF;
    endcase

  always_ff @(posedge clk)
    if (staging_write)
      staging[staging_index] <= cur_data & staging_mask;

  assign staging_word = staging_valid[staging_read] ? staging[staging_read] : 32'h0;

  // ---------------------------------------------------------------- commit copy
  // A commit copies the track's eight staging words into the waiting bank
  // of the steering unit's model store, one word a cycle, with the new
  // sequence number in word 1 [31:16].
  logic [1:0]  copy_track;
  logic [2:0]  copy_word;
  logic        commit_write;
  logic [15:0] seq_number [TRACKS];

  assign commit_write = write_steer && cur_addr[3:0] == 4'h8;
  assign staging_read = copy_busy ? {copy_track, copy_word} : staging_index;

  always_ff @(posedge clk or posedge global_reset[2])
    if (global_reset[2]) begin
      copy_busy <= 1'b0;
      copy_word <= '0;
    end else if (commit_write) begin
      copy_busy <= 1'b1;
      copy_word <= '0;
    end else if (copy_busy) begin
      copy_word <= copy_word + 1'b1;
      if (copy_word == 3'd7)
        copy_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (commit_write)
      copy_track <= cur_addr[5:4];

  // ---------------------------------------------------------------- per-track staging state and commit link
  logic [31:0] steer_word [TRACKS];

  for (genvar t = 0; t < TRACKS; t++) begin : track
    logic        select;
    logic        copying;
    logic [7:0]  valid;
    logic [15:0] commits;
    logic        store_write;
    logic        next_valid;
    logic [1:0]  ack_sync;
    logic [1:0]  next_bank;
    logic        send;

    assign select  = write_steer && cur_addr[5:4] == t;
    assign copying = copy_busy && copy_track == t;

    // staging validity, sequence number and the waiting commit
    always_ff @(posedge clk or posedge track_reset[t])
      if (track_reset[t]) begin
        valid       <= '0;
        commits     <= '0;
        next_valid  <= 1'b0;
        store_write <= 1'b0;
        ack_sync    <= '0;
      end else begin
        ack_sync    <= {ack_sync[0], commit_ack[t]};
        store_write <= copying;

        if (select && cur_addr[3] == 1'b0)
          valid[cur_addr[2:0]] <= 1'b1;

        if (select && cur_addr[3:0] == 4'h8)
          commits <= commits + 1'b1;

        // A further commit replaces the waiting one, so the bank is not
        // sent while it is being rewritten.
        if (select && cur_addr[3:0] == 4'h8)
          next_valid <= 1'b0;
        else if (store_write && model_addr[t][2:0] == 3'd7)
          next_valid <= 1'b1;
        else if (send)
          next_valid <= 1'b0;
      end

    assign staging_valid[8*t +: 8] = valid;
    assign seq_number[t]           = commits;
    assign model_write[t]          = store_write;

    // store writes
    always_ff @(posedge clk)
      if (copying) begin
        model_addr[t] <= {next_bank, copy_word};
        model_data[t] <= copy_word == 3'd1 ? {seq_number[t], staging_word[15:0]} : staging_word;
      end

    // The request toggle, the bank it names and the next bank are kept
    // through a ctrl reset, so a model in flight is neither cut short nor
    // sent again, and no bank that steering may still read is rewritten.
    // The banks rotate through four, so a new commit never writes the bank
    // in flight or the one before it.
    initial begin
      commit_req[t]  = 1'b0;
      commit_bank[t] = 2'd0;
      next_bank      = 2'd1;
    end

    assign send = next_valid && commit_req[t] == ack_sync[1];

    always_ff @(posedge clk)
      if (send) begin
        commit_req[t]  <= !commit_req[t];
        commit_bank[t] <= next_bank;
        next_bank      <= next_bank + 1'b1;
      end

    assign steer_word[t] = cur_addr[3:0] == 4'h9 ? {16'h0, seq_number[t]} : staging_word;
  end

  // ---------------------------------------------------------------- register reads
  always_comb begin
    register_word = '0;
    if (global_space)
      case (cur_addr[5:0])
        6'h00: register_word = IMAGE_ID;
        6'h01: register_word = IMAGE_VERSION;
        6'h02: register_word = {16'h0, stream_locked, pps_state, clock_status};
        6'h03: register_word = second;
        6'h04: register_word = coh_blocks;
        6'h05: register_word = sec_intervals;
        6'h06: register_word = {19'h0, post_shift, 3'h0, pre_shift};
        6'h08: register_word = snap_second;
        6'h09: register_word = snap_offset;
        6'h0A: register_word = {29'h0, snap_missed, snap_done, snap_armed};
        6'h0B: register_word = {24'h0, snap_status};
        6'h0C: register_word = {27'h0, faults};
        default: ;
      endcase
    else if (steer_space && cur_addr[3] == 1'b0)
      register_word = staging_word;
    else if (steer_space && cur_addr[3:0] == 4'h9)
      register_word = steer_word[cur_addr[5:4]];
  end

endmodule
