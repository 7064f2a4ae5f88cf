// ============================================================================
// sram_ctrl.sv -- SRAM bus schedule in the sram_clk domain
// ============================================================================

module sram_ctrl (
  input  logic         clk,
  input  logic         rst,
  output logic         running,

  // write queue, one entry per slot group
  input  logic         write_ready,
  input  logic [161:0] write_entry,
  output logic         write_pop,
  output logic [1:0]   write_ahead,

  // read queue
  input  logic         read_ready,
  input  logic [19:0]  read_request,
  output logic         read_pop,

  // responses
  input  logic [4:0]   response_space,
  output logic         response_push,
  output logic [55:0]  response_entry,

  // pad registers
  output logic [19:0]  cmd_addr,
  output logic         cmd_ce_n,
  output logic         cmd_we_n,
  output logic [35:0]  write_data,
  output logic         write_drive,
  input  logic [35:0]  read_data
);

  // Read data reach the DQ input registers at the launch edge + 4. Counted
  // from the select cycle, whose command passes two registers before the
  // pads launch it, the word is held in a fabric register at select + 8.
  localparam int READ_STAGES = 8;

  // ---------------------------------------------------------------- select
  // Writes go first, and an entry's four words go back to back, so its pop
  // follows from registered state. The write queue shows an entry two edges
  // after it is named, and the data stage picks a word one edge after its
  // select, so the next entry is named while the last word of the current
  // one is selected.
  logic [1:0] write_beam;
  logic       last_read;
  logic [3:0] in_flight;
  logic       credit;
  logic       select_write, select_read, select_idle_turn;

  assign write_pop        = write_beam == 2'd3;
  assign write_ahead      = {1'b0, write_beam == 2'd3};
  assign select_idle_turn = write_ready && write_beam == 2'd0 && last_read;
  assign select_write     = write_ready && !select_idle_turn;
  assign select_read      = !write_ready && read_ready && credit;
  assign read_pop         = select_read;

  // ---------------------------------------------------------------- control
  logic                 command_ce_n, command_we_n;
  logic [1:0]           data_beam;
  logic                 write_selected, write_pending, write_launched;
  logic [READ_STAGES:1] read_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running        <= 1'b0;
      credit         <= 1'b0;
      write_beam     <= '0;
      last_read      <= 1'b0;
      in_flight      <= '0;
      command_ce_n   <= 1'b1;
      command_we_n   <= 1'b1;
      cmd_ce_n       <= 1'b1;
      cmd_we_n       <= 1'b1;
      write_selected <= 1'b0;
      write_pending  <= 1'b0;
      read_valid     <= '0;
      response_push  <= 1'b0;
    end else begin
      running <= 1'b1;

      // command, then one register on its way to the pads
      last_read    <= select_read;
      command_ce_n <= !(select_write || select_read);
      command_we_n <= !select_write;
      cmd_ce_n     <= command_ce_n;
      cmd_we_n     <= command_we_n;
      if (select_write)
        write_beam <= write_beam + 1'b1;

      write_selected <= select_write;
      write_pending  <= write_selected;

      read_valid    <= {read_valid[READ_STAGES-1:1], select_read};
      response_push <= read_valid[READ_STAGES];

      // A read goes out only while the response queue has room for it
      // beyond every read in flight. The test is registered, so it keeps
      // two entries in reserve.
      in_flight <= in_flight + (select_read ? 4'd1 : 4'd0)
                             - (response_push ? 4'd1 : 4'd0);
      credit    <= {1'b0, response_space} > {2'b00, in_flight} + 6'd2;
    end

  // ---------------------------------------------------------------- address and tags
  // The address is don't-care while the SRAM is deselected, so it follows
  // the queues without waiting for the select decision. A write address is
  // taken a cycle after its select, from the entry that the data stage
  // sees. An empty read queue gives zero rather than a stale entry.
  logic                       address_write;
  logic [19:0]                read_address;
  logic [READ_STAGES:1][19:0] read_tag;
  logic [35:0]                read_word;

  always_ff @(posedge clk) begin
    address_write <= write_ready;
    read_address  <= read_request & {20{read_ready}};
    cmd_addr      <= address_write ? {data_beam, write_entry[17:0]} : read_address;

    read_tag[1] <= read_request;
    for (int stage = 2; stage <= READ_STAGES; stage++)
      read_tag[stage] <= read_tag[stage-1];
    read_word      <= read_data;
    response_entry <= {read_tag[READ_STAGES], read_word};
  end

  // ---------------------------------------------------------------- write data
  // The word is picked with a registered copy of the beam count, a cycle
  // after its select, so the select logic beside the pads has no path to
  // the queue's output. The queue is named one edge later to match.
  // A write launched by the pads is driven two edges later even when a path
  // reset follows, because the SRAM takes its command anyway. The launch and
  // drive flops are outside the reset and start from their configuration
  // values.
  logic [1:0][35:0] write_stage;

  initial begin
    write_launched = 1'b0;
    write_drive    = 1'b0;
  end

  always_ff @(posedge clk) begin
    data_beam      <= write_beam;
    write_stage[0] <= write_entry[18 + 36 * data_beam +: 36];
    write_stage[1] <= write_stage[0];
    write_data     <= write_stage[1];
    write_launched <= write_pending;
    write_drive    <= write_launched;
  end

endmodule
