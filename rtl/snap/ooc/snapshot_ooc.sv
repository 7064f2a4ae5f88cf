// ============================================================================
// snapshot_ooc.sv -- registered shell for timing the snapshot unit
// ============================================================================

module snapshot_ooc
  import irc_pkg::frame_cfg_t, irc_pkg::sample_t;
(
  input  logic          corr_clk,
  input  logic          corr_rst_n,
  input  frame_cfg_t    frame_cfg,
  input  logic [31:0]   second,
  input  logic          direct_strobe,
  input  sample_t [3:0] direct,
  input  sample_t [3:0] reflected,

  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  input  logic          arm,
  input  logic          cancel,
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

  // ---------------------------------------------------------------- corr inputs
  frame_cfg_t    frame_cfg_q;
  logic [31:0]   second_q;
  logic          direct_strobe_q;
  sample_t [3:0] direct_q, reflected_q;

  always_ff @(posedge corr_clk) begin
    frame_cfg_q     <= frame_cfg;
    second_q        <= second;
    direct_strobe_q <= direct_strobe;
    direct_q        <= direct;
    reflected_q     <= reflected;
  end

  // ---------------------------------------------------------------- ctrl inputs and outputs
  logic        arm_q, cancel_q, read_q;
  logic [31:0] arm_second_q, arm_offset_q, read_data_d;
  logic [12:0] read_address_q;
  logic        armed_d, done_d, missed_d;
  logic [7:0]  status_d;

  always_ff @(posedge ctrl_clk) begin
    arm_q          <= arm;
    cancel_q       <= cancel;
    arm_second_q   <= arm_second;
    arm_offset_q   <= arm_offset;
    read_q         <= read;
    read_address_q <= read_address;
    armed          <= armed_d;
    done           <= done_d;
    missed         <= missed_d;
    status         <= status_d;
    read_data      <= read_data_d;
  end

  snapshot u_snapshot (
    .corr_clk      (corr_clk),
    .corr_rst_n    (corr_rst_n),
    .frame_cfg     (frame_cfg_q),
    .second        (second_q),
    .direct_strobe (direct_strobe_q),
    .direct        (direct_q),
    .reflected     (reflected_q),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .arm           (arm_q),
    .cancel        (cancel_q),
    .arm_second    (arm_second_q),
    .arm_offset    (arm_offset_q),
    .armed         (armed_d),
    .done          (done_d),
    .missed        (missed_d),
    .status        (status_d),
    .read          (read_q),
    .read_address  (read_address_q),
    .read_data     (read_data_d)
  );

endmodule
