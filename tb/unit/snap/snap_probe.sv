// ============================================================================
// snap_probe.sv -- snapshot unit on the real alignment outputs
// ============================================================================

// Bound into irc_top, so the unit sees beam_align's own streams and second
// count before it is wired into the image.
bind irc_top snap_probe probe (
  .corr_clk,
  .corr_rst_n,
  .ctrl_clk,
  .ctrl_rst_n,
  .frame_cfg,
  .second,
  .direct_strobe,
  .direct,
  .reflected
);

module snap_probe
  import irc_pkg::*;
(
  input logic          corr_clk,
  input logic          corr_rst_n,
  input logic          ctrl_clk,
  input logic          ctrl_rst_n,
  input frame_cfg_t    frame_cfg,
  input logic [31:0]   second,
  input logic          direct_strobe,
  input sample_t [3:0] direct,
  input sample_t [3:0] reflected
);

  logic        arm = 1'b0, read = 1'b0;
  logic [31:0] arm_second = '0, arm_offset = '0;
  logic [12:0] read_address = '0;
  logic        armed, done, missed;
  logic [7:0]  status;
  logic [31:0] read_data;

  snapshot unit (.*);

  task automatic tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  // Arms each capture of +snap_captures=TAG:OFFSET,... in turn and writes
  // its words and SNAP_CONTROL and SNAP_STATUS to the output folder.
  initial begin
    string out_dir, list, name;
    int    file, tag, offset, number, position;
    logic [31:0] words [8192];

    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("snap_captures=%s", list)) list = "";
    wait (ctrl_rst_n === 1'b1);
    repeat (4) tick();

    number   = 0;
    position = 0;
    while (position < list.len()) begin
      if ($sscanf(list.substr(position, list.len() - 1), "%d:%d", tag, offset) != 2) break;
      while (position < list.len() && list[position] != ",") position++;
      position++;

      arm        = 1'b1;
      arm_second = tag;
      arm_offset = offset;
      tick();
      arm = 1'b0;
      tick();
      while (armed) tick();

      for (int word = 0; word <= 8192; word++) begin
        read         = word < 8192;
        read_address = 13'(word);
        tick();
        if (word >= 1) words[word - 1] = read_data;
      end
      read = 1'b0;

      name = $sformatf("%s/snapshot_%0d.hex", out_dir, number);
      file = $fopen(name, "w");
      for (int word = 0; word < 8192; word++) $fdisplay(file, "%h", words[word]);
      $fclose(file);
      $display("snap_probe: capture %0d, tag %0d offset %0d: control %b%b%b status %h, second %0d",
               number, tag, offset, missed, done, armed, status, second);
      file = $fopen($sformatf("%s/snapshot_%0d.txt", out_dir, number), "w");
      $fdisplay(file, "%0d %0d %0d %0d %0d %h", tag, offset, armed, done, missed, status);
      $fclose(file);
      number++;
    end
  end

endmodule
