// ============================================================================
// tb_snap_ram.sv -- snapshot buffer after configuration, four-state
// ============================================================================

`timescale 1ns/1ps

module tb_snap_ram;

  logic        corr_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        direct_write = 1'b0, reflected_write = 1'b0;
  logic [11:0] direct_row = '0, reflected_row = '0;
  logic [31:0] direct_word = '0, reflected_word = '0;
  logic        read = 1'b0;
  logic [12:0] read_address = '0;
  logic [31:0] read_data;

  int passed = 0;
  int failed = 0;

  always #4.167 corr_clk = !corr_clk;
  always #8.333 ctrl_clk = !ctrl_clk;

  snap_ram dut (.*);

  // one word through the ctrl port, three ctrl_clk edges
  task automatic read_word(input logic [12:0] address, output logic [31:0] data);
    @(posedge ctrl_clk);
    read         <= 1'b1;
    read_address <= address;
    @(posedge ctrl_clk);
    read <= 1'b0;
    @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    data = read_data;
  endtask

  task automatic expect_word(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data === expected) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL word %0d: %h, expected %h", address, data, expected);
    end
  endtask

  initial begin
    // configuration zero, every word of both halves
    for (int address = 0; address < 8192; address++) expect_word(13'(address), 32'd0);

    // corr writes land in their own half
    @(posedge corr_clk);
    direct_write    <= 1'b1;  direct_row    <= 12'd5;    direct_word    <= 32'h1234_5678;
    reflected_write <= 1'b1;  reflected_row <= 12'd4095; reflected_word <= 32'h8765_4321;
    @(posedge corr_clk);
    direct_write    <= 1'b0;
    reflected_write <= 1'b0;
    expect_word(13'd10, 32'h1234_5678);
    expect_word(13'd11, 32'd0);
    expect_word(13'd8191, 32'h8765_4321);
    expect_word(13'd8190, 32'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
