// ============================================================================
// beam_align_ooc.sv -- beam_align with registered ports for timing
// ============================================================================

module beam_align_ooc
  import irc_pkg::*;
(
  input  logic                fe_up_clk,
  input  logic                fe_up_rst_n,
  input  logic [31:0]         fe_up_d,
  input  logic                fe_dn_clk,
  input  logic                fe_dn_rst_n,
  input  logic [31:0]         fe_dn_d,
  input  logic                pps,

  input  logic                corr_clk,
  input  logic                corr_rst_n,
  input  frame_cfg_t          frame_cfg,
  input  logic                ref_lost,
  input  logic                up_lost,
  input  logic                dn_lost,
  input  logic                second_load,
  input  logic [31:0]         second_base,
  input  logic                pps_start_low,

  output logic                direct_strobe,
  output logic [31:0]         direct_slot,
  output sample_t [3:0]       direct,
  output logic [3:0]          direct_realign,
  output timeline_t           timeline,
  output sample_t [3:0]       reflected,
  output align_status_t [3:0] align_status,
  output logic                status_update,
  output logic [31:0]         second,
  output logic [2:0]          pps_state,
  output logic [7:0]          stream_locked
);

  // ---------------------------------------------------------------- input registers
  logic [31:0] up_q, dn_q;
  frame_cfg_t  frame_cfg_q;
  logic        ref_lost_q, up_lost_q, dn_lost_q;
  logic        second_load_q;
  logic [31:0] second_base_q;
  logic        pps_start_low_q;

  always_ff @(posedge fe_up_clk) up_q <= fe_up_d;
  always_ff @(posedge fe_dn_clk) dn_q <= fe_dn_d;

  always_ff @(posedge corr_clk) begin
    frame_cfg_q <= frame_cfg;
    ref_lost_q  <= ref_lost;
    up_lost_q   <= up_lost;
    dn_lost_q   <= dn_lost;
    second_load_q <= second_load;
    second_base_q <= second_base;
    pps_start_low_q <= pps_start_low;
  end

  // ---------------------------------------------------------------- unit
  // Out of context there are no pads, so the pin registers are fabric flops.
  logic                direct_strobe_d;
  logic [31:0]         direct_slot_d, second_d;
  sample_t [3:0]       direct_d, reflected_d;
  logic [3:0]          direct_realign_d;
  timeline_t           timeline_d;
  align_status_t [3:0] align_status_d;
  logic                status_update_d;
  logic [2:0]          pps_state_d;
  logic [7:0]          stream_locked_d;

  beam_align #(
    .IOLOGIC (1'b0)
  ) unit (
    .fe_up_clk      (fe_up_clk),
    .fe_up_rst_n    (fe_up_rst_n),
    .fe_up_d        (up_q),
    .fe_dn_clk      (fe_dn_clk),
    .fe_dn_rst_n    (fe_dn_rst_n),
    .fe_dn_d        (dn_q),
    .pps            (pps),
    .corr_clk       (corr_clk),
    .corr_rst_n     (corr_rst_n),
    .frame_cfg      (frame_cfg_q),
    .ref_lost       (ref_lost_q),
    .up_lost        (up_lost_q),
    .dn_lost        (dn_lost_q),
    .second_load    (second_load_q),
    .second_base    (second_base_q),
    .pps_start_low  (pps_start_low_q),
    .direct_strobe  (direct_strobe_d),
    .direct_slot    (direct_slot_d),
    .direct         (direct_d),
    .direct_realign (direct_realign_d),
    .timeline       (timeline_d),
    .reflected      (reflected_d),
    .align_status   (align_status_d),
    .status_update  (status_update_d),
    .second         (second_d),
    .pps_state      (pps_state_d),
    .stream_locked  (stream_locked_d)
  );

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge corr_clk) begin
    direct_strobe  <= direct_strobe_d;
    direct_slot    <= direct_slot_d;
    direct         <= direct_d;
    direct_realign <= direct_realign_d;
    timeline       <= timeline_d;
    reflected      <= reflected_d;
    align_status   <= align_status_d;
    status_update  <= status_update_d;
    second         <= second_d;
    pps_state      <= pps_state_d;
    stream_locked  <= stream_locked_d;
  end

endmodule
