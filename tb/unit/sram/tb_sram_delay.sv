// ============================================================================
// tb_sram_delay.sv -- unit testbench of the SRAM delay line
// ============================================================================

`timescale 1ns/1ps

module tb_sram_delay;

  import irc_pkg::*;
  import tb_pkg::*;
  import sram_unit_pkg::*;

  parameter int LATENCY = 32;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each clock places its edges from absolute time with its own offset in
  // ppm, so the phase between corr_clk and sram_clk drifts. A held clock
  // stops at the level asked for and restarts half a period after its
  // release. A stuttering sram_clk stays high for stutter_ns after every
  // rising edge, which slows it without a stop that the unit would detect.
  logic corr_clk = 1'b0;
  logic sram_clk = 1'b0;
  bit   corr_hold = 1'b0;
  bit   sram_hold = 1'b0;
  bit   sram_stutter = 1'b0;
  realtime stutter_ns;
  logic corr_hold_level = 1'b0;
  logic sram_hold_level = 1'b0;
  int   sram_pll;

  initial begin : corr_clock
    realtime half, base, wait_time;
    longint  edges;
    half  = 500.0 / 120.0 * (1.0 + plus_real("corr_ppm", 0.0) * 1.0e-6);
    base  = plus_real("corr_phase_ps", 1700.0) / 1000.0;
    edges = 0;
    forever begin
      if (corr_hold && corr_clk == corr_hold_level) begin
        wait (!corr_hold);
        base  = $realtime + half;
        edges = 0;
      end
      wait_time = base + real'(edges) * half - $realtime;
      if (wait_time < 0.001) wait_time = 0.001;
      #(wait_time);
      corr_clk = ~corr_clk;
      edges++;
    end
  end

  initial begin : sram_clock
    realtime half, base, wait_time;
    longint  edges;
    half  = 500.0 / (400.0 / 3.0) * (1.0 + plus_real("sram_ppm", -170.0) * 1.0e-6);
    base  = plus_real("sram_phase_ps", 300.0) / 1000.0;
    edges = 0;
    forever begin
      if (sram_hold && sram_clk == sram_hold_level) begin
        wait (!sram_hold);
        base  = $realtime + half;
        edges = 0;
      end
      wait_time = base + real'(edges) * half - $realtime;
      if (wait_time < 0.001) wait_time = 0.001;
      #(wait_time);
      sram_clk = ~sram_clk;
      edges++;
      if (sram_stutter && sram_clk) begin
        #(stutter_ns);
        base  = $realtime + half;
        edges = 0;
      end
    end
  end

  // ==========================================================================
  // Unit and SRAM
  // ==========================================================================
  logic               corr_rst_n = 1'b0;
  logic               sram_rst_n = 1'b0;
  logic               direct_strobe;
  logic [31:0]        direct_slot;
  sample_t [3:0]      direct;
  logic [3:0]         direct_realign;
  timeline_t          timeline;
  sample_t [3:0]      reflected;
  steer_t             steer_next [4];
  timeline_t          track_timeline;
  sample_t [3:0]      track_refl;
  sample_t [3:0]      track_line;
  steer_t             track_steer [4];
  path_status_t [3:0] path_status;

  wire        sram_clk_pin;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire [3:0]  sram_bw_n;
  wire        sram_cen_n, sram_zz, sram_mode;

  sram_delay #(.LATENCY(LATENCY)) dut (
    .corr_clk       (corr_clk),
    .corr_rst_n     (corr_rst_n),
    .sram_clk       (sram_clk),
    .sram_rst_n     (sram_rst_n),
    .direct_strobe  (direct_strobe),
    .direct_slot    (direct_slot),
    .direct         (direct),
    .direct_realign (direct_realign),
    .timeline       (timeline),
    .reflected      (reflected),
    .steer_next     (steer_next),
    .track_timeline (track_timeline),
    .track_refl     (track_refl),
    .track_line     (track_line),
    .track_steer    (track_steer),
    .path_status    (path_status),
    .path_update    (),
    .sram_clk_pin   (sram_clk_pin),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram_bw_n      (sram_bw_n),
    .sram_cen_n     (sram_cen_n),
    .sram_zz        (sram_zz),
    .sram_mode      (sram_mode)
  );

  sram_board board (
    .sram_clk      (sram_clk_pin),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_cen_n    (sram_cen_n),
    .sram_zz       (sram_zz),
    .sram_mode     (sram_mode)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change at the falling corr_clk edge, so every slot is stable
  // around the rising edge that samples it. A slot is one strobe cycle and
  // two quiet ones.
  longint slot_next;
  int     epoch;
  bit     stream_on;
  int     phase;
  int     blocks, intervals, interval_slots, second_slots;
  longint timeline_offset;
  int     refl_invalid_rate, direct_invalid_rate;
  logic [3:0] realign_request;
  bit     release_request;
  bit     restart_request;
  int     release_delay;
  bit     starting;
  int     start_countdown;
  bit     steer_due;

  // window plan: from interval plan_from on, track plan_track uses
  // plan_window; the last matching entry wins
  longint plan_from [256];
  int     plan_track [256];
  int     plan_window [256];
  int     plan_count;
  int     window_base [4];

  initial begin
    slot_next         = 0;
    epoch             = 0;
    stream_on         = 1'b0;
    phase             = 0;
    blocks            = 8;
    intervals         = 2;
    timeline_offset   = 1000;
    refl_invalid_rate = 0;
    direct_invalid_rate = int'(plus_int("direct_invalid_rate", 0));
    realign_request   = '0;
    release_request   = 1'b0;
    restart_request   = 1'b0;
    release_delay     = 0;
    starting          = 1'b0;
    start_countdown   = 0;
    steer_due         = 1'b0;
    plan_count        = 0;
    for (int t = 0; t < 4; t++) window_base[t] = 0;
    direct_strobe     = 1'b0;
    direct_slot       = '0;
    direct            = '0;
    direct_realign    = '0;
    timeline          = '0;
    reflected         = '0;
    for (int t = 0; t < 4; t++) steer_next[t] = '0;
  end

  function automatic int window_of(input int track, input longint interval);
    int value;
    value = window_base[track];
    for (int i = 0; i < plan_count; i++)
      if (plan_track[i] == track && plan_from[i] <= interval) value = plan_window[i];
    return value;
  endfunction

  task automatic plan(input longint from_interval, input int track, input int window);
    plan_from[plan_count]   = from_interval;
    plan_track[plan_count]  = track;
    plan_window[plan_count] = window;
    plan_count++;
  endtask

  function automatic steer_t steer_of(input int track, input longint interval);
    steer_t value;
    value.window  = 18'(window_of(track, interval));
    value.doppler = doppler_of(track, interval);
    value.seq_num = 16'(interval);
    return value;
  endfunction

  function automatic longint interval_of(input longint slot);
    return (slot + timeline_offset) / interval_slots;
  endfunction

  function automatic longint interval_start(input longint interval);
    return interval * interval_slots - timeline_offset;
  endfunction

  task automatic drive_slot();
    longint position, in_second, interval;
    int     interval_in_second, block;

    // A restart starts a new second at this slot, as an acquisition does.
    if (restart_request)
      timeline_offset = ((slot_next + timeline_offset) / second_slots + 1) * second_slots - slot_next;

    position           = slot_next + timeline_offset;
    in_second          = position % second_slots;
    interval_in_second = int'(in_second / interval_slots);
    block              = int'((in_second / 200) % blocks);
    interval           = position / interval_slots;

    timeline.strobe         = 1'b1;
    timeline.slot           = 8'(in_second % 200);
    timeline.block          = 8'(block);
    timeline.interval       = 10'(interval_in_second);
    timeline.first_block    = (block == 0);
    timeline.last_block     = (block == blocks - 1);
    timeline.first_interval = (interval_in_second == 0);
    timeline.last_interval  = (interval_in_second == intervals - 1);
    timeline.restart        = restart_request;
    timeline.tag            = TAG_BITS'(position / second_slots);
    timeline.prepare        = 1'b0;
    restart_request         = 1'b0;

    direct_strobe  = 1'b1;
    direct_slot    = 32'(slot_next);
    direct_realign = realign_request;
    realign_request = '0;
    for (int b = 0; b < 4; b++) begin
      direct[b]    = direct_sample(epoch, b, slot_next, direct_invalid_rate);
      reflected[b] = reflected_sample(epoch, b, slot_next, refl_invalid_rate);
    end
    steer_due = (in_second % 200 == 0) && block == 0;
    if (steer_due || slot_next == 0)
      for (int t = 0; t < 4; t++) steer_next[t] = steer_of(t, interval);
    slot_next++;
  endtask

  // The steering unit moves to the next interval right after the strobe of
  // an interval's first slot, so the new value is driven in the next cycle.
  always @(negedge corr_clk) begin
    if (release_request) begin
      corr_rst_n      = 1'b1;
      release_request = 1'b0;
      starting        = 1'b1;
      start_countdown = release_delay;
    end
    if (starting) begin
      if (start_countdown == 0) begin
        stream_on = 1'b1;
        phase     = 0;
        starting  = 1'b0;
      end else begin
        start_countdown--;
      end
    end
    if (!stream_on) begin
      direct_strobe   = 1'b0;
      timeline.strobe = 1'b0;
      direct_realign  = '0;
    end else if (phase == 0) begin
      drive_slot();
      phase = 1;
    end else begin
      direct_strobe    = 1'b0;
      timeline.strobe  = 1'b0;
      direct_realign   = '0;
      if (phase == 1 && steer_due)
        for (int t = 0; t < 4; t++) steer_next[t] = steer_of(t, interval_of(slot_next - 1) + 1);
      steer_due = 1'b0;
      phase = (phase == 2) ? 0 : 2;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  sram_unit_check check (
    .corr_clk       (corr_clk),
    .corr_rst_n     (corr_rst_n),
    .sram_clk       (sram_clk),
    .sram_rst_n     (sram_rst_n),
    .epoch          (epoch),
    .slot_next      (slot_next),
    .direct_invalid_rate (direct_invalid_rate),
    .direct_strobe  (direct_strobe),
    .direct_slot    (direct_slot),
    .direct         (direct),
    .direct_realign (direct_realign),
    .timeline       (timeline),
    .reflected      (reflected),
    .steer_next     (steer_next),
    .track_timeline (track_timeline),
    .track_refl     (track_refl),
    .track_line     (track_line),
    .track_steer    (track_steer),
    .path_status    (path_status),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n)
  );

  // ---------------------------------------------------------------- covers inside the unit
  // These name the unit's own registers, only to show that a test reached
  // the state it was written for. No check depends on them.
  longint cover_first_push, cover_overflow, cover_credit_stall, cover_reads_at_reset, cover_idle_turn;
  longint cover_two_steer, cover_stop_reset, cover_stray_reset;
  int     reads_since_write, most_reads_between_writes, most_read_fill, most_response_fill, most_buffered;
  logic   stop_seen = 1'b0;
  realtime last_sram_edge = 0.0, sram_gap = 0.0;

  always @(posedge sram_clk) begin
    sram_gap       = $realtime - last_sram_edge;
    last_sram_edge = $realtime;
  end

  initial begin
    cover_first_push          = 0;
    cover_overflow            = 0;
    cover_credit_stall        = 0;
    cover_reads_at_reset      = 0;
    cover_idle_turn           = 0;
    cover_two_steer           = 0;
    cover_stop_reset          = 0;
    cover_stray_reset         = 0;
    stutter_ns                = plus_real("stutter_ns", 25.0);
    reads_since_write         = 0;
    most_reads_between_writes = 0;
    most_read_fill            = 0;
    most_response_fill        = 0;
    most_buffered             = 0;
  end

  always @(posedge corr_clk) if (corr_rst_n === 1'b1) begin
    if (dut.core.write_push === 1'b1) begin
      if (reads_since_write > most_reads_between_writes) most_reads_between_writes = reads_since_write;
      reads_since_write = 0;
    end
    if (dut.core.read_push === 1'b1) reads_since_write++;
    if (dut.core.write_push === 1'b1 && dut.core.path_flush === 1'b1) cover_first_push++;
    if (dut.core.overflow === 1'b1) cover_overflow++;
    if (dut.core.stray === 1'b1) cover_stray_reset++;
    if (dut.core.steer_waiting === 2'b11) cover_two_steer++;
    if (dut.core.sram_stopped === 1'b1 && stop_seen === 1'b0) begin
      cover_stop_reset++;
      tb_info("tb", $sformatf("sram_clk stop seen at slot %0d, %.2f ns after an edge that followed a gap of %.2f ns",
                              slot_next, $realtime - last_sram_edge, sram_gap));
    end
    stop_seen = dut.core.sram_stopped;
    if (dut.core.ready === 1'b1 && 16 - int'(dut.core.read_space) > most_read_fill)
      most_read_fill = 16 - int'(dut.core.read_space);
    if ($countones(dut.core.g_reader[0].reader.buffer_used) > most_buffered)
      most_buffered = $countones(dut.core.g_reader[0].reader.buffer_used);
    if ($countones(dut.core.g_reader[1].reader.buffer_used) > most_buffered)
      most_buffered = $countones(dut.core.g_reader[1].reader.buffer_used);
    if ($countones(dut.core.g_reader[2].reader.buffer_used) > most_buffered)
      most_buffered = $countones(dut.core.g_reader[2].reader.buffer_used);
    if ($countones(dut.core.g_reader[3].reader.buffer_used) > most_buffered)
      most_buffered = $countones(dut.core.g_reader[3].reader.buffer_used);
  end

  always @(posedge sram_clk) if (dut.core.controller.running === 1'b1) begin
    if (dut.core.controller.credit === 1'b0 && dut.core.sram_read_ready === 1'b1
        && dut.core.sram_write_ready === 1'b0)
      cover_credit_stall++;
    if (dut.core.controller.select_idle_turn === 1'b1) cover_idle_turn++;
    if (16 - int'(dut.core.sram_response_space) > most_response_fill)
      most_response_fill = 16 - int'(dut.core.sram_response_space);
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_slot(input longint slot);
    while (slot_next < slot) @(negedge corr_clk);
  endtask

  task automatic wait_slots(input longint count);
    wait_slot(slot_next + count);
  endtask

  // Returns just after the strobe of the first slot of a slot group.
  task automatic wait_group_start();
    do @(posedge corr_clk); while (!(direct_strobe === 1'b1 && direct_slot[1:0] == 2'd0));
  endtask

  task automatic set_frame(input int coh_blocks, input int sec_intervals, input longint offset);
    blocks          = coh_blocks;
    intervals       = sec_intervals;
    interval_slots  = 200 * coh_blocks;
    second_slots    = interval_slots * sec_intervals;
    timeline_offset = offset;
  endtask

  // Both domains start in reset. The sram domain leaves it first, and the
  // stream starts in the first corr_clk cycle after the corr release.
  task automatic power_up();
    sram_pll = pll_register();
    #(200.0);
    @(negedge sram_clk);
    sram_rst_n = 1'b1;
    pll_locked[sram_pll] = 1'b1;
    #(100.0);
    check.path_up(0);
    release_delay   = 0;
    release_request = 1'b1;
    wait (corr_rst_n === 1'b1);
    image_ready = 1'b1;
  endtask

  // The first second after a reset is never reported, so a test ends only
  // after two full quiet seconds have been reported.
  task automatic quiet_tail();
    longint from;
    from = slot_next;
    wait_slot(from + 2 * second_slots + 2 * interval_slots + 64);
  endtask

  task automatic stop_sram_clock(input logic level);
    tb_info("tb", $sformatf("sram_clk held %s at slot %0d", level ? "high" : "low", slot_next));
    pll_locked[sram_pll] = 1'b0;
    sram_hold_level = level;
    sram_hold = 1'b1;
    wait (sram_clk === level);
  endtask

  task automatic stutter_sram_clock(input bit on);
    tb_info("tb", $sformatf("sram_clk stutter %s at slot %0d", on ? "on" : "off", slot_next));
    sram_stutter = on;
  endtask

  task automatic start_sram_clock();
    tb_info("tb", $sformatf("sram_clk released at slot %0d", slot_next));
    sram_hold = 1'b0;
    @(posedge sram_clk);
    pll_locked[sram_pll] = 1'b1;
  endtask

  task automatic sram_reset_assert();
    tb_info("tb", $sformatf("sram reset asserted at slot %0d", slot_next));
    sram_rst_n = 1'b0;
    check.path_down();
  endtask

  task automatic sram_reset_release();
    @(negedge sram_clk);
    tb_info("tb", $sformatf("sram reset released at slot %0d", slot_next));
    sram_rst_n = 1'b1;
    if (corr_rst_n === 1'b1) check.path_up(slot_next - 1);
  endtask

  // A corr reset stops the stream. The slot count restarts at zero on new
  // data when the stream comes back, as after an acquisition.
  task automatic corr_reset_assert();
    tb_info("tb", $sformatf("corr reset asserted at slot %0d of epoch %0d", slot_next, epoch));
    corr_rst_n = 1'b0;
    stream_on  = 1'b0;
    epoch++;
    slot_next  = 0;
  endtask

  task automatic corr_reset_release(input int delay_cycles, input longint offset);
    timeline_offset = offset;
    if (sram_rst_n === 1'b1) check.path_up(0);
    release_delay   = delay_cycles;
    release_request = 1'b1;
    wait (corr_rst_n === 1'b1);
  endtask

  function automatic int first_interval_after(input longint slot);
    return int'(interval_of(slot)) + 1;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  string  test_name;
  bit     covered;
  string  cover_text;

  task automatic require(input bit condition, input string text);
    cover_text = {cover_text, "  ", text, condition ? " yes" : " NO", "\n"};
    if (!condition) covered = 1'b0;
  endtask

  // ---------------------------------------------------------------- steady traffic
  task automatic test_steady();
    int first;
    window_base = '{100, 137, 174, 211};
    refl_invalid_rate   = 37;
    direct_invalid_rate = 61;
    first = 2;
    plan(first,     0, 101);
    plan(first + 1, 1, 136);
    plan(first + 2, 2, 179);
    plan(first + 2, 3, 204);
    plan(first + 3, 0, 3000);
    plan(first + 4, 1, 2);
    plan(first + 4, 2, 9);
    plan(first + 5, 3, 12000);
    plan(first + 6, 0, 96);
    power_up();
    wait_slot(7001);
    realign_request = 4'b0100;
    wait_slot(interval_start(first + 7));
    quiet_tail();
    require(check.line_valid_count > 0, "valid line samples");
    require(check.line_invalid_count > 0, "invalid line samples");
  endtask

  // ---------------------------------------------------------------- restart soon after a boundary
  // A restart 10 slots after an interval boundary starts a new interval while
  // the boundary's slots are still in the slot line, so the unit holds two
  // steering values at once and must hand each to its own slots.
  task automatic test_steer_restart();
    window_base = '{300, 341, 382, 423};
    for (int t = 0; t < 4; t++) plan(6, t, window_base[t] + 7);
    power_up();
    wait_slot(interval_start(5) + 10);
    restart_request = 1'b1;
    wait_slots(2 * interval_slots);
    quiet_tail();
    require(cover_two_steer > 0, $sformatf("two steering values waiting (%0d cycles)", cover_two_steer));
  endtask

  // ---------------------------------------------------------------- all four windows down by one
  // The windows share one residue modulo 4, so at every fourth boundary
  // each reader needs two new words in the same group.
  task automatic test_window_step_down();
    window_base = '{400, 404, 408, 412};
    for (int i = 1; i <= 16; i++)
      for (int t = 0; t < 4; t++) plan(i, t, window_base[t] - i);
    power_up();
    wait_slot(interval_start(17));
    quiet_tail();
    require(check.groups_two_words > 0, "a group in which all four readers need two words");
  endtask

  // ---------------------------------------------------------------- window jump of 150,000
  task automatic test_window_jump();
    int jump;
    window_base = '{10000, 9999, 9998, 9997};
    jump = first_interval_after(160512 + 400);
    for (int t = 0; t < 4; t++) begin
      plan(jump,     t, 160000 - t);
      plan(jump + 2, t, 10000 - t);
    end
    power_up();
    wait_slot(interval_start(jump + 4));
    quiet_tail();
  endtask

  // ---------------------------------------------------------------- C2: reads late in a group
  // Interval starts fall on the third slot of a group and every window is
  // 3 modulo 4, so a step of 8 makes each reader ask for two new words in
  // the group's last two slots, just before the group's write entry.
  task automatic test_read_late_phase();
    set_frame(8, 2, 1002);
    window_base = '{1011, 2011, 3011, 4011};
    for (int i = 1; i <= 12; i++)
      for (int t = 0; t < 4; t++) plan(i, t, window_base[t] - ((i % 2) ? 8 : 0));
    power_up();
    wait_slot(interval_start(13));
    quiet_tail();
    require(check.groups_two_words > 0, "a group in which all four readers need two words");
    require(most_reads_between_writes >= 8, $sformatf("8 reads between two write entries (%0d)",
                                                      most_reads_between_writes));
  endtask

  // ---------------------------------------------------------------- C3: two groups of reads together
  // Tracks 0 and 1 ask at the end of every group and tracks 2 and 3 at the
  // start of the next, so each write entry has two groups' reads around it.
  task automatic test_read_bunching();
    set_frame(8, 2, 1002);
    window_base = '{1011, 2011, 3012, 4012};
    for (int i = 1; i <= 12; i++)
      for (int t = 0; t < 4; t++) plan(i, t, window_base[t] + ((i % 2) ? 8 : 0));
    power_up();
    wait_slot(interval_start(13));
    quiet_tail();
    require(most_reads_between_writes >= 8, $sformatf("8 reads between two write entries (%0d)",
                                                      most_reads_between_writes));
    require(most_read_fill > 4, $sformatf("read queue holding more than one group's reads (%0d)", most_read_fill));
  endtask

  // ---------------------------------------------------------------- three new words inside a group
  // Interval starts fall on a group's third slot and every window steps by
  // 2 modulo 4, with the old window 1 modulo 4 at every other boundary.
  // There the old interval's last slot opens a word at lane 0 and the new
  // interval's first two slots open two more, so each reader needs three
  // words in the group's last three slots.
  task automatic test_window_step_in_group();
    set_frame(8, 2, 1002);
    window_base = '{4001, 5001, 1001, 2001};
    for (int i = 1; i <= 12; i++) begin
      plan(i, 0, 4001 - 18 * i);
      plan(i, 1, 5001 - 22 * i);
      plan(i, 2, 1001 + 14 * i);
      plan(i, 3, 2001 + 26 * i);
    end
    power_up();
    wait_slot(interval_start(13));
    quiet_tail();
    require(check.groups_three_words > 0, "a group in which all four readers need three words");
  endtask

  // ---------------------------------------------------------------- three new words in three slots
  // Interval starts fall on the group position named by the test. At every
  // other boundary each window steps by 4m + 2 up or 4m - 2 down, from a
  // last slot on lane 0 to a first slot on lane 3, so every reader asks for
  // words in three slots in a row. The later steps include +2, which asks
  // for words X, X - 1 and X again.
  function automatic int step_of(input int interval, input int track);
    if (interval % 2 == 0) return 0;
    if (interval < 9)
      case (track)
        0:       return -18;
        1:       return -22;
        2:       return 14;
        default: return 26;
      endcase
    case (track)
      0:       return 2;
      1:       return -6;
      2:       return 6;
      default: return -10;
    endcase
  endfunction

  task automatic test_step_in_group();
    int position;
    position = 0;
    for (int p = 1; p < 4; p++) if (test_name == $sformatf("sram_step_in_group_%0d", p)) position = p;
    set_frame(8, 2, 1000 + (4 - position) % 4);
    for (int t = 0; t < 4; t++) window_base[t] = 1000 * (t + 1) + (position + 3) % 4;
    for (int i = 1; i <= 16; i++)
      for (int t = 0; t < 4; t++) plan(i, t, window_base[t] + step_of(i, t));
    power_up();
    wait_slot(interval_start(17));
    quiet_tail();
    require(check.steps_three_words >= 6, $sformatf("all four readers changing words in three slots in a row (%0d)",
                                                    check.steps_three_words));
  endtask

  // ---------------------------------------------------------------- two steps around a restart
  // Each round restarts the timeline on group slot N, so that the interval
  // start 1,600 slots later falls on slot N too, and restarts again two
  // slots after that interval start. Both the interval start and the second
  // restart step every window by 4m + 2 up or 4m - 2 down. The windows are
  // 3 + N modulo 4, so the last slot before the interval start is on lane 0
  // and every reader asks in five slots in a row (X, X - 1, X, X - 1, X for
  // +2). A step of 2 modulo 4 taken twice keeps the residue, so every round
  // starts from it again.
  int double_rounds;

  function automatic longint next_second_interval(input longint slot);
    return ((slot + timeline_offset) / second_slots + 1) * intervals;
  endfunction

  task automatic double_step(input int position, input int step [4]);
    longint at, start, restart, rephased, stepped, resumed;
    int     window [4];

    // restart on group slot N, windows unchanged
    at = slot_next + 40;
    at += (position - at % 4 + 4) % 4;
    rephased = next_second_interval(at);
    stepped  = rephased + 1;
    for (int t = 0; t < 4; t++) begin
      window[t] = window_of(t, interval_of(slot_next));
      plan(rephased, t, window[t]);
      plan(stepped, t, window[t] + step[t]);
    end
    wait_slot(at);
    restart_request = 1'b1;
    wait_slots(2);

    // second step at a restart two slots after the interval start
    start   = interval_start(stepped);
    restart = start + 2;
    resumed = next_second_interval(restart);
    for (int t = 0; t < 4; t++) plan(resumed, t, window[t] + 2 * step[t]);
    wait_slot(restart);
    restart_request = 1'b1;
    tb_info("tb", $sformatf("interval start at slot %0d and restart at slot %0d, group slot %0d, steps %0d %0d %0d %0d",
                            start, restart, start % 4, step[0], step[1], step[2], step[3]));
    wait_slots(100);
  endtask

  task automatic test_double_step();
    int position;
    int step [4];
    position = 1;
    step     = '{2, 2, 2, 2};
    for (int p = 0; p < 4; p++)
      if (test_name == $sformatf("sram_double_step_%0d", p)) begin
        position = p;
        step     = '{2, 6, -6, -10};
      end
    double_rounds = int'(plus_int("double_rounds", 8));
    for (int t = 0; t < 4; t++) window_base[t] = 1000 * (t + 1) + (position + 3) % 4;
    power_up();
    wait_slot(512 + 4000 + 400);
    for (int e = 0; e < double_rounds; e++) double_step(position, step);
    wait_slots(interval_slots);
    quiet_tail();
    require(check.steps_five_words >= double_rounds,
            $sformatf("all four readers changing words in five slots in a row (%0d)", check.steps_five_words));
    if (position < 2)
      require(check.groups_four_words >= double_rounds,
              $sformatf("a group in which every reader needs four words (%0d)", check.groups_four_words));
    require(most_buffered >= 3, $sformatf("a reader with three requests waiting (%0d)", most_buffered));
    if (most_buffered > 3)
      tb_error("tb", $sformatf("%0d requests waiting in a reader, more than three", most_buffered));
  endtask

  // ---------------------------------------------------------------- C1: late responses
  // The ring cannot be shortened, so a response late by a whole lap cannot
  // be made here. Instead sram_clk stutters past the prefetch while every
  // window steps back by 8, and each reader asks again for the ring words
  // whose first requests are still waiting. The late responses must be
  // dropped and counted while the new requests are served. A stop would
  // reset the sram domain, so the clock only stutters, high between edges,
  // which keeps the capture of a read in flight intact.
  task automatic test_late_response_lap();
    longint step, hold_start, hold_end;
    realtime held_at;
    window_base = '{600, 601, 602, 603};
    for (int e = 0; e < 12; e++)
      for (int t = 0; t < 4; t++) plan(4 + e, t, window_base[t] + 8 * (e + 1));
    power_up();
    for (int e = 0; e < 12; e++) begin
      step       = interval_start(4 + e);
      hold_start = step - 9 + (e % 3);
      hold_end   = step + 8 + e;
      wait_slot(hold_start);
      check.allow_loss(hold_start - 12, hold_end + 16);
      held_at = $realtime;
      stutter_sram_clock(1'b1);
      wait_slot(hold_end);
      stutter_sram_clock(1'b0);
      @(posedge sram_clk);
      check.clock_held(held_at, $realtime);
    end
    wait_slot(interval_start(17));
    quiet_tail();
    require(check.dropped_reads > 0, $sformatf("late responses (%0d)", check.dropped_reads));
    require(check.late_then_stored > 0,
            $sformatf("a late word followed by a stored one of the same ring word (%0d)", check.late_then_stored));
    require(cover_stop_reset == 0, $sformatf("no stop detected in the stutter (%0d)", cover_stop_reset));
  endtask

  // ---------------------------------------------------------------- sram_clk held low
  // Held low, the clock stops between the falling edge that makes the
  // SRAM's next output edge and the edge that captures the word before it,
  // so the capture after the stop would take the next read's word. The unit
  // must see the stop, reset the sram domain and realign after the clock
  // returns. The hold starts at a different sram_clk edge each time.
  task automatic test_clock_hold_low();
    longint  at;
    realtime held_at;
    window_base = '{300, 301, 302, 303};
    power_up();
    wait_slot(3000);
    for (int e = 0; e < 12; e++) begin
      wait_group_start();
      repeat (e) @(posedge sram_clk);
      at = slot_next;
      check.allow_loss(at - 40, at + 8 + 16);
      held_at = $realtime;
      stop_sram_clock(1'b0);
      check.flush_point();
      wait_slots(8);
      check.clock_held(held_at, $realtime);
      start_sram_clock();
      check.path_up(slot_next - 1);
      wait_slots(512 + 303 + 400);
    end
    quiet_tail();
    require(cover_stop_reset == 12, $sformatf("a stop reset at every hold (%0d)", cover_stop_reset));
  endtask

  // ---------------------------------------------------------------- turnaround
  // Two readers ask in the first slot of a group and one in its last, so a
  // write entry often becomes visible just after a read was launched.
  task automatic test_turnaround();
    window_base = '{101, 136, 179, 204};
    power_up();
    wait_slot(2 * second_slots);
    quiet_tail();
    require(cover_idle_turn > 100, $sformatf("idle cycles inserted at a read-to-write switch (%0d)", cover_idle_turn));
    require(check.turnaround_idles >= cover_idle_turn,
            $sformatf("read, idle cycle, write on the pins (%0d)", check.turnaround_idles));
    require(check.write_read_switches > 1000,
            $sformatf("reads right after a write entry (%0d)", check.write_read_switches));
  endtask

  // ---------------------------------------------------------------- sram reset in traffic
  // Each 10 us reset is released at a different sram_clk edge of a slot
  // group, so one release puts a write entry in the first cycle of ready.
  task automatic test_reset_sram();
    longint at;
    window_base = '{200, 201, 202, 203};
    power_up();
    wait_slot(2000);
    for (int e = 0; e < 14; e++) begin
      at = slot_next;
      check.allow_loss(at - 40, at + 2);
      #(0.37 * e);
      sram_reset_assert();
      #(10000.0);
      wait_group_start();
      repeat (e) @(posedge sram_clk);
      sram_reset_release();
      wait_slots(512 + 203 + 200);
    end
    quiet_tail();
    require(cover_first_push > 0, $sformatf("write entry in the first cycle of ready (%0d)", cover_first_push));
  endtask

  // ---------------------------------------------------------------- corr reset in traffic
  // Each reset is asserted a few sram_clk cycles after a read command, so
  // reads are in the command pipeline, and at a different point of the
  // sram_clk cycle. The stream restarts in the first corr_clk cycle after
  // the release or a few cycles later.
  task automatic test_reset_corr();
    window_base = '{250, 251, 252, 253};
    power_up();
    wait_slot(4000);
    for (int e = 0; e < 8; e++) begin
      do @(posedge sram_clk); while (!(sram_ce_n === 1'b0 && sram_we_n === 1'b1));
      repeat (e % 4) @(posedge sram_clk);
      #(0.3 + 0.9 * e);
      if (dut.core.controller.read_valid != '0) cover_reads_at_reset++;
      corr_reset_assert();
      #(1000.0);
      corr_reset_release(e % 3, second_slots - 100);
      wait_slots(100 + 2 * second_slots + 64);
    end
    quiet_tail();
    require(cover_reads_at_reset > 0, $sformatf("reads in flight at the reset (%0d)", cover_reads_at_reset));
  endtask

  // ---------------------------------------------------------------- both resets
  task automatic test_reset_both();
    window_base = '{220, 221, 222, 223};
    power_up();
    wait_slot(3000);

    // sram first, corr inside it, sram released first
    check.allow_loss(slot_next - 40, slot_next + 2);
    sram_reset_assert();
    #(2000.0);
    corr_reset_assert();
    #(3000.0);
    sram_reset_release();
    #(2000.0);
    corr_reset_release(0, second_slots - 100);
    wait_slots(100 + 2 * second_slots + 64);

    // sram first, corr inside it, corr released first
    check.allow_loss(slot_next - 40, slot_next + 2);
    sram_reset_assert();
    #(1500.0);
    corr_reset_assert();
    #(1500.0);
    corr_reset_release(1, second_slots - 100);
    #(2500.0);
    sram_reset_release();
    wait_slots(100 + 2 * second_slots + 64);

    // corr first, sram inside it, corr released first
    corr_reset_assert();
    #(700.0);
    sram_reset_assert();
    #(900.0);
    corr_reset_release(2, second_slots - 100);
    #(3000.0);
    sram_reset_release();
    wait_slots(100 + 2 * second_slots + 64);
    quiet_tail();
  endtask

  // ---------------------------------------------------------------- write queue overflow
  // sram_clk stutters until the write queue overflows, and runs again from
  // the overflow's path reset.
  task automatic test_write_overflow();
    longint at, limit;
    longint overflows_before;
    realtime held_at;
    window_base = '{300, 301, 302, 303};
    power_up();
    wait_slot(3000);
    for (int e = 0; e < 3; e++) begin
      at     = slot_next;
      limit  = at + 120 * 4;
      overflows_before = cover_overflow;
      held_at = $realtime;
      check.allow_loss(at - 40, limit + 16);
      stutter_sram_clock(1'b1);
      while (cover_overflow == overflows_before && slot_next < limit) @(negedge corr_clk);
      check.flush_point();
      repeat (e) @(negedge corr_clk);
      stutter_sram_clock(1'b0);
      @(posedge sram_clk);
      check.clock_held(held_at, $realtime);
      check.path_up(slot_next - 1);
      wait_slots(512 + 303 + 400);
    end
    quiet_tail();
    require(cover_overflow >= 3, $sformatf("write queue overflow at every stutter (%0d)", cover_overflow));
    require(cover_stop_reset == 0, $sformatf("no stop detected in the stutter (%0d)", cover_stop_reset));
  endtask

  // ---------------------------------------------------------------- response credit
  // Reads pile up while sram_clk stutters, then corr_clk stops and sram_clk
  // returns, so the controller meets a response queue that nobody empties.
  task automatic test_credit_stall();
    realtime sram_from, corr_from;
    window_base = '{300, 301, 302, 303};
    power_up();
    wait_slot(3000);
    for (int e = 0; e < 10; e++) begin
      check.allow_loss(slot_next - 12, slot_next + 30 + 40);
      sram_from = $realtime;
      stutter_sram_clock(1'b1);
      wait_slots(30);
      stutter_sram_clock(1'b0);
      @(posedge sram_clk);
      check.clock_held(sram_from, $realtime);
      repeat (16 + 2 * e) @(posedge sram_clk);
      corr_from = $realtime;
      tb_info("tb", $sformatf("corr_clk held at slot %0d", slot_next));
      corr_hold = 1'b1;
      #(3000.0);
      corr_hold = 1'b0;
      check.clock_held(corr_from, $realtime);
      wait_slots(1200);
    end
    quiet_tail();
    require(cover_credit_stall > 0, $sformatf("reads held back for want of credit (%0d)", cover_credit_stall));
    require(cover_stop_reset == 0, $sformatf("no stop detected in the stutter (%0d)", cover_stop_reset));
  endtask

  // ---------------------------------------------------------------- quiet line after a path reset
  // From two slots after a path reset's assertion until 512 slots after the
  // path is ready again, every line sample must be invalid, including those
  // of slots that entered before the reset. A sample already read from its
  // reader at the assertion still leaves in the next slot.
  task automatic require_quiet_line(input longint slots);
    longint last;
    wait_slots(2);
    last = slot_next + slots;
    while (slot_next < last) begin
      @(posedge corr_clk);
      if (track_timeline.strobe === 1'b1)
        for (int t = 0; t < 4; t++)
          if (track_line[t].valid !== 1'b0)
            tb_error("tb", $sformatf("track %0d: valid line sample %h at slot %0d, inside a path reset's realignment",
                                     t, track_line[t], slot_next));
    end
  endtask

  // ---------------------------------------------------------------- lost response
  // A read is removed from the controller's return pipeline, as a runt
  // sram_clk edge could lose it, so the next response of its track matches
  // no awaiting request. The unit must reset the path and realign, and
  // the track must deliver valid samples again after it.
  task automatic test_lost_response();
    longint at;
    int     track;
    window_base = '{300, 301, 302, 303};
    power_up();
    wait_slot(3000);
    for (int e = 0; e < 8; e++) begin
      track = e % 4;
      do @(negedge sram_clk);
      while (!(dut.core.controller.read_valid[4] === 1'b1
               && dut.core.controller.read_tag[4][19:18] == 2'(track)));
      at = slot_next;
      check.allow_loss(at - 40, at + 40);
      tb_info("tb", $sformatf("response of track %0d lost at slot %0d", track, at));
      dut.core.controller.read_valid[4] = 1'b0;
      do @(negedge corr_clk); while (dut.core.flush !== 1'b1 && slot_next < at + 64);
      if (dut.core.flush !== 1'b1) begin
        tb_error("tb", $sformatf("no path reset within 64 slots of the lost response of track %0d", track));
        check.allow_loss(at, at + 2000);
        wait_slots(2000);
      end else begin
        check.flush_point();
        check.path_down();
        fork
          require_quiet_line(300);
          begin
            wait (dut.core.ready === 1'b1);
            check.path_up(slot_next - 1);
          end
        join
        wait_slots(512 + 303 + 400);
      end
    end
    quiet_tail();
    require(cover_stray_reset >= 8, $sformatf("a stray response reset after every loss (%0d)", cover_stray_reset));
  endtask

  // ---------------------------------------------------------------- short stop and lock loss
  // sram_clk stops low for less than the stop detection, so the capture
  // after it can take another read's word. PLL B reports the loss, and the
  // monitor holds the sram domain in reset from lock_delay_ns after the
  // stop, as the image does. By then the word captured across the stop is
  // held in its reader, and the path reset must drop it before its slot.
  task automatic test_clock_short_stop();
    longint  at;
    realtime held_at, stop_ns, lock_delay_ns;
    window_base = '{300, 301, 302, 303};
    lock_delay_ns = plus_real("lock_delay_ns", 300.0);
    power_up();
    wait_slot(3000);
    for (int e = 0; e < 12; e++) begin
      stop_ns = 8.0 + 0.7 * e;
      wait_group_start();
      repeat (e) @(posedge sram_clk);
      at = slot_next;
      check.allow_loss(at - 40, at + 40);
      held_at = $realtime;
      stop_sram_clock(1'b0);
      #(stop_ns);
      check.clock_held(held_at, $realtime);
      start_sram_clock();
      #(held_at + lock_delay_ns - $realtime);
      sram_reset_assert();
      fork
        require_quiet_line(100);
        begin
          #(4000.0);
          sram_reset_release();
        end
      join
      wait_slots(512 + 303 + 400);
    end
    quiet_tail();
    require(cover_stop_reset == 0, $sformatf("stops shorter than the detection (%0d seen)", cover_stop_reset));
  endtask

  // ---------------------------------------------------------------- age bound lifted
  // These run on a copy of the unit whose reader asks for a sample only
  // line_offset slots old, so the word read is the one written one group
  // before.
  task automatic test_raw_next_group();
    window_base = '{0, 1, 2, 3};
    for (int i = 2; i <= 9; i++)
      for (int t = 0; t < 4; t++) plan(i, t, (t + i) % 4);
    power_up();
    wait_slot(interval_start(10));
    quiet_tail();
  endtask

  // ---------------------------------------------------------------- ring overwrite bound
  // Run on a copy with a shortened ring. The read is queued in the last
  // slot of a group, with the word at the age given by +overwrite_window.
  task automatic test_overwrite_bound();
    int window;
    window = int'(plus_int("overwrite_window", 511));
    window_base = '{window, window, window, window};
    power_up();
    wait_slot(3 * second_slots);
    quiet_tail();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic run_test();
    if (test_name == "sram_steady") test_steady();
    else if (test_name == "sram_window_step_down") test_window_step_down();
    else if (test_name == "sram_window_jump") test_window_jump();
    else if (test_name == "sram_steer_restart") test_steer_restart();
    else if (test_name == "sram_read_late_phase") test_read_late_phase();
    else if (test_name == "sram_read_bunching") test_read_bunching();
    else if (test_name == "sram_window_step_in_group") test_window_step_in_group();
    else if (test_name == "sram_step_in_group_0") test_step_in_group();
    else if (test_name == "sram_step_in_group_1") test_step_in_group();
    else if (test_name == "sram_step_in_group_2") test_step_in_group();
    else if (test_name == "sram_step_in_group_3") test_step_in_group();
    else if (test_name == "sram_double_step") test_double_step();
    else if (test_name == "sram_double_step_0") test_double_step();
    else if (test_name == "sram_double_step_1") test_double_step();
    else if (test_name == "sram_double_step_2") test_double_step();
    else if (test_name == "sram_double_step_3") test_double_step();
    else if (test_name == "sram_late_response_lap") test_late_response_lap();
    else if (test_name == "sram_turnaround") test_turnaround();
    else if (test_name == "sram_clock_hold_low") test_clock_hold_low();
    else if (test_name == "sram_reset_sram_mid_traffic") test_reset_sram();
    else if (test_name == "sram_reset_corr_mid_traffic") test_reset_corr();
    else if (test_name == "sram_reset_both") test_reset_both();
    else if (test_name == "sram_write_overflow") test_write_overflow();
    else if (test_name == "sram_credit_stall") test_credit_stall();
    else if (test_name == "sram_lost_response") test_lost_response();
    else if (test_name == "sram_clock_short_stop") test_clock_short_stop();
    else if (test_name == "sram_raw_next_group") test_raw_next_group();
    else if (test_name == "sram_write_read_same_cycle") test_raw_next_group();
    else if (test_name == "sram_overwrite_bound") test_overwrite_bound();
    else tb_error("tb", $sformatf("unknown test '%s'", test_name));
  endtask

  task automatic finish_test();
    check.finish_checks();
    $display("covers:\n%s", cover_text);
    if (!covered) tb_error("tb", "a cover of the test was not reached");
    $display("slots %0d in, %0d out; line samples %0d valid, %0d invalid; bus %0d writes, %0d reads; %0d drops placed",
             check.input_slots, check.output_slots, check.line_valid_count, check.line_invalid_count,
             check.bus_writes, check.bus_reads, check.dropped_reads);
    $display("reported: %0d seconds checked, %0d invalid line samples, %0d dropped words",
             check.checked_seconds, check.reported_line_invalid, check.reported_drops);
    $display("unit covers: %0d write entries in the first cycle of ready, %0d overflows, %0d sram_clk cycles without credit, %0d turnaround idles, %0d resets with reads in flight, at most %0d reads between write entries, %0d in the read queue, %0d in the response queue, %0d in a reader's request buffer",
             cover_first_push, cover_overflow, cover_credit_stall, cover_idle_turn, cover_reads_at_reset,
             most_reads_between_writes, most_read_fill, most_response_fill, most_buffered);
    $display("corr_cycles %0d", check.cycle);
    $display("result %s %s errors %0d", (error_count == 0) ? "PASS" : "FAIL", test_name, error_count);
    $finish;
  endtask

  // The time limit runs in a block of its own, because Verilator 5.046
  // loses the join state of a fork around a test body this large.
  initial begin
    max_errors = int'(plus_int("max_errors", 200));
    test_name  = plus_string("test", "");
    covered    = 1'b1;
    cover_text = "";
    set_frame(8, 2, 1000);
    run_test();
    finish_test();
  end

  initial begin : time_limit
    longint limit_us;
    limit_us = plus_int("timeout_us", 20000);
    #(real'(limit_us) * 1000.0);
    tb_error("tb", $sformatf("time limit of %0d us reached", limit_us));
    finish_test();
  end

endmodule
