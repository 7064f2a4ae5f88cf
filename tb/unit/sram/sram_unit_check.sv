// ============================================================================
// sram_unit_check.sv -- reference and checks of the SRAM delay line
// ============================================================================

`timescale 1ns/1ps

module sram_unit_check
  import irc_pkg::*;
  import tb_pkg::*;
  import sram_unit_pkg::*;
(
  input  logic               corr_clk,
  input  logic               corr_rst_n,
  input  logic               sram_clk,
  input  logic               sram_rst_n,

  // stimulus state
  input  int                 epoch,
  input  longint             slot_next,
  input  int                 direct_invalid_rate,

  // unit inputs
  input  logic               direct_strobe,
  input  logic [31:0]        direct_slot,
  input  sample_t [3:0]      direct,
  input  logic [3:0]         direct_realign,
  input  timeline_t          timeline,
  input  sample_t [3:0]      reflected,
  input  steer_t             steer_next [4],

  // unit outputs
  input  timeline_t          track_timeline,
  input  sample_t [3:0]      track_refl,
  input  sample_t [3:0]      track_line,
  input  steer_t             track_steer [4],
  input  path_status_t [3:0] path_status,

  // SRAM pins at the FPGA
  input  logic [19:0]        sram_a,
  input  wire  [35:0]        sram_dq,
  input  logic               sram_ce_n,
  input  logic               sram_we_n
);

  localparam longint NEVER  = 64'sh3fff_ffff_ffff_ffff;
  localparam int     PEND   = 256;
  localparam int     READS  = 4096;
  localparam int     CANDS  = 1 << 16;
  localparam int     SECS   = 1024;
  localparam int     SPANS  = 256;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int     line_offset;
  int     ring_words;
  int     expect_latency;
  int     path_margin;
  bit     loss_anywhere;
  realtime drop_delay;
  realtime held_window;

  initial begin
    line_offset         = int'(plus_int("line_offset", 512));
    ring_words          = int'(plus_int("ring_words", 1 << 18));
    expect_latency      = int'(plus_int("expect_latency", 32));
    path_margin         = int'(plus_int("path_margin_slots", 16));
    loss_anywhere       = plus_int("loss_anywhere", 0) != 0;
    drop_delay          = plus_real("drop_delay_ns", 400.0);
    held_window         = plus_real("held_window_ns", 1500.0);
  end

  function automatic longint posmod(input longint value, input longint modulus);
    longint r;
    r = value % modulus;
    return (r < 0) ? r + modulus : r;
  endfunction

  function automatic longint word_of(input longint index);
    return posmod(index, 64'd1 << 20) >> 2 & longint'(ring_words - 1);
  endfunction

  // ==========================================================================
  // Realignment, loss windows and flush points
  // ==========================================================================
  // Samples older than the realignment must be invalid. After a path reset
  // the realignment slot is known only to lie in [path_lo, path_hi).
  longint realign_direct [4];
  longint path_lo, path_hi;

  longint  loss_from [SPANS], loss_to [SPANS];
  int      loss_count;
  realtime hold_from [SPANS], hold_to [SPANS];
  int      hold_count;
  realtime flush_time [SPANS];
  int      flush_count;
  int      session;

  initial begin
    for (int t = 0; t < 4; t++) realign_direct[t] = 0;
    path_lo     = NEVER;
    path_hi     = NEVER;
    loss_count  = 0;
    hold_count  = 0;
    flush_count = 0;
    session     = 1;
  end

  // The path is down from a reset's assertion until path_up names the slot
  // from which it can be ready again.
  task automatic path_down();
    path_lo = NEVER;
    path_hi = NEVER;
  endtask

  task automatic path_up(input longint slot);
    path_lo = slot;
    path_hi = slot + path_margin;
  endtask

  // Reference-valid samples of slots from..to may be lost, never wrong.
  task automatic allow_loss(input longint from, input longint to);
    if (loss_count < SPANS) begin
      loss_from[loss_count] = from;
      loss_to[loss_count]   = to;
      loss_count++;
    end else tb_error("check", "too many loss windows");
  endtask

  function automatic bit in_loss(input longint slot);
    if (loss_anywhere) return 1;
    for (int i = 0; i < loss_count; i++)
      if (slot >= loss_from[i] && slot <= loss_to[i]) return 1;
    return 0;
  endfunction

  // A clock held from..to delays every response in flight.
  task automatic clock_held(input realtime from, input realtime to);
    if (hold_count < SPANS) begin
      hold_from[hold_count] = from;
      hold_to[hold_count]   = to;
      hold_count++;
    end else tb_error("check", "too many clock holds");
  endtask

  // ==========================================================================
  // Input side
  // ==========================================================================
  longint     exp_cycle [PEND];
  longint     exp_slot  [PEND];
  timeline_t  exp_timeline [PEND];
  sample_t [3:0] exp_refl [PEND];
  sample_t [3:0] exp_line [PEND];
  longint     exp_lo [PEND][4], exp_hi [PEND][4];
  bit         exp_certain [PEND][4];
  longint     exp_index [PEND][4];
  steer_t     exp_steer [PEND][4];
  int         exp_head, exp_tail;

  logic [17:0] window_now [4];
  steer_t      steer_now  [4];
  longint      cycle;
  longint      input_slots;

  initial begin
    exp_head    = 0;
    exp_tail    = 0;
    cycle       = 0;
    input_slots = 0;
    for (int t = 0; t < 4; t++) begin
      window_now[t] = '0;
      steer_now[t]  = '0;
    end
  end

  // A corr reset ends the stream. Slots in flight never come out, and the
  // unit's window and steering registers restart from zero.
  always @(negedge corr_rst_n) begin
    exp_head = exp_tail;
    for (int t = 0; t < 4; t++) begin
      window_now[t]     = '0;
      steer_now[t]      = '0;
      realign_direct[t] = 0;
    end
    path_down();
    loss_count = 0;
    end_epoch();
  end

  task automatic take_input();
    longint  slot, index, lo, hi;
    sample_t sample;
    steer_t  value;
    int      k;

    slot = longint'(direct_slot);
    input_slots++;

    if (timeline.strobe && timeline.slot == 8'd0 && timeline.first_block)
      for (int t = 0; t < 4; t++) begin
        steer_now[t]  = steer_next[t];
        value         = steer_now[t];
        window_now[t] = value.window;
      end
    for (int t = 0; t < 4; t++)
      if (direct_realign[t]) realign_direct[t] = slot;

    if (exp_tail - exp_head >= PEND) tb_error("check", "more than 256 slots in flight");
    k = exp_tail % PEND;
    exp_cycle[k]    = cycle;
    exp_slot[k]     = slot;
    exp_timeline[k] = timeline;
    exp_refl[k]     = reflected;
    for (int t = 0; t < 4; t++) begin
      index = slot - line_offset - longint'(window_now[t]);
      lo = (realign_direct[t] > path_lo) ? realign_direct[t] : path_lo;
      hi = (realign_direct[t] > path_hi) ? realign_direct[t] : path_hi;
      sample = (index >= 0) ? direct_sample(epoch, t, index, direct_invalid_rate) : sample_t'(0);
      exp_index[k][t]   = index;
      exp_line[k][t]    = sample;
      exp_steer[k][t]   = steer_now[t];
      exp_lo[k][t]      = lo;
      exp_hi[k][t]      = hi;
      exp_certain[k][t] = sample.valid && index >= hi;
    end
    exp_tail++;
  endtask

  // ==========================================================================
  // SRAM bus at the FPGA pins
  // ==========================================================================
  // The command pins change at the internal sram_clk edge, so each edge sees
  // the command launched one edge before. Write data are on DQ two edges
  // after their command.
  int unsigned write_stamp [0:(1 << 20) - 1];
  logic [2:0]  write_pipe_valid;
  logic [35:0] write_pipe_data [3];
  logic [19:0] write_pipe_addr [3];
  bit          write_group_known;
  longint      write_group;
  int          write_beam;
  int          last_command, command_before, previous_command;
  longint      bus_writes, bus_reads, missing_turnarounds, turnaround_idles, write_read_switches;

  longint  read_word [4][READS];
  realtime read_time [4][READS];
  int      read_head [4], read_tail [4];

  initial begin
    write_pipe_valid    = '0;
    write_group_known   = 1'b0;
    write_group         = 0;
    write_beam          = 0;
    last_command        = 0;
    command_before      = 0;
    previous_command    = 0;
    bus_writes          = 0;
    bus_reads           = 0;
    missing_turnarounds = 0;
    turnaround_idles    = 0;
    write_read_switches = 0;
    for (int t = 0; t < 4; t++) begin
      read_head[t] = 0;
      read_tail[t] = 0;
    end
  end

  // A path reset may discard responses launched before it, and every ring
  // word written before it is stale afterwards.
  task automatic flush_point();
    if (flush_count < SPANS) begin
      flush_time[flush_count] = $realtime;
      flush_count++;
    end else tb_error("check", "too many flush points");
    session++;
    write_pipe_valid  = '0;
    write_group_known = 1'b0;
    write_beam        = 0;
  endtask

  always @(negedge sram_rst_n) if (corr_rst_n !== 1'b0) flush_point();
  always @(negedge corr_rst_n) flush_point();

  // The pins seen at an edge hold the command launched at the edge before,
  // so a command is judged by the reset state and session at its launch.
  bit     launch_in_reset = 1'b1;
  int     launch_session  = -1;
  longint stale_commands  = 0;
  final tb_info("check", $sformatf("%0d commands launched before a flush and seen after it", stale_commands));

  always @(posedge sram_clk) begin : bus
    logic [19:0] address;
    longint      group, newest;
    int          beam;

    // write data
    if (write_pipe_valid[1]) begin
      if (sram_dq !== write_pipe_data[1])
        tb_error("check", $sformatf("write of %05h drove %h on DQ, expected %h",
                                    write_pipe_addr[1], sram_dq, write_pipe_data[1]));
    end
    write_pipe_valid   = {write_pipe_valid[1:0], 1'b0};
    write_pipe_data[2] = write_pipe_data[1];
    write_pipe_data[1] = write_pipe_data[0];
    write_pipe_addr[2] = write_pipe_addr[1];
    write_pipe_addr[1] = write_pipe_addr[0];

    // command: 0 idle, 1 write, 2 read
    command_before = last_command;
    if (sram_ce_n === 1'b0 && launch_in_reset) begin
      tb_error("check", "SRAM selected while a domain is in reset");
      last_command = 0;
    end else if (sram_ce_n === 1'b0 && launch_session != session) begin
      stale_commands++;
      last_command = (sram_we_n === 1'b0) ? 1 : 2;
    end else if (sram_ce_n === 1'b0 && sram_we_n === 1'b0) begin
      address = sram_a;
      beam    = int'(address[19:18]);
      bus_writes++;
      if (last_command == 2) begin
        missing_turnarounds++;
        tb_error("check", $sformatf("write of %05h launched in the cycle after a read", address));
      end

      // Groups come in order, four beams each, so a skipped group shows as
      // a jump without a path reset in between.
      newest = (slot_next >> 2) - 1;
      group  = newest - posmod(newest - longint'(address[17:0]), ring_words);
      if (beam != write_beam)
        tb_error("check", $sformatf("write of beam %0d where beam %0d was due", beam, write_beam));
      if (beam == 0) begin
        if (write_group_known && group != write_group + 1)
          tb_error("check", $sformatf("write group %0d follows group %0d with no path reset", group, write_group));
        write_group_known = 1'b1;
        write_group       = group;
      end else if (group != write_group) begin
        tb_error("check", $sformatf("beam %0d of group %0d written inside group %0d", beam, group, write_group));
      end
      write_beam = (beam + 1) % 4;
      if (group < 0) tb_error("check", $sformatf("write of %05h before its group was formed", address));
      write_stamp[address] = session;
      write_pipe_valid[0]  = 1'b1;
      write_pipe_addr[0]   = address;
      write_pipe_data[0]   = ring_word(epoch, beam, group, direct_invalid_rate);
      last_command = 1;
    end else if (sram_ce_n === 1'b0 && sram_we_n === 1'b1) begin
      address = sram_a;
      beam    = int'(address[19:18]);
      bus_reads++;
      if (write_stamp[address] != session)
        tb_error("check", $sformatf("read of %05h, which was not written since the path became ready", address));
      if (read_tail[beam] - read_head[beam] >= READS) tb_error("check", "read list overflow");
      read_word[beam][read_tail[beam] % READS] = longint'(address[17:0]);
      read_time[beam][read_tail[beam] % READS] = $realtime;
      read_tail[beam]++;
      if (last_command == 1) write_read_switches++;
      last_command = 2;
    end else if (sram_ce_n === 1'b1) begin
      last_command = 0;
    end else begin
      if (image_ready) tb_error("check", $sformatf("CE#=%b WE#=%b at an sram_clk edge", sram_ce_n, sram_we_n));
      last_command = 0;
    end
    if (last_command == 1 && command_before == 0 && previous_command == 2) turnaround_idles++;
    previous_command = command_before;
    launch_in_reset  = (corr_rst_n !== 1'b1 || sram_rst_n !== 1'b1);
    launch_session   = session;
  end

  // ==========================================================================
  // Responses and drops
  // ==========================================================================
  // Every read returns a word that the reader either stores for its slot or
  // drops and counts. A run of slots that share a word shows a valid sample
  // exactly when its word was stored, so the reads left over between the
  // runs that show one are the drops. Each drop is placed in the second in
  // which its response can reach the reader.
  longint  run_word [4];
  bit      run_open [4], run_valid [4], run_certain [4];
  longint  run_group [4];
  longint  maybe_word [4][64];
  int      maybe_count [4];

  int      cand_track [CANDS];
  realtime cand_from [CANDS], cand_to [CANDS];
  bit      cand_ambiguous [CANDS];
  int      cand_count;
  longint  late_then_stored;
  longint  dropped_reads;
  longint  recent_word [4][2][16];
  realtime recent_time [4][2][16];
  int      recent_count [4][2];

  initial begin
    cand_count       = 0;
    late_then_stored = 0;
    dropped_reads    = 0;
    for (int t = 0; t < 4; t++) begin
      run_open[t]        = 1'b0;
      maybe_count[t]     = 0;
      recent_count[t][0] = 0;
      recent_count[t][1] = 0;
    end
  end

  // A dropped word and a stored word of the same ring word within 3 us show
  // a late response next to a newer request for its address. Kind 0 is a
  // drop and kind 1 a stored word.
  task automatic note_word(input int t, input int kind, input longint word, input realtime when);
    int k;
    for (int i = 0; i < 16 && i < recent_count[t][1 - kind]; i++)
      if (recent_word[t][1 - kind][i] == word && recent_time[t][1 - kind][i] > when - 3000.0
          && recent_time[t][1 - kind][i] < when + 3000.0)
        late_then_stored++;
    k = recent_count[t][kind] % 16;
    recent_word[t][kind][k] = word;
    recent_time[t][kind][k] = when;
    recent_count[t][kind]++;
  endtask

  // A path reset drops every word that its readers hold, and a word is held
  // for up to about 1.3 us, so any read in held_window before a flush may
  // show as a drop.
  function automatic bit near_flush(input realtime time_of_read);
    for (int i = 0; i < flush_count; i++)
      if (time_of_read <= flush_time[i] && time_of_read >= flush_time[i] - held_window) return 1;
    return 0;
  endfunction

  task automatic add_candidate(input int track, input realtime time_of_read, input bit ambiguous);
    realtime latest;
    latest = time_of_read + drop_delay;
    for (int i = 0; i < hold_count; i++)
      if (latest >= hold_from[i] && time_of_read <= hold_to[i] && hold_to[i] + drop_delay > latest)
        latest = hold_to[i] + drop_delay;
    if (cand_count >= CANDS) begin
      tb_error("check", "too many dropped reads to place");
      return;
    end
    cand_track[cand_count]     = track;
    cand_from[cand_count]      = time_of_read;
    cand_to[cand_count]        = latest;
    cand_ambiguous[cand_count] = ambiguous || near_flush(time_of_read);
    cand_count++;
  endtask

  task automatic close_run(input int t);
    bit     found, maybe;
    longint word;
    int     k;

    if (!run_open[t]) return;
    run_open[t] = 1'b0;

    if (!run_valid[t]) begin
      if (!run_certain[t] && maybe_count[t] < 64) begin
        maybe_word[t][maybe_count[t]] = run_word[t];
        maybe_count[t]++;
      end
      return;
    end

    found = 1'b0;
    while (!found && read_head[t] < read_tail[t]) begin
      k    = read_head[t] % READS;
      word = read_word[t][k];
      read_head[t]++;
      if (word == run_word[t]) begin
        found = 1'b1;
        note_word(t, 1, word, read_time[t][k]);
      end else begin
        maybe = 1'b0;
        for (int i = 0; i < maybe_count[t]; i++) if (maybe_word[t][i] == word) maybe = 1'b1;
        add_candidate(t, read_time[t][k], maybe);
        dropped_reads++;
        note_word(t, 0, word, read_time[t][k]);
      end
    end
    if (!found)
      tb_error("check", $sformatf("track %0d: valid samples of ring word %05h that no SRAM read fetched",
                                  t, run_word[t]));
    maybe_count[t] = 0;
  endtask

  // A word is used within about 1.3 us of its read (response and prefetch),
  // so a read still unmatched 10 us later, beyond any clock hold here, was
  // dropped.
  task automatic settle_old_reads(input int t);
    bit maybe;
    int k;
    while (read_head[t] < read_tail[t] && read_time[t][read_head[t] % READS] < $realtime - 10000.0) begin
      k     = read_head[t] % READS;
      maybe = 1'b0;
      for (int i = 0; i < maybe_count[t]; i++) if (maybe_word[t][i] == read_word[t][k]) maybe = 1'b1;
      add_candidate(t, read_time[t][k], maybe);
      dropped_reads++;
      note_word(t, 0, read_word[t][k], read_time[t][k]);
      read_head[t]++;
    end
  endtask

  // Reads still unmatched when the stream ends may have been dropped before
  // the reset or discarded by it.
  task automatic end_epoch();
    for (int t = 0; t < 4; t++) begin
      close_run(t);
      while (read_head[t] < read_tail[t]) begin
        add_candidate(t, read_time[t][read_head[t] % READS], 1'b1);
        read_head[t]++;
      end
      maybe_count[t] = 0;
    end
  endtask

  // ==========================================================================
  // Output side
  // ==========================================================================
  realtime  second_start [SECS];
  bit       second_from_boundary [SECS];
  longint   seen_line_invalid [SECS][4], seen_refl_invalid [SECS][4];
  longint   report_line [SECS][4], report_refl [SECS][4], report_drops [SECS][4];
  bit       report_taken [SECS];
  int       second;
  bit       report_due;
  path_status_t [3:0] held_status;
  longint   output_slots, line_valid_count, line_invalid_count, groups_two_words, groups_three_words,
            groups_four_words, steps_three_words, steps_five_words;
  longint   run_starts [4], run_streak [4];
  longint   start_group;

  initial begin
    second             = 0;
    second_start[0]    = 0.0;
    second_from_boundary[0] = 1'b0;
    report_taken[0]    = 1'b0;
    report_due         = 1'b0;
    held_status        = '0;
    output_slots       = 0;
    line_valid_count   = 0;
    line_invalid_count = 0;
    groups_two_words   = 0;
    groups_three_words = 0;
    groups_four_words  = 0;
    steps_three_words  = 0;
    steps_five_words   = 0;
    start_group        = -1;
    for (int t = 0; t < 4; t++) begin
      seen_line_invalid[0][t] = 0;
      seen_refl_invalid[0][t] = 0;
      run_starts[t] = 0;
      run_streak[t] = 0;
    end
  end

  task automatic open_second(input bit from_boundary);
    if (second + 1 >= SECS) begin
      tb_error("check", "too many seconds");
      return;
    end
    second++;
    second_start[second]         = $realtime;
    second_from_boundary[second] = from_boundary;
    report_taken[second]         = 1'b0;
    for (int t = 0; t < 4; t++) begin
      seen_line_invalid[second][t] = 0;
      seen_refl_invalid[second][t] = 0;
    end
  endtask

  always @(negedge corr_rst_n) begin
    open_second(1'b0);
    report_due  = 1'b0;
    held_status = '0;
  end

  task automatic take_output();
    int      k;
    longint  word, group;
    sample_t got, wanted, refl;
    bit      all_two, all_three, all_four, all_five, lossy;
    logic [1:0] class_of [4];
    path_status_t status;

    output_slots++;
    if (exp_head == exp_tail) begin
      tb_error("check", "output slot with no input slot behind it");
      return;
    end
    k = exp_head % PEND;
    exp_head++;

    // per-second status, held for the whole second
    if (report_due) begin
      for (int t = 0; t < 4; t++) begin
        status = path_status[t];
        report_line[second][t]  = longint'(status.dir_invalid);
        report_refl[second][t]  = longint'(status.refl_invalid);
        report_drops[second][t] = longint'(status.dropped);
      end
      report_taken[second] = 1'b1;
      held_status          = path_status;
      report_due           = 1'b0;
    end else if (path_status !== held_status) begin
      tb_error("check", "path_status changed inside a second");
      held_status = path_status;
    end

    if (track_timeline.slot == 8'd0 && track_timeline.block == 8'd0 && track_timeline.first_interval) begin
      open_second(1'b1);
      report_due = 1'b1;
    end

    // Latency counts from the input strobe. The slot ends two cycles after
    // it, and its output follows that end by the latency slots and 7 cycles.
    if (cycle - exp_cycle[k] != longint'(3 * expect_latency + 10))
      tb_error("check", $sformatf("slot %0d came out %0d cycles after its input strobe, expected %0d",
                                  exp_slot[k], cycle - exp_cycle[k], 3 * expect_latency + 10));
    if (track_timeline !== exp_timeline[k])
      tb_error("check", $sformatf("slot %0d: timeline %h, expected %h", exp_slot[k], track_timeline, exp_timeline[k]));
    if (track_refl !== exp_refl[k])
      tb_error("check", $sformatf("slot %0d: reflected %h, expected %h", exp_slot[k], track_refl, exp_refl[k]));

    // Each sample must be valid, must be invalid, or may be either. Loss
    // windows are declared around a disturbance after its slots went in,
    // so the class is settled here.
    lossy = in_loss(exp_slot[k]);
    for (int t = 0; t < 4; t++) begin
      wanted = exp_line[k][t];
      if (!wanted.valid || exp_index[k][t] < exp_lo[k][t]) class_of[t] = 2'd0;
      else if (exp_index[k][t] >= exp_hi[k][t] && !lossy) class_of[t] = 2'd1;
      else class_of[t] = 2'd2;
    end

    // line samples
    group = exp_slot[k] >> 2;
    if (group != start_group) begin
      start_group = group;
      for (int t = 0; t < 4; t++) run_starts[t] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      got = track_line[t];
      if (track_steer[t] !== exp_steer[k][t])
        tb_error("check", $sformatf("slot %0d track %0d: steering %h, expected %h",
                                    exp_slot[k], t, track_steer[t], exp_steer[k][t]));
      if (got.valid === 1'b1) begin
        line_valid_count++;
        if (class_of[t] == 2'd0)
          tb_error("check", $sformatf("slot %0d track %0d: valid sample %h of index %0d, which must be invalid",
                                      exp_slot[k], t, got, exp_index[k][t]));
        else if (got !== exp_line[k][t])
          tb_error("check", $sformatf("slot %0d track %0d: sample %h of index %0d, expected %h",
                                      exp_slot[k], t, got, exp_index[k][t], exp_line[k][t]));
      end else begin
        line_invalid_count++;
        seen_line_invalid[second][t]++;
        if (got !== sample_t'(0))
          tb_error("check", $sformatf("slot %0d track %0d: invalid sample carries %h", exp_slot[k], t, got));
        if (class_of[t] == 2'd1)
          tb_error("check", $sformatf("slot %0d track %0d: sample of index %0d lost",
                                      exp_slot[k], t, exp_index[k][t]));
      end
      refl = track_refl[t];
      if (refl.valid !== 1'b1) seen_refl_invalid[second][t]++;

      // runs of slots on one ring word
      word = word_of(exp_index[k][t]);
      if (!run_open[t] || word != run_word[t]) begin
        close_run(t);
        run_open[t]    = 1'b1;
        run_word[t]    = word;
        run_valid[t]   = 1'b0;
        run_certain[t] = 1'b0;
        run_starts[t]++;
        run_streak[t]++;
      end else begin
        run_streak[t] = 0;
      end
      if (got.valid === 1'b1) run_valid[t] = 1'b1;
      if (exp_certain[k][t]) run_certain[t] = 1'b1;
      settle_old_reads(t);
    end

    all_two   = 1'b1;
    all_three = 1'b1;
    all_four  = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if (run_starts[t] < 2) all_two = 1'b0;
      if (run_starts[t] < 3) all_three = 1'b0;
      if (run_starts[t] < 4) all_four = 1'b0;
    end
    if (all_two && (exp_slot[k] & 3) == 3) groups_two_words++;
    if (all_three && (exp_slot[k] & 3) == 3) groups_three_words++;
    if (all_four && (exp_slot[k] & 3) == 3) groups_four_words++;

    // every track on a new ring word in three, or five, delivered slots in a row
    all_three = 1'b1;
    all_five  = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if (run_streak[t] < 3 || class_of[t] != 2'd1) all_three = 1'b0;
      if (run_streak[t] != 5 || class_of[t] != 2'd1) all_five = 1'b0;
    end
    if (all_three) steps_three_words++;
    if (all_five) steps_five_words++;
  endtask

  always @(posedge corr_clk) begin
    cycle++;
    if (corr_rst_n === 1'b1 && direct_strobe === 1'b1) take_input();
    if (corr_rst_n === 1'b1 && track_timeline.strobe === 1'b1) take_output();
  end

  // ==========================================================================
  // End of test
  // ==========================================================================
  longint reported_drops, reported_line_invalid, checked_seconds;

  task automatic finish_checks();
    longint definite, possible, lo, hi;
    realtime from, until_time;

    reported_drops        = 0;
    reported_line_invalid = 0;
    checked_seconds       = 0;

    for (int i = exp_head; i < exp_tail; i++)
      if (cycle - exp_cycle[i % PEND] > longint'(3 * expect_latency + 10))
        tb_error("check", $sformatf("slot %0d never came out", exp_slot[i % PEND]));
    if (exp_tail - exp_head < expect_latency)
      tb_error("check", $sformatf("only %0d slots in flight at the end", exp_tail - exp_head));

    // A report taken after second s opened describes second s - 1, and is
    // zero when s - 1 did not start at a boundary (the first after a reset).
    for (int s = 1; s <= second; s++) begin
      if (!report_taken[s] || !second_from_boundary[s]) continue;
      if (!second_from_boundary[s - 1]) begin
        if (report_line[s][0] | report_line[s][1] | report_line[s][2] | report_line[s][3] |
            report_refl[s][0] | report_refl[s][1] | report_refl[s][2] | report_refl[s][3] |
            report_drops[s][0] | report_drops[s][1] | report_drops[s][2] | report_drops[s][3])
          tb_error("check", $sformatf("second %0d: the first second after a reset was reported", s - 1));
        continue;
      end
      checked_seconds++;
      from  = second_start[s - 1];
      until_time = second_start[s];
      for (int t = 0; t < 4; t++) begin
        reported_drops        += report_drops[s][t];
        reported_line_invalid += report_line[s][t];
        if (report_line[s][t] != seen_line_invalid[s - 1][t])
          tb_error("check", $sformatf("second %0d track %0d: %0d invalid line samples reported, %0d seen",
                                      s - 1, t, report_line[s][t], seen_line_invalid[s - 1][t]));
        if (report_refl[s][t] != seen_refl_invalid[s - 1][t])
          tb_error("check", $sformatf("second %0d track %0d: %0d invalid reflected samples reported, %0d seen",
                                      s - 1, t, report_refl[s][t], seen_refl_invalid[s - 1][t]));
        definite = 0;
        possible = 0;
        for (int i = 0; i < cand_count; i++) begin
          if (cand_track[i] != t) continue;
          if (cand_to[i] < from || cand_from[i] >= until_time) continue;
          if (!cand_ambiguous[i] && cand_from[i] >= from && cand_to[i] < until_time) definite++;
          else possible++;
        end
        lo = definite;
        hi = definite + possible;
        if (report_drops[s][t] < lo || report_drops[s][t] > hi)
          tb_error("check", $sformatf("second %0d track %0d: %0d dropped words reported, expected %0d%s",
                                      s - 1, t, report_drops[s][t], lo,
                                      (hi > lo) ? $sformatf(" to %0d", hi) : ""));
      end
    end
    if (checked_seconds == 0) tb_error("check", "no second was reported");
  endtask

endmodule
