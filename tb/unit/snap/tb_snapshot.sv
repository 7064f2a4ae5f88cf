// ============================================================================
// tb_snapshot.sv -- snapshot unit against the model's expected buffers
// ============================================================================

`timescale 1ns / 1ps

module tb_snapshot;
  import irc_pkg::*;

  localparam int WORDS   = 8192;
  localparam int STROBES = 250_000;
  localparam int BUFFERS = 16;

  // ---------------------------------------------------------------- clocks
  // ctrl_clk is a little off 60 MHz, so the crossings see every phase
  logic corr_clk = 1'b0, ctrl_clk = 1'b0;
  always #4.1667 corr_clk = !corr_clk;
  always #8.4100 ctrl_clk = !ctrl_clk;

  // ---------------------------------------------------------------- unit
  logic          corr_rst_n = 1'b0, ctrl_rst_n = 1'b0;
  frame_cfg_t    frame_cfg;
  logic [31:0]   second = '0;
  logic          direct_strobe = 1'b0;
  sample_t [3:0] direct = '0, reflected = '0;
  logic          arm = 1'b0, cancel = 1'b0, read = 1'b0;
  logic [31:0]   arm_second = '0, arm_offset = '0;
  logic [12:0]   read_address = '0;
  logic          armed, done, missed;
  logic [7:0]    status;
  logic [31:0]   read_data;

  snapshot dut (.*);

  // ---------------------------------------------------------------- files
  string       folder;
  logic [31:0] second_of [STROBES];
  logic [35:0] direct_of [STROBES], reflected_of [STROBES];
  logic [31:0] expected [BUFFERS * WORDS];
  int          reset_strobe [$], reset_cycles [$];
  int          passed = 0, failed = 0;
  int          strobe_index = -1;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20 && what != "") $display("FAIL at strobe %0d: %s", strobe_index, what);
    end
  endtask

  initial begin
    int file, count, strobe, cycles;
    logic [31:0] value;
    logic [35:0] up, down;

    if (!$value$plusargs("folder=%s", folder)) folder = "build/tb_unit_snap";
    frame_cfg.coh_blocks    = 8'd8;
    frame_cfg.sec_intervals = 10'd2;
    frame_cfg.pre_shift     = 5'd0;
    frame_cfg.post_shift    = 5'd0;

    file = $fopen({folder, "/stream.hex"}, "r");
    if (file == 0) $fatal(1, "no %s/stream.hex", folder);
    for (int index = 0; index < STROBES; index++) begin
      count = $fscanf(file, "%h %h %h", value, up, down);
      if (count != 3) $fatal(1, "stream.hex line %0d unreadable", index + 1);
      second_of[index]    = value;
      direct_of[index]    = up;
      reflected_of[index] = down;
    end
    $fclose(file);

    file = $fopen({folder, "/resets.txt"}, "r");
    if (file == 0) $fatal(1, "no %s/resets.txt", folder);
    while ($fscanf(file, "%d %d", strobe, cycles) == 2) begin
      reset_strobe.push_back(strobe);
      reset_cycles.push_back(cycles);
    end
    $fclose(file);

    $readmemh({folder, "/expect.hex"}, expected);
  end

  // ---------------------------------------------------------------- corr side
  function automatic sample_t [3:0] unpack(logic [35:0] packed_samples);
    sample_t [3:0] samples;
    for (int beam = 0; beam < 4; beam++) samples[beam] = packed_samples[9*beam +: 9];
    return samples;
  endfunction

  // Inputs change 1 ns after a clock edge, so no edge races the testbench.
  task automatic corr_tick();
    @(posedge corr_clk);
    #1;
  endtask

  initial begin
    int next_reset;

    next_reset = 0;
    repeat (5) corr_tick();
    corr_rst_n = 1'b1;
    repeat (5) corr_tick();

    // The count changes one cycle before the strobe, as the alignment's does.
    for (int index = 0; index < STROBES; index++) begin
      if (next_reset < reset_strobe.size() && index == reset_strobe[next_reset]) begin
        corr_rst_n = 1'b0;
        second     = '0;
        repeat (reset_cycles[next_reset]) corr_tick();
        corr_rst_n = 1'b1;
        next_reset++;
      end
      second        = second_of[index];
      corr_tick();
      direct_strobe = 1'b1;
      direct        = unpack(direct_of[index]);
      reflected     = unpack(reflected_of[index]);
      strobe_index  = index;
      corr_tick();
      direct_strobe = 1'b0;
      corr_tick();
    end
    $display("FAIL: stream ended before the command list");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ---------------------------------------------------------------- ctrl side
  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic wait_strobe(int strobe);
    while (strobe_index < strobe) ctrl_tick();
  endtask

  task automatic pulse_arm(logic [31:0] tag, logic [31:0] offset);
    arm = 1'b1;
    arm_second = tag;
    arm_offset = offset;
    ctrl_tick();
    arm = 1'b0;
    arm_second = $urandom;
    arm_offset = $urandom;
  endtask

  // Reads every word, one request per cycle, with data two cycles later.
  // mode 0 compares with buffer first, mode 1 accepts first or second.
  task automatic sweep(int mode, int first, int second_buffer, int arm_word,
                       logic [31:0] tag, logic [31:0] offset);
    int mismatches;
    logic [31:0] old_word, new_word;

    mismatches = 0;
    for (int word = 0; word <= WORDS; word++) begin
      if (word == arm_word) begin
        arm = 1'b1;
        arm_second = tag;
        arm_offset = offset;
      end else begin
        arm = 1'b0;
      end
      read = word < WORDS;
      read_address = 13'(word);
      ctrl_tick();
      // the word requested in cycle t is read in cycle t + 2
      if (word >= 1) begin
        old_word = expected[first * WORDS + word - 1];
        new_word = expected[second_buffer * WORDS + word - 1];
        if (read_data !== old_word && !(mode == 1 && read_data === new_word)) begin
          mismatches++;
          if (mismatches <= 5)
            $display("FAIL at strobe %0d: word %0d read %h, expected %h%s", strobe_index, word - 1,
                     read_data, old_word, mode == 1 ? $sformatf(" or %h", new_word) : "");
        end
        check(read_data === old_word || (mode == 1 && read_data === new_word), "");
      end
    end
    arm = 1'b0;
    read = 1'b0;
    if (mismatches != 0) $display("  %0d words of buffer %0d differ", mismatches, first);
  endtask

  initial begin
    int file, strobe, limit, count, value_a, value_b, value_c, value_d;
    bit ended;
    string line, command;
    logic [31:0] tag, offset;

    ended = 1'b0;
    repeat (3) ctrl_tick();
    ctrl_rst_n = 1'b1;

    file = $fopen({folder, "/commands.txt"}, "r");
    if (file == 0) $fatal(1, "no %s/commands.txt", folder);
    while (!ended && $fgets(line, file) != 0) begin
      count = $sscanf(line, "%d %s", strobe, command);
      $display("strobe %0d: %s", strobe_index, line.substr(0, line.len() - 2));
      if (count != 2) continue;
      wait_strobe(strobe);
      if (command == "ARM") begin
        void'($sscanf(line, "%d %s %h %h", strobe, command, tag, offset));
        check(strobe == 0 || strobe_index <= strobe + 2, $sformatf("arm due at strobe %0d is late", strobe));
        pulse_arm(tag, offset);
      end else if (command == "CANCEL") begin
        cancel = 1'b1;
        ctrl_tick();
        cancel = 1'b0;
      end else if (command == "CHECK") begin
        void'($sscanf(line, "%d %s %d %d %d %h", strobe, command, value_a, value_b, value_c, value_d));
        check(armed == 1'(value_a) && done == 1'(value_b) && missed == 1'(value_c) && status == 8'(value_d),
              $sformatf("control %b%b%b status %h, expected %0d%0d%0d %h", missed, done, armed, status,
                        value_c, value_b, value_a, 8'(value_d)));
        ctrl_tick();
      end else if (command == "WAIT_DONE") begin
        void'($sscanf(line, "%d %s %d", strobe, command, limit));
        while (armed && strobe_index < limit) ctrl_tick();
        check(!armed, $sformatf("capture not finished by strobe %0d", limit));
      end else if (command == "READ") begin
        void'($sscanf(line, "%d %s %d", strobe, command, value_a));
        sweep(0, value_a, value_a, -1, '0, '0);
      end else if (command == "READ_ARM") begin
        void'($sscanf(line, "%d %s %d %d %h %h", strobe, command, value_a, value_b, tag, offset));
        sweep(0, value_a, value_a, value_b, tag, offset);
      end else if (command == "READ_ARM_EITHER") begin
        void'($sscanf(line, "%d %s %d %d %d %h %h", strobe, command, value_a, value_b, value_c, tag,
                      offset));
        sweep(1, value_a, value_b, value_c, tag, offset);
      end else if (command == "CTRL_RESET") begin
        void'($sscanf(line, "%d %s %d", strobe, command, value_a));
        ctrl_rst_n = 1'b0;
        repeat (value_a) ctrl_tick();
        ctrl_rst_n = 1'b1;
        // the unit's reset copy releases at this edge
        ctrl_tick();
        check(!armed && !done && !missed && status == '0, "ctrl reset leaves SNAP_CONTROL or SNAP_STATUS set");
      end else if (command == "END") begin
        ended = 1'b1;
      end else begin
        $fatal(1, "unknown command %s", command);
      end
    end
    if (!ended) begin
      $display("FAIL: command list has no END");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
