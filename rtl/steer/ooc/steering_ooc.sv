// ============================================================================
// steering_ooc.sv -- registered shell for timing the steering unit
// ============================================================================

module steering_ooc
  import irc_pkg::timeline_t, irc_pkg::steer_t, irc_pkg::TRACKS;
(
  input  logic         corr_clk,
  input  logic         corr_rst_n,
  input  timeline_t    timeline,
  input  logic         ctrl_clk,
  input  logic [3:0]   model_write,
  input  logic [4:0]   model_addr  [TRACKS],
  input  logic [31:0]  model_data  [TRACKS],
  input  logic [1:0]   commit_bank [TRACKS],
  input  logic [3:0]   commit_req,
  output logic [3:0]   commit_ack,
  input  logic         relatch,
  output steer_t       steer_next  [TRACKS]
);

  timeline_t    timeline_q;
  logic [3:0]   model_write_q;
  logic [4:0]   model_addr_q  [TRACKS];
  logic [31:0]  model_data_q  [TRACKS];
  logic [1:0]   commit_bank_q [TRACKS];
  logic [3:0]   commit_req_q, commit_ack_d;
  logic         relatch_q;
  steer_t       steer_next_d [TRACKS];

  // ctrl side
  always_ff @(posedge ctrl_clk) begin
    model_write_q <= model_write;
    commit_req_q  <= commit_req;
    for (int track = 0; track < TRACKS; track++) begin
      model_addr_q[track]  <= model_addr[track];
      model_data_q[track]  <= model_data[track];
      commit_bank_q[track] <= commit_bank[track];
    end
  end

  // corr side
  always_ff @(posedge corr_clk) begin
    timeline_q <= timeline;
    relatch_q  <= relatch;
    commit_ack <= commit_ack_d;
    for (int track = 0; track < TRACKS; track++)
      steer_next[track] <= steer_next_d[track];
  end

  steering u_steering (
    .corr_clk    (corr_clk),
    .corr_rst_n  (corr_rst_n),
    .timeline    (timeline_q),
    .ctrl_clk    (ctrl_clk),
    .model_write (model_write_q),
    .model_addr  (model_addr_q),
    .model_data  (model_data_q),
    .commit_bank (commit_bank_q),
    .commit_req  (commit_req_q),
    .commit_ack  (commit_ack_d),
    .relatch     (relatch_q),
    .steer_next  (steer_next_d)
  );

endmodule
