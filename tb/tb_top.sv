// ============================================================================
// tb_top.sv -- top-level testbench of irc_top
// ============================================================================

`timescale 1ns/1ps

module tb_top;

  import tb_pkg::*;

  // ---------------------------------------------------------------- pins
  wire        fe_up_clk, fe_dn_clk;
  wire [31:0] fe_up_d, fe_dn_d;
  wire        ref_10m, pps;
  wire        qspi_sck, qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        sram_clk;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire [3:0]  sram_bw_n;
  wire        sram_cen_n, sram_zz, sram_mode;

  irc_top dut (
    .fe_up_clk     (fe_up_clk),
    .fe_up_d       (fe_up_d),
    .fe_dn_clk     (fe_dn_clk),
    .fe_dn_d       (fe_dn_d),
    .ref_10m       (ref_10m),
    .pps           (pps),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_io       (qspi_io),
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_cen_n    (sram_cen_n),
    .sram_zz       (sram_zz),
    .sram_mode     (sram_mode));

  // ---------------------------------------------------------------- reset probe
  localparam int RESET_NONE     = 0;
  localparam int RESET_WAITING  = 1;
  localparam int RESET_HELD     = 2;
  localparam int RESET_RELEASED = 3;
  int      reset_state     = RESET_NONE;
  string   reset_domain;
  string   expect_domain;
  realtime reset_asserted  = 0.0;
  realtime reset_released  = 0.0;
  int      reset_hit_read  = -1;
  bit      reset_followed  = 0;
  int      reset_fault     = -1;
  int      deselect_checks = 0;
  int      deselect_errors = 0;
  bit      hit_judged      = 0;
  bit      reset_gate      = 1;

  // The only look inside the image: the reset of the domain named by
  // +first_access (ctrl, corr or sram), used to place a host access in the
  // first cycle after that reset ends.
  string first_access;
  int    probe_select = 0;

  initial begin
    first_access = plus_string("first_access", "");
    probe_select = (first_access == "ctrl") ? 1 : (first_access == "corr") ? 2 :
                   (first_access == "sram") ? 3 : 0;
    if (first_access != "" && probe_select == 0) tb_error("tb", {"unknown domain +first_access=", first_access});
  end

  // A netlist keeps no such names, so the probe is absent there. While a
  // domain reset of section 6 is forced, the probe follows that reset.
  logic reset_probe;
  logic power_probe;
`ifdef TB_NETLIST
  assign power_probe = 1'b1;
  initial if (probe_select != 0) tb_error("tb", "+first_access needs the RTL, not a netlist");
`else
  always_comb
    case (probe_select)
      1:       power_probe = dut.ctrl_rst_n;
      2:       power_probe = dut.corr_rst_n;
      3:       power_probe = dut.sram_rst_n;
      default: power_probe = 1'b1;
    endcase
`endif
  assign reset_probe = power_probe && reset_gate;

  // ---------------------------------------------------------------- board
  fe_model #(.NAME("fe_up"), .FILE("direct.hex"))    up   (.clk(fe_up_clk), .data(fe_up_d), .pps(pps));
  fe_model #(.NAME("fe_dn"), .FILE("reflected.hex")) down (.clk(fe_dn_clk), .data(fe_dn_d), .pps(pps));
  pps_source  second_pulse (.pps(pps));
  ref_source  reference    (.clk(ref_10m));
  qspi_host   host         (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io), .gate(reset_probe));


  sram_board  board (
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_cen_n    (sram_cen_n),
    .sram_zz       (sram_zz),
    .sram_mode     (sram_mode));

  // ---------------------------------------------------------------- register map
  localparam logic [23:0] REG_ID         = 24'h000000;
  localparam logic [23:0] REG_VERSION    = 24'h000001;
  localparam logic [23:0] REG_STATUS     = 24'h000002;
  localparam logic [23:0] REG_MAP_SECOND = 24'h000007;
  localparam logic [23:0] MAP_BASE       = 24'h010000;
  localparam logic [31:0] ID_VALUE       = 32'h4952_4331;
  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0000;
  localparam int          MAP_LENGTH     = 2080;
  localparam int          TRAILER        = 2064;
  localparam int          HEADER_LENGTH  = 16;

  localparam int STATUS_READY         = 0;
  localparam int STATUS_REFUSED       = 1;
  localparam int STATUS_UNDERRUN      = 2;
  localparam int STATUS_WRITE_REFUSED = 3;

  // ---------------------------------------------------------------- case
  string   case_dir, out_dir;
  longint  seconds, period_samples;
  int      host_second [$];
  int      host_address [$];
  int      host_data [$];
  integer  status_log;

  task automatic load_host_writes();
    integer file;
    string  line;
    int     second, fields, line_number;
    logic [31:0] address, data;
    file = $fopen({case_dir, "/host.hex"}, "r");
    if (file == 0) begin
      tb_error("tb", {"cannot open ", case_dir, "/host.hex"});
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (line.len() == 0 || line[0] == "\n" || line[0] == "#") continue;
      fields = $sscanf(line, "%d %h %h", second, address, data);
      if (fields != 3) begin
        tb_error("tb", $sformatf("host.hex line %0d does not parse: %s", line_number, line));
        continue;
      end
      if (second < -1 || second > seconds)
        tb_error("tb", $sformatf("host.hex line %0d: second %0d outside -1 to %0d", line_number, second, seconds));
      host_second.push_back(second);
      host_address.push_back(int'(address));
      host_data.push_back(int'(data));
    end
    $fclose(file);
    tb_info("tb", $sformatf("%0d host writes", host_second.size()));
  endtask

  // ---------------------------------------------------------------- fault windows
  // Gathered from the models' fault plusargs, in ns from the acquisition PPS.
  // Health bits and per-frame bits are not checked near a fault, and the
  // polling reads below take their place.
  realtime fault_settle;
  bit      fault_poll;
  realtime fault_start [$];
  realtime fault_end [$];

  task automatic add_faults(input string at_key, input string length_key, input realtime fallback);
    string at, length;
    at     = plus_string(at_key, "");
    length = plus_string(length_key, "");
    for (int i = 0; i < list_count(at); i++) begin
      fault_start.push_back(real'(list_item(at, i)));
      fault_end.push_back(real'(list_item(at, i)) +
                          (length_key != "" && i < list_count(length) ? real'(list_item(length, i)) : fallback));
    end
  endtask

  task automatic gather_faults();
    add_faults("fe_up_stop_at_ns", "fe_up_stop_ns", 0.0);
    add_faults("fe_dn_stop_at_ns", "fe_dn_stop_ns", 0.0);
    add_faults("fe_up_runt_at_ns", "", 10.0);
    add_faults("fe_dn_runt_at_ns", "", 10.0);
    add_faults("ref_stop_at_ns", "ref_stop_ns", 0.0);
    add_faults("pll_unlock_at_ns", "pll_unlock_ns", 0.0);
    add_faults("pll_stop_at_ns", "pll_stop_ns", 0.0);
    add_faults("pll_relock_at_ns", "pll_relock_ns", 0.0);
    if (fault_start.size() > 0) tb_info("tb", $sformatf("%0d planned faults", fault_start.size()));
  endtask

  function automatic bit fault_near();
    realtime now;
    if (!pps_scheduled) return 0;
    now = $realtime - pps_first;
    for (int i = 0; i < fault_start.size(); i++)
      if (now > fault_start[i] - 1000.0 && now < fault_end[i] + fault_settle) return 1;
    return 0;
  endfunction

  function automatic void check_status(string frame, logic [7:0] status, bit is_read);
    logic [7:0] expected, mask;
    if (status_log != 0) $fdisplay(status_log, "%0t %s %02h", $realtime, frame, status);
    expected = 8'h00;
    mask     = fault_near() ? 8'h00 : 8'hFC;
    if (is_read) begin
      expected[STATUS_READY] = 1'b1;
      if (!fault_near()) mask[1:0] = 2'b11;
    end
    if ((status & mask) !== (expected & mask))
      tb_error("tb", $sformatf("%s status %02h, expected %02h under mask %02h", frame, status, expected, mask));
  endfunction

  // ---------------------------------------------------------------- host access
  task automatic read_words(input logic [23:0] address, input int count, input string what,
                            output logic [7:0] status);
    reset_turn();
    host.read_frame(address, count, status);
    if (host.reads == reset_hit_read) judge_hit(status, count);
    check_status($sformatf("READ %s", what), status, 1);
    if (status[STATUS_REFUSED])
      for (int i = 0; i < count; i++)
        if (host.buffer[i] !== 32'h0)
          tb_error("tb", $sformatf("refused READ %s returned nonzero word %0d", what, i));
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    logic [7:0] status;
    read_words(address, 1, $sformatf("%06h", address), status);
    value = host.buffer[0];
  endtask

  // Near a fault a READ must be refused with zero data, late with zero
  // data, or answered with the right data. Anything else is a stale or
  // replayed access.
  int polls_answered = 0, polls_refused = 0, polls_late = 0;

  task automatic poll_id();
    logic [7:0] status;
    host.read_frame(REG_ID, 1, status);
    if (status_log != 0) $fdisplay(status_log, "%0t poll %02h %08h", $realtime, status, host.buffer[0]);
    if (status[STATUS_REFUSED] && !status[STATUS_READY] && host.buffer[0] === 32'h0) polls_refused++;
    else if (!status[STATUS_REFUSED] && !status[STATUS_READY] && host.buffer[0] === 32'h0) polls_late++;
    else if (!status[STATUS_REFUSED] && status[STATUS_READY] && host.buffer[0] === ID_VALUE) polls_answered++;
    else tb_error("tb", $sformatf("poll near a fault: status %02h with ID %08h", status, host.buffer[0]));
  endtask

  // With +first_access, a READ waits inside its frame for the probed reset
  // to end. It must be answered with the right data or refused with zero
  // data, and a refused one is repeated until it is answered, which gives
  // the time from the release to the first served access.
  int first_accesses = 0;

  task automatic first_access_check();
    logic [7:0] status;
    realtime    release_time, limit;
    host.read_frame_gated(REG_ID, 1, status);
    release_time = host.gate_opened;
    first_accesses++;
    if (status_log != 0) $fdisplay(status_log, "%0t first access %02h %08h", $realtime, status, host.buffer[0]);
    tb_info("tb", $sformatf("first access after the %s reset: request %0.1f ns after release, status %02h, ID %08h",
                            first_access, host.gate_passed - host.gate_opened, status, host.buffer[0]));
    limit = $realtime + plus_real("first_access_limit_us", 200.0) * 1000.0;
    forever begin
      if (!status[STATUS_REFUSED] && status[STATUS_READY] && host.buffer[0] === ID_VALUE) begin
        tb_info("tb", $sformatf("first access served %0.1f ns after the %s reset ended",
                                $realtime - release_time, first_access));
        break;
      end
      if (!(status[STATUS_REFUSED] && !status[STATUS_READY] && host.buffer[0] === 32'h0)) begin
        tb_error("tb", $sformatf("access after the %s reset: status %02h, ID %08h", first_access,
                                 status, host.buffer[0]));
        break;
      end
      if ($realtime > limit) begin
        tb_error("tb", $sformatf("accesses still refused %0.1f us after the %s reset ended",
                                 ($realtime - release_time) / 1000.0, first_access));
        break;
      end
      host.read_frame(REG_ID, 1, status);
      if (status_log != 0) $fdisplay(status_log, "%0t after reset %02h %08h", $realtime, status, host.buffer[0]);
    end
  endtask

  // ---------------------------------------------------------------- domain reset
  // +reset_domain forces one domain's reset at the clock monitor's output, as
  // the monitor would assert it: at once, 40 ns after a READ's request edge
  // (the first READ started after +reset_at_ns), and released at a rising
  // edge of the domain's own clock +reset_ns later. The port's answers
  // around it are judged by interface section 6 and specification 13.3.
  localparam logic [23:0] REG_COH_BLOCKS = 24'h000004;
  localparam logic [23:0] REG_LEAD_0     = 24'h000047;
  localparam logic [23:0] REG_SEQUENCE_0 = 24'h000049;
  localparam int          COMMIT_OFFSET  = 8;
  // Interface section 6: a ctrl reset is seen ready by the port within 0.3 us.
  localparam realtime     CTRL_READY_NS  = 300.0;


  // Icarus 13 will not force a variable driven through a port, so the
  // forced resets run in Verilator only.
  task automatic hold_reset(input bit hold);
`ifndef TB_NETLIST
`ifndef __ICARUS__
    case (reset_domain)
      "fe_up": if (hold) force dut.fe_up_rst_n = 1'b0; else release dut.fe_up_rst_n;
      "fe_dn": if (hold) force dut.fe_dn_rst_n = 1'b0; else release dut.fe_dn_rst_n;
      "corr":  if (hold) force dut.corr_rst_n  = 1'b0; else release dut.corr_rst_n;
      "ctrl":  if (hold) force dut.ctrl_rst_n  = 1'b0; else release dut.ctrl_rst_n;
      "sram":  if (hold) force dut.sram_rst_n  = 1'b0; else release dut.sram_rst_n;
      "qspi":  if (hold) force dut.qspi_rst_n  = 1'b0; else release dut.qspi_rst_n;
      default: ;
    endcase
`endif
`endif
  endtask

  // The release leaves 0.1 ns after the edge, as from a flip-flop.
  task automatic domain_edge();
`ifndef TB_NETLIST
    case (reset_domain)
      "fe_up": @(posedge fe_up_clk);
      "fe_dn": @(posedge fe_dn_clk);
      "corr":  @(posedge dut.corr_clk);
      "ctrl":  @(posedge dut.ctrl_clk);
      "sram":  @(negedge sram_clk);
      "qspi":  @(posedge dut.mon_clk);
      default: ;
    endcase
`endif
    #(0.1);
  endtask

  initial begin : domain_reset
    realtime earliest, window;
    int      reads;
    reset_domain  = plus_string("reset_domain", "");
    // +reset_expect judges the port by another domain's rules, which must
    // fail; it shows that each rule can.
    expect_domain = plus_string("reset_expect", reset_domain);
    if (reset_domain != "") begin
      if (reset_domain != "fe_up" && reset_domain != "fe_dn" && reset_domain != "corr" &&
          reset_domain != "ctrl" && reset_domain != "sram" && reset_domain != "qspi")
        tb_error("tb", {"unknown +reset_domain=", reset_domain, "; the mon domain has no reset"});
`ifdef TB_NETLIST
      tb_error("tb", "+reset_domain needs the RTL, not a netlist");
`endif
`ifdef __ICARUS__
      tb_error("tb", "+reset_domain needs Verilator");
`endif
      reset_state = RESET_WAITING;
      wait (pps_scheduled);
      earliest = pps_first + plus_real("reset_at_ns", 0.0);
      window   = plus_real("reset_window_us", 400.0) * 1000.0;
      if ($realtime < earliest) #(earliest - $realtime);
      reads = host.reads;
      fork
        @(host.read_started);
        #(window);
      join_any
      disable fork;
      if (host.reads == reads) begin
        tb_error("tb", $sformatf("no READ started within %0.0f us of +reset_at_ns, so the %s reset was not placed",
                                 window / 1000.0, reset_domain));
      end else begin
        reset_hit_read = host.reads;
        @(host.read_request);
        #(plus_real("reset_after_ns", 40.0));
        hold_reset(1);
        reset_gate     = 0;
        reset_asserted = $realtime;
        reset_state    = RESET_HELD;
        fault_start.push_back(reset_asserted - pps_first);
        fault_end.push_back(reset_asserted - pps_first + plus_real("reset_ns", 400000.0));
        reset_fault = fault_start.size() - 1;
        tb_info("tb", $sformatf("%s reset asserted %0.1f ns after the request of READ %0d, %0.3f us after PPS %0d",
                                reset_domain, $realtime - host.request_time, reset_hit_read,
                                ($realtime - pps_edge_time(current_second())) / 1000.0, current_second()));
        #(plus_real("reset_ns", 400000.0));
        domain_edge();
        hold_reset(0);
        reset_released = $realtime;
        reset_state    = RESET_RELEASED;
        fault_end[reset_fault] = reset_released - pps_first;
        tb_info("tb", $sformatf("%s reset released after %0.3f us", reset_domain,
                                (reset_released - reset_asserted) / 1000.0));
        // +reset_gate_ns holds the first access back, to probe a bound
        // after the release rather than its first cycle.
        #(plus_real("reset_gate_ns", 0.0));
        reset_gate = 1;
      end
    end
  end

  function automatic int current_second();
    return int'($floor(($realtime - pps_first) / pps_period));
  endfunction

  // Specification 7.7 and interface section 1: an sram or corr reset (a path
  // reset) deselects the SRAM from the next sram_clk edge. The pins are
  // sampled mid-cycle, at the rising edge of the inverted forwarded clock.
  initial begin : deselect_check
    wait (reset_state == RESET_HELD);
    if (expect_domain == "sram" || expect_domain == "corr") begin
      repeat (2) @(negedge sram_clk);
      while (reset_state == RESET_HELD) begin
        @(posedge sram_clk);
        if (reset_state != RESET_HELD) break;
        deselect_checks++;
        if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1) begin
          deselect_errors++;
          if (deselect_errors <= 5)
            tb_error("tb", $sformatf("%s reset: sram_ce_n %b, sram_we_n %b while the path is in reset",
                                     reset_domain, sram_ce_n, sram_we_n));
        end
      end
      tb_info("tb", $sformatf("SRAM deselected at %0d sram_clk cycles of the %s reset", deselect_checks,
                              reset_domain));
    end
  end

  // The READ that the reset hit. A request pending at a ctrl reset is
  // cancelled and reported refused; a qspi reset ends the frame's answers;
  // any other reset leaves the port serving the READ whole.
  task automatic judge_hit(input logic [7:0] status, input int count);
    bit zeros;
    hit_judged = 1;
    zeros = 1;
    for (int i = 0; i < count; i++) if (host.buffer[i] !== 32'h0) zeros = 0;
    if (status_log != 0) $fdisplay(status_log, "%0t hit READ %02h", $realtime, status);
    case (expect_domain)
      "ctrl":
        if (!status[STATUS_REFUSED] || status[STATUS_READY] || !zeros)
          tb_error("tb", $sformatf("READ pending at the ctrl reset: status %02h, %s data; a request pending at the reset must be refused", status, zeros ? "zero" : "nonzero"));
      "qspi":
        if (status[STATUS_READY] || status[STATUS_REFUSED] || !zeros)
          tb_error("tb", $sformatf("READ cut by the qspi reset: status %02h, %s data; the port must not answer once its frame state is cleared", status, zeros ? "zero" : "nonzero"));
      default: begin
        if (!status[STATUS_READY] || status[STATUS_REFUSED])
          tb_error("tb", $sformatf("READ during the %s reset: status %02h; the port must serve it",
                                   reset_domain, status));
        if (count == MAP_LENGTH && host.buffer[0] !== host.buffer[TRAILER])
          tb_error("tb", $sformatf("map READ during the %s reset: tags %0d and %0d", reset_domain,
                                   host.buffer[0], host.buffer[TRAILER]));
      end
    endcase
    tb_info("tb", $sformatf("READ hit by the %s reset: status %02h", reset_domain, status));
  endtask

  // Status byte bits 7 to 4 come from the monitor, which has no reset and
  // must report the clocks present and no domain held outside the forced one.
  task automatic judge_monitor(input string when, input bit corr_held);
    logic [7:0] status;
    host.status_frame(status);
    if (status_log != 0) $fdisplay(status_log, "%0t %s STATUS %02h", $realtime, when, status);
    if (status[7:4] !== {3'b000, corr_held})
      tb_error("tb", $sformatf("status byte %02h %s the %s reset, expected bits 7 to 4 %04b", status, when,
                               reset_domain, {3'b000, corr_held}));
  endtask

  task automatic read_expect(input logic [23:0] address, input logic [31:0] expected, input string what);
    logic [7:0] status;
    host.read_frame(address, 1, status);
    if (status_log != 0) $fdisplay(status_log, "%0t %s %02h %08h", $realtime, what, status, host.buffer[0]);
    if (!status[STATUS_READY] || status[STATUS_REFUSED] || host.buffer[0] !== expected)
      tb_error("tb", $sformatf("%s after the %s reset: status %02h, %08h read, %08h expected", what,
                               reset_domain, status, host.buffer[0], expected));
  endtask

  // Accesses while the reset is held, then one in the first SCK cycle after
  // it ends, then the checks that follow the release.
  task automatic follow_reset();
    logic [7:0] status;
    logic [31:0] value;
    reset_followed = 1;

    // during the reset; a front-end reset comes with a lost clock in the
    // image, so the clock bits are left to the clock-loss cases
    if (expect_domain == "corr" || expect_domain == "ctrl" || expect_domain == "sram")
      judge_monitor("during", expect_domain == "corr");
    if (expect_domain == "ctrl") begin
      host.read_frame(REG_ID, 1, status);
      if (status_log != 0) $fdisplay(status_log, "%0t READ in ctrl reset %02h %08h", $realtime, status, host.buffer[0]);
      if (!status[STATUS_REFUSED] || host.buffer[0] !== 32'h0)
        tb_error("tb", $sformatf("READ during the ctrl reset: status %02h, ID %08h; it must be refused",
                                 status, host.buffer[0]));
      host.buffer[0] = 32'h0000_1234;
      host.write_frame(REG_LEAD_0, 1);
      host.status_frame(status);
      if (status_log != 0) $fdisplay(status_log, "%0t STATUS after WRITE in ctrl reset %02h", $realtime, status);
      if (!status[STATUS_WRITE_REFUSED])
        tb_error("tb", $sformatf("WRITE during the ctrl reset: status %02h lacks WRITE_REFUSED", status));
    end else if (expect_domain != "qspi") begin
      read_expect(REG_ID, ID_VALUE, "READ during the reset");
    end

    // Commits made while corr is in reset are held by ctrl and taken after
    // the release (13.3), so the restarted seconds use them.
    if (expect_domain == "corr")
      for (int track = 0; track < 4; track++) begin
        host.buffer[0] = 32'h1;
        host.write_frame(24'h40 + 24'(16 * track + COMMIT_OFFSET), 1);
        host.status_frame(status);
        if (status[STATUS_WRITE_REFUSED])
          tb_error("tb", $sformatf("COMMIT of track %0d during the corr reset refused: status %02h", track, status));
      end
    if (reset_state != RESET_HELD)
      tb_error("tb", $sformatf("the %s reset ended before the accesses during it were made", reset_domain));

    first_access_forced();

    // after the release
    if (expect_domain == "ctrl") begin
      read_expect(REG_COH_BLOCKS, 32'd200, "COH_BLOCKS");
      read_expect(REG_SEQUENCE_0, 32'h0, "SEQUENCE of track 0");
      read_expect(REG_LEAD_0, 32'h0, "LEAD of track 0");
      restore_globals();
    end
    judge_monitor("after", 1'b0);
    host.read_frame(REG_STATUS, 1, status);
    value = host.buffer[0];
    if (status_log != 0) $fdisplay(status_log, "%0t STATUS register after reset %02h %08h", $realtime, status, value);
    if (!status[STATUS_READY] || value[4:0] !== 5'b11111)
      tb_error("tb", $sformatf("STATUS after the %s reset: status %02h, STATUS %08h; the monitor must report every clock and lock", reset_domain, status, value));
  endtask

  // The host sets its frame registers again after a ctrl reset, with the
  // values of second -1, before the next boundary takes the reset values.
  task automatic restore_globals();
    logic [7:0] status;
    for (int i = 0; i < host_second.size(); i++)
      if (host_second[i] == -1 && host_address[i] < 'h40) begin
        host.buffer[0] = 32'(host_data[i]);
        host.write_frame(24'(host_address[i]), 1);
        host.status_frame(status);
        if (status[STATUS_WRITE_REFUSED] || status[STATUS_UNDERRUN])
          tb_error("tb", $sformatf("restoring %06h after the ctrl reset: status %02h", host_address[i], status));
      end
    tb_info("tb", "frame registers written again after the ctrl reset");
  endtask

  // A READ gated to the first SCK cycle after the release. corr, sram and
  // front-end resets leave the port serving, so it must be answered at once.
  // After a ctrl reset it may be refused while the port has not yet seen the
  // ctrl domain ready, at most 0.3 us from the release. After a qspi reset
  // the port takes its release only at the next CS# falling edge, so the
  // gated frame is not answered and the next one is.
  task automatic first_access_forced();
    logic [7:0] status;
    realtime    request;
    host.read_frame_gated(REG_ID, 1, status);
    first_accesses++;
    request = host.request_time - reset_released;
    if (status_log != 0) $fdisplay(status_log, "%0t first access %02h %08h", $realtime, status, host.buffer[0]);
    tb_info("tb", $sformatf("first access after the %s reset: request %0.1f ns after release, status %02h, ID %08h",
                            reset_domain, request, status, host.buffer[0]));
    if (expect_domain == "qspi") begin
      if (status[STATUS_READY] || status[STATUS_REFUSED] || host.buffer[0] !== 32'h0)
        tb_error("tb", $sformatf("READ begun in the qspi reset: status %02h, ID %08h; the port must not answer before the next CS# falling edge", status, host.buffer[0]));
      host.read_frame(REG_ID, 1, status);
      request = host.request_time - reset_released;
    end
    forever begin
      if (!status[STATUS_REFUSED] && status[STATUS_READY] && host.buffer[0] === ID_VALUE) begin
        tb_info("tb", $sformatf("first access served, its request %0.1f ns after the %s reset ended",
                                request, reset_domain));
        break;
      end
      if (expect_domain != "ctrl" || request > CTRL_READY_NS ||
          !(status[STATUS_REFUSED] && !status[STATUS_READY] && host.buffer[0] === 32'h0)) begin
        tb_error("tb", $sformatf("access %0.1f ns after the %s reset: status %02h, ID %08h", request,
                                 reset_domain, status, host.buffer[0]));
        break;
      end
      host.read_frame(REG_ID, 1, status);
      request = host.request_time - reset_released;
      if (status_log != 0) $fdisplay(status_log, "%0t after reset %02h %08h", $realtime, status, host.buffer[0]);
    end
  endtask

  // Called before every frame of the main sequence.
  task automatic reset_turn();
    if (reset_state == RESET_HELD && !reset_followed) follow_reset();
  endtask

  // Last value written to each register address, for read-back after a cut frame.
  logic [31:0] register_shadow [0:127];
  initial for (int i = 0; i < 128; i++) register_shadow[i] = 32'h0;

  task automatic write_registers(input logic [23:0] start, input int count);
    reset_turn();
    host.write_frame(start, count);
    for (int i = 0; i < count; i++)
      if (int'(start) + i < 128) register_shadow[int'(start) + i] = host.buffer[i];
  endtask

  // +cut_frame_at_ns: a READ cut in its data phase and a WRITE cut inside
  // its first word, each followed at once by a READ that must be answered
  // as if the cut frame had not been sent.
  localparam logic [23:0] CUT_TARGET = 24'h000047;
  string cut_times;
  int    cuts_done = 0;

  task automatic cut_frame_check();
    logic [7:0] status;
    host.cut_frame(8'h0B, REG_ID, 2 + 6 + 16 + 2 + 4);
    host.read_frame(REG_ID, 1, status);
    if (status_log != 0) $fdisplay(status_log, "%0t after cut READ %02h %08h", $realtime, status, host.buffer[0]);
    if (status[STATUS_REFUSED] || !status[STATUS_READY] || host.buffer[0] !== ID_VALUE)
      tb_error("tb", $sformatf("READ after a cut READ: status %02h, ID %08h", status, host.buffer[0]));
    host.cut_frame(8'h02, CUT_TARGET, 2 + 6 + 4);
    host.read_frame(CUT_TARGET, 1, status);
    if (status_log != 0) $fdisplay(status_log, "%0t after cut WRITE %02h %08h", $realtime, status, host.buffer[0]);
    if (status[STATUS_REFUSED] || !status[STATUS_READY] ||
        host.buffer[0][17:0] !== register_shadow[CUT_TARGET][17:0])
      tb_error("tb", $sformatf("register %06h reads %08h after a cut WRITE, %08h was written last",
                               CUT_TARGET, host.buffer[0], register_shadow[CUT_TARGET]));
    cuts_done++;
    tb_info("tb", "cut READ and cut WRITE followed by clean reads");
  endtask

  function automatic bit cut_due();
    if (!pps_scheduled || cuts_done >= list_count(cut_times)) return 0;
    return $realtime >= pps_first + real'(list_item(cut_times, cuts_done));
  endfunction

  task automatic idle_until(input realtime end_time);
    realtime poll_length;
    poll_length = host.frame_time(2 + 6 + 16 + 2 + 8);
    while ($realtime + poll_length < end_time) begin
      if (probe_select != 0 && power_probe === 1'b0) first_access_check();
      else if (reset_state == RESET_HELD && !reset_followed) follow_reset();
      else if (cut_due()) cut_frame_check();
      else if (fault_poll && fault_near()) poll_id();
      else begin
        realtime step;
        step = end_time - $realtime - poll_length;
        #(step > 1000.0 ? 1000.0 : (step < 0.001 ? 0.001 : step));
      end
    end
  endtask

  // ---------------------------------------------------------------- timed writes
  // timed.hex, when present: second, ns after that second's PPS, address
  // and data. Used where a write must land at a given point of a second.
  localparam realtime WRITE_SLOT_NS = 2000.0;

  int      timed_second [$];
  realtime timed_offset [$];
  int      timed_address [$];
  int      timed_data [$];

  task automatic load_timed_writes();
    integer file;
    string  line;
    int     second, fields;
    real    offset;
    logic [31:0] address, data;
    file = $fopen({case_dir, "/timed.hex"}, "r");
    if (file == 0) return;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line[0] == "\n" || line[0] == "#") continue;
      fields = $sscanf(line, "%d %f %h %h", second, offset, address, data);
      if (fields != 4) begin
        tb_error("tb", {"timed.hex line does not parse: ", line});
        continue;
      end
      timed_second.push_back(second);
      timed_offset.push_back(offset);
      timed_address.push_back(int'(address));
      timed_data.push_back(int'(data));
    end
    $fclose(file);
    tb_info("tb", $sformatf("%0d timed writes", timed_second.size()));
  endtask

  task automatic timed_writes(input int second);
    realtime at;
    for (int i = 0; i < timed_second.size(); i++) begin
      if (timed_second[i] != second || timed_offset[i] < WRITE_SLOT_NS) continue;
      at = pps_edge_time(second) + timed_offset[i];
      if ($realtime > at) begin
        tb_error("tb", $sformatf("timed write %0d of second %0d is %0.3f us late", i, second,
                                 ($realtime - at) / 1000.0));
      end else begin
        idle_until(at);
        #(at - $realtime);
      end
      host.buffer[0] = 32'(timed_data[i]);
      write_registers(24'(timed_address[i]), 1);
      tb_info("tb", $sformatf("timed write %06h = %08h at %0.3f us after PPS %0d", timed_address[i],
                              timed_data[i], (at - pps_edge_time(second)) / 1000.0, second));
      status_check("timed WRITE");
    end
  endtask

  // A timed write placed before the write slot is a boundary write. Its
  // frame starts exactly that long after the PPS pin edge, which places it
  // against the boundary B that follows the edge by 32 slots.
  function automatic realtime first_host_time(input int second);
    realtime first;
    first = pps_edge_time(second) + WRITE_SLOT_NS;
    for (int i = 0; i < timed_second.size(); i++)
      if (timed_second[i] == second && pps_edge_time(second) + timed_offset[i] < first)
        first = pps_edge_time(second) + timed_offset[i];
    return first;
  endfunction

  // The host is called directly, not through write_registers, so that the
  // reset handling is not inlined here once more in the C++ model.
  task automatic boundary_writes(input int second);
    realtime    at, started;
    logic [7:0] status;
    for (int i = 0; i < timed_second.size(); i++) begin
      if (timed_second[i] != second || timed_offset[i] >= WRITE_SLOT_NS) continue;
      at = pps_edge_time(second) + timed_offset[i];
      if ($realtime > at) begin
        tb_error("tb", $sformatf("boundary write %0d of second %0d is %0.3f us late", i, second,
                                 ($realtime - at) / 1000.0));
        continue;
      end
      #(at - $realtime);
      started = $realtime;
      host.buffer[0] = 32'(timed_data[i]);
      host.write_frame(24'(timed_address[i]), 1);
      tb_info("tb", $sformatf("boundary write %06h = %08h from %0.1f to %0.1f ns after PPS %0d", timed_address[i],
                              timed_data[i], started - pps_edge_time(second), $realtime - pps_edge_time(second),
                              second));
      host.status_frame(status);
      check_status("STATUS after boundary WRITE", status, 0);
    end
  endtask

  task automatic status_check(input string after);
    logic [7:0] status;
    reset_turn();
    host.status_frame(status);
    check_status({"STATUS after ", after}, status, 0);
  endtask

  function automatic int writes_in(input int second);
    int count;
    count = 0;
    foreach (host_second[i]) if (host_second[i] == second) count++;
    return count;
  endfunction

  // Writes of one second, consecutive addresses in one frame each.
  task automatic host_writes(input int second);
    int count;
    logic [23:0] start;
    count = 0;
    for (int i = 0; i < host_second.size(); i++) begin
      if (host_second[i] != second) continue;
      if (count > 0 && (host_address[i] != int'(start) + count || count == 4096)) begin
        write_registers(start, count);
        status_check($sformatf("WRITE %06h", start));
        count = 0;
      end
      if (count == 0) start = 24'(host_address[i]);
      host.buffer[count] = 32'(host_data[i]);
      count++;
    end
    if (count > 0) begin
      write_registers(start, count);
      status_check($sformatf("WRITE %06h", start));
    end
  endtask

  // ---------------------------------------------------------------- snapshot
  // +snap_steps lists host steps OP:SECOND:US[:A:B], each taken in its
  // second after the map reads, not before US after that second's PPS edge.
  // arm:S:US:TAG:OFFSET writes SNAP_SECOND, SNAP_OFFSET and SNAP_CONTROL in
  // one frame, wait:S:US polls SNAP_CONTROL until armed clears,
  // read:S:US:FIRST:COUNT reads words of the snapshot space, and
  // cancel:S:US writes 0 to SNAP_CONTROL[0]. Every step goes to
  // snapshot_log.txt with its times in ns after the acquisition PPS, and
  // model/compare.py judges the values there.
  localparam logic [23:0] REG_SNAP_SECOND  = 24'h000008;
  localparam logic [23:0] REG_SNAP_CONTROL = 24'h00000A;
  localparam logic [23:0] REG_SNAP_STATUS  = 24'h00000B;
  localparam logic [23:0] SNAP_BASE        = 24'h020000;
  localparam int          SNAP_WORDS       = 8192;

  string  snap_steps;
  integer snap_log;
  int     snap_reads   = 0;
  int     snap_done    = 0;

  function automatic string step_field(input string step, input int index);
    int field, start;
    field = 0;
    start = 0;
    for (int i = 0; i <= step.len(); i++)
      if (i == step.len() || step[i] == ":") begin
        if (field == index) return step.substr(start, i - 1);
        field++;
        start = i + 1;
      end
    return "";
  endfunction

  function automatic string list_entry(input string text, input int index);
    int entry, start;
    entry = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (entry == index) return text.substr(start, i - 1);
        entry++;
        start = i + 1;
      end
    return "";
  endfunction

  // Icarus 13 takes no method call on a function's result.
  function automatic longint field_integer(input string step, input int index);
    string field;
    field = step_field(step, index);
    return field.atoi();
  endfunction

  function automatic real field_real(input string step, input int index);
    string field;
    field = step_field(step, index);
    return field.atoreal();
  endfunction

  function automatic real since_pps();
    return $realtime - pps_first;
  endfunction

  // The snapshot steps call the host directly, not through read_words and
  // the other tasks that reach reset_turn, because Verilator inlines each
  // such call in full into the main process.
  task automatic snap_register(input logic [23:0] address, output logic [31:0] value);
    logic [7:0] status;
    host.read_frame(address, 1, status);
    check_status($sformatf("READ %06h", address), status, 1);
    value = host.buffer[0];
  endtask

  task automatic snap_arm(input int step, input logic [31:0] tag, input logic [31:0] offset);
    logic [31:0] control;
    logic [7:0]  status;
    realtime     written;
    host.buffer[0] = tag;
    host.buffer[1] = offset;
    host.buffer[2] = 32'h1;
    host.write_frame(REG_SNAP_SECOND, 3);
    written = since_pps();
    host.status_frame(status);
    check_status("STATUS after the snapshot arm", status, 0);
    snap_register(REG_SNAP_CONTROL, control);
    $fdisplay(snap_log, "arm %0d %0.1f %0d %0d %0.1f %0h", step, written, tag, offset,
              host.request_time - pps_first, control);
    tb_info("tb", $sformatf("snapshot arm of tag %0d at offset %0d, SNAP_CONTROL then %0h", tag, offset, control));
  endtask

  task automatic snap_wait(input int step, input int second);
    logic [31:0] control, status;
    realtime     limit, armed_at, clear_at;
    limit    = pps_edge_time(second + 1) - 50000.0;
    armed_at = -1.0;
    forever begin
      snap_register(REG_SNAP_CONTROL, control);
      if (!control[0] || $realtime > limit) break;
      armed_at = host.request_time - pps_first;
      #(1000.0);
    end
    clear_at = host.request_time - pps_first;
    if (control[0]) tb_error("tb", $sformatf("snapshot still armed %0.1f us after PPS %0d",
                                             ($realtime - pps_edge_time(second)) / 1000.0, second));
    snap_register(REG_SNAP_STATUS, status);
    $fdisplay(snap_log, "wait %0d %0.1f %0.1f %0h %0h", step, armed_at, clear_at, control, status);
    tb_info("tb", $sformatf("snapshot control %0h, status %02h", control, status));
    snap_done++;
  endtask

  task automatic snap_read(input int step, input int first, input int count);
    logic [7:0] status;
    integer     file;
    string      name;
    if (first < 0 || count < 1 || count > 4096 || first + count > SNAP_WORDS) begin
      tb_error("tb", $sformatf("snapshot read of %0d words from %0d is outside the space or the host buffer",
                               count, first));
      return;
    end
    host.read_frame(SNAP_BASE + 24'(first), count, status);
    check_status($sformatf("READ snapshot %0d", first), status, 1);
    name = $sformatf("snapshot_read_%0d.hex", snap_reads);
    file = $fopen({out_dir, "/", name}, "w");
    for (int i = 0; i < count; i++) $fdisplay(file, "%08h", host.buffer[i]);
    $fclose(file);
    $fdisplay(snap_log, "read %0d %s %0d %0d %0.1f %0.3f %02h", step, name, first, count,
              host.request_time - pps_first, 2.0 * host.half, status);
    snap_reads++;
  endtask

  // cancel:S:US writes 0 to SNAP_CONTROL[0] alone and reads back
  // SNAP_CONTROL and SNAP_STATUS.
  task automatic snap_cancel(input int step);
    logic [31:0] control, status;
    logic [7:0]  frame_status;
    realtime     written;
    host.buffer[0] = 32'h0;
    host.write_frame(REG_SNAP_CONTROL, 1);
    written = since_pps();
    host.status_frame(frame_status);
    check_status("STATUS after the snapshot cancel", frame_status, 0);
    snap_register(REG_SNAP_CONTROL, control);
    snap_register(REG_SNAP_STATUS, status);
    $fdisplay(snap_log, "cancel %0d %0.1f %0h %0h", step, written, control, status);
    tb_info("tb", $sformatf("snapshot cancel, SNAP_CONTROL then %0h, SNAP_STATUS %02h", control, status));
  endtask

  task automatic snapshot_steps(input int second);
    string   step, operation;
    realtime at;
    for (int i = 0; i < list_count(snap_steps); i++) begin
      step = list_entry(snap_steps, i);
      if (field_integer(step, 1) != second) continue;
      operation = step_field(step, 0);
      at = pps_edge_time(second) + field_real(step, 2) * 1000.0;
      if ($realtime < at) #(at - $realtime);
      case (operation)
        "arm":  snap_arm(i, 32'(field_integer(step, 3)), 32'(field_integer(step, 4)));
        "wait": snap_wait(i, second);
        "read": snap_read(i, int'(field_integer(step, 3)), int'(field_integer(step, 4)));
        "cancel": snap_cancel(i);
        default: tb_error("tb", {"unknown snapshot step ", step});
      endcase
    end
  endtask

  // The main process hands each second's steps to this one and waits, so
  // that their code stays out of the main process's C++.
  int snap_second = 0;
  bit snap_busy   = 0;

  initial begin : snapshot_host
    forever begin
      wait (snap_busy);
      snapshot_steps(snap_second);
      snap_busy = 0;
    end
  end

  // ---------------------------------------------------------------- register checks
  // +read_checks lists S:US:ADDRESS:VALUE (address and value in hex). In
  // second S, after the map reads and not before US after its PPS edge, the
  // register is read once and must be served with that value. A case uses
  // them to show what a fault left in the registers without writing any.
  string read_checks;
  int    check_second = 0;
  bit    check_busy   = 0;
  int    checks_done  = 0;

  task automatic register_checks(input int second);
    string       check, field;
    realtime     at;
    logic [23:0] address;
    logic [31:0] expected;
    logic [7:0]  status;
    int          number;
    for (int i = 0; i < list_count(read_checks); i++) begin
      check = list_entry(read_checks, i);
      if (field_integer(check, 0) != second) continue;
      at = pps_edge_time(second) + field_real(check, 1) * 1000.0;
      if ($realtime < at) #(at - $realtime);
      field    = step_field(check, 2);
      number   = field.atohex();
      address  = number[23:0];
      field    = step_field(check, 3);
      number   = field.atohex();
      expected = number;
      host.read_frame(address, 1, status);
      if (status_log != 0) $fdisplay(status_log, "%0t read check %06h %02h %08h", $realtime, address, status,
                                     host.buffer[0]);
      if (!status[STATUS_READY] || status[STATUS_REFUSED] || host.buffer[0] !== expected)
        tb_error("tb", $sformatf("read check %06h in second %0d: status %02h, %08h read, %08h expected",
                                 address, second, status, host.buffer[0], expected));
      else
        tb_info("tb", $sformatf("read check %06h = %08h in second %0d", address, expected, second));
      checks_done++;
    end
  endtask

  initial begin : register_host
    forever begin
      wait (check_busy);
      register_checks(check_second);
      check_busy = 0;
    end
  end

  // ---------------------------------------------------------------- boot
  task automatic boot();
    logic [7:0]  status;
    logic [31:0] value;
    realtime     limit;

    #(plus_real("first_frame_ns", 5000.0));
    // Before lock the corr domain is in reset and a lock is missing, so a
    // first frame whose command was lost reads differently.
    host.status_frame(status);
    if (status_log != 0) $fdisplay(status_log, "%0t first STATUS %02h", $realtime, status);
    tb_info("tb", $sformatf("first frame after power-up: status %02h", status));
    if (!all_plls_locked() && status[5:4] !== 2'b11)
      tb_error("tb", $sformatf("first frame before lock: status %02h lacks CORR_RESET and UNLOCKED", status));

    // The power-up reset of the probed domain gets its first access too.
    if (probe_select != 0 && power_probe !== 1'b1) first_access_check();

    limit = $realtime + plus_real("lock_timeout_us", 1000.0) * 1000.0;
    while (!all_plls_locked() && $realtime < limit) #(1000.0);
    if (!all_plls_locked()) begin
      tb_error("tb", "PLLs not locked");
      return;
    end

    // The image reports its clocks and resets through STATUS.
    limit = $realtime + plus_real("ready_timeout_us", 200.0) * 1000.0;
    forever begin
      host.status_frame(status);
      if (status[7:4] == 4'b0) begin
        host.read_frame(REG_STATUS, 1, status);
        value = host.buffer[0];
        if (status[STATUS_READY] && value[4:0] == 5'b11111) break;
      end
      if ($realtime > limit) begin
        tb_error("tb", $sformatf("image not ready: status byte %02h, STATUS %08h", status, value));
        return;
      end
      #(2000.0);
    end
    tb_info("tb", $sformatf("image ready, STATUS %08h", value));
    status_check("ready");
    image_ready = 1;

    read_register(REG_ID, value);
    if (value !== ID_VALUE) tb_error("tb", $sformatf("ID reads %08h", value));
    read_register(REG_VERSION, value);
    if (value !== VERSION_VALUE) tb_error("tb", $sformatf("VERSION reads %08h", value));
  endtask

  // ---------------------------------------------------------------- maps
  int maps_read = 0;

  task automatic save_map(input int track, input logic [31:0] tag, input int length = MAP_LENGTH);
    integer file;
    string  name;
    name = $sformatf("%s/map_t%0d_tag%0d.hex", out_dir, track, tag);
    file = $fopen(name, "w");
    if (file == 0) begin
      tb_error("tb", {"cannot write ", name});
      return;
    end
    for (int i = 0; i < length; i++) $fdisplay(file, "%08h", host.buffer[i]);
    $fclose(file);
    maps_read++;
  endtask

  // +map_tags lists the tag that the maps read in each second must carry,
  // for a case whose tags restart; the maps are still saved by second.
  string map_tags;

  // +brief_tags lists tags whose maps the next map replaces within
  // microseconds, after a late PPS move. Only their headers can be read,
  // and each such tag moves the tags of the later seconds one ahead.
  string brief_tags;
  int    tags_ahead = 0;

  // +brief_tracks lists the tracks whose headers a brief tag reads. A map
  // held for a few microseconds leaves time for one header read alone.
  string brief_tracks;

  // +header_reads=1 reads only the 16 header words of every map, as soon as
  // MAP_SECOND shows its tag, for frames too short to read four maps whole.
  bit    header_reads;

  function automatic int expected_tag(input int second);
    if (map_tags == "") return second + tags_ahead;
    if (second > list_count(map_tags)) begin
      tb_error("tb", $sformatf("+map_tags gives no tag for second %0d", second));
      return second;
    end
    return int'(list_item(map_tags, second - 1));
  endfunction

  task automatic read_maps(input int second);
    logic [31:0] value;
    realtime     deadline, read_time, poll_step;
    int          attempt, tag, length;

    tag       = expected_tag(second);
    length    = header_reads ? HEADER_LENGTH : MAP_LENGTH;
    read_time = 4.0 * host.frame_time(2 + 6 + 16 + 2 + 8 * length) + 20000.0;
    deadline  = pps_edge_time(second + 1) - read_time;
    poll_step = header_reads ? 1000.0 : 2000.0;

    // headers of a short-lived map, read as soon as MAP_SECOND shows it
    if (list_has(brief_tags, tag)) begin
      forever begin
        read_register(REG_MAP_SECOND, value);
        if (value >= 32'(tag) || $realtime > deadline) break;
        #(1000.0);
      end
      if (value != 32'(tag))
        tb_error("tb", $sformatf("MAP_SECOND is %0d where the short-lived tag %0d was expected", value, tag));
      else
        for (int track = 0; track < 4; track++) begin
          logic [7:0] status;
          if (!list_has(brief_tracks, track)) continue;
          read_words(MAP_BASE + 24'(track) * 24'h1000, HEADER_LENGTH, $sformatf("header %0d", track), status);
          if (status[STATUS_REFUSED] || !status[STATUS_READY] || host.buffer[0] !== 32'(tag))
            tb_error("tb", $sformatf("header %0d of tag %0d: status %02h, tag %0d", track, tag, status,
                                     host.buffer[0]));
          save_map(track, 32'(tag), HEADER_LENGTH);
        end
      tags_ahead++;
      tag++;
    end

    forever begin
      read_register(REG_MAP_SECOND, value);
      if (map_tags == "" ? value >= 32'(tag) : value == 32'(tag)) break;
      if ($realtime > deadline) begin
        tb_error("tb", $sformatf("maps of second tag %0d not complete in time (MAP_SECOND %0d)", tag, value));
        return;
      end
      #(poll_step);
    end
    if (value != 32'(tag))
      tb_error("tb", $sformatf("MAP_SECOND is %0d while tag %0d was expected", value, tag));

    // Reread a map read across a swap or refused near a fault. A header
    // read has no trailer, so its first word alone is checked.
    for (int track = 0; track < 4; track++) begin
      logic [7:0]  status;
      logic [31:0] last_tag;
      for (attempt = 0; attempt < 8; attempt++) begin
        read_words(MAP_BASE + 24'(track) * 24'h1000, length, $sformatf("map %0d", track), status);
        last_tag = header_reads ? 32'(tag) : host.buffer[TRAILER];
        if (!status[STATUS_REFUSED] && status[STATUS_READY] && host.buffer[0] === last_tag) break;
        tb_info("tb", $sformatf("map %0d status %02h, tags %0d and %0d, read again",
                                track, status, host.buffer[0], last_tag));
        if ($realtime > deadline + read_time / 2.0) break;
        #(poll_step);
      end
      if (header_reads && host.buffer[0] !== 32'(tag))
        tb_error("tb", $sformatf("header %0d tag %0d, expected %0d", track, host.buffer[0], tag));
      else if (host.buffer[0] !== 32'(tag) || last_tag !== 32'(tag))
        tb_error("tb", $sformatf("map %0d tags %0d and %0d, expected %0d",
                                 track, host.buffer[0], last_tag, tag));
      save_map(track, map_tags == "" ? host.buffer[0] : 32'(second), length);
    end
    if ($realtime > pps_edge_time(second + 1))
      tb_error("tb", $sformatf("map reads of second %0d overran the next PPS edge", second));
  endtask

  // ---------------------------------------------------------------- unknown outputs
  int unknown_reports = 0;

  always @(sram_clk or sram_a or sram_ce_n or sram_we_n or sram_adv_ld_n or sram_oe_n or
           sram_bw_n or sram_cen_n or sram_zz or sram_mode)
    if (image_ready && (^{sram_clk, sram_a, sram_ce_n, sram_we_n, sram_adv_ld_n,
                          sram_oe_n, sram_bw_n, sram_cen_n, sram_zz, sram_mode}) === 1'bx) begin
      unknown_reports++;
      if (unknown_reports <= 10)
        tb_error("tb", $sformatf("unknown SRAM output: clk %b a %h ce# %b we# %b adv %b oe# %b bw# %b cen# %b zz %b mode %b",
                                 sram_clk, sram_a, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n,
                                 sram_bw_n, sram_cen_n, sram_zz, sram_mode));
    end

  // ---------------------------------------------------------------- run
  realtime wall_limit;

  initial begin : main
    realtime acquisition;
    realtime short_run;
    realtime write_start;

    $timeformat(-9, 3, " ns", 14);
    wait (up.configured && down.configured);
    max_errors     = int'(plus_int("max_errors", 100));
    case_dir       = plus_string("case_dir", ".");
    out_dir        = plus_string("out_dir", ".");
    seconds        = plus_int("seconds", 0);
    period_samples = plus_int("pps_period", 0);
    fault_settle   = plus_real("fault_settle_us", 200.0) * 1000.0;
    gather_faults();
    status_log     = $fopen({out_dir, "/status.txt"}, "w");
    if (seconds < 1 || period_samples < 1)
      tb_error("tb", "plusargs +seconds and +pps_period are required");
    fault_poll     = plus_int("fault_poll", 0) != 0;
    cut_times      = plus_string("cut_frame_at_ns", "");
    map_tags       = plus_string("map_tags", "");
    brief_tags     = plus_string("brief_tags", "");
    brief_tracks   = plus_string("brief_tracks", "0,1,2,3");
    header_reads   = plus_int("header_reads", 0) != 0;
    snap_steps     = plus_string("snap_steps", "");
    read_checks    = plus_string("read_checks", "");
    if (snap_steps != "") snap_log = $fopen({out_dir, "/snapshot_log.txt"}, "w");

    // Four maps are read through QSPI in every second, so a second shorter
    // than that cannot be checked at all. The 100 us margin also covers the
    // map swap, about 60 us after the PPS edge in the shortest frames.
    begin
      realtime needed;
      needed = 4.0 * host.frame_time(2 + 6 + 16 + 2 + 8 * (header_reads ? HEADER_LENGTH : MAP_LENGTH)) + 100000.0;
      if (real'(period_samples) * up.mean_period < needed && plus_real("short_us", 0.0) == 0.0)
        tb_error("tb", $sformatf("a second of %0d samples (%0.1f us) is shorter than the %0.1f us that four map reads need",
                                 period_samples, real'(period_samples) * up.mean_period / 1000.0, needed / 1000.0));
      if (error_count > 0) finish_run(0);
    end
    load_host_writes();
    load_timed_writes();

    boot();

    // second -1
    host_writes(-1);

    // acquisition PPS, offset from a nominal fe_up edge
    acquisition = $realtime + plus_real("pps_lead_us", 2.0) * 1000.0;
    begin
      longint edge_index;
      edge_index = longint'((acquisition - up.phase) / up.mean_period) + 1;
      second_pulse.start(up.nominal_edge(edge_index) + plus_real("pps_offset_ps", 12500.0) / 1000.0,
                         real'(period_samples) * up.mean_period);
    end

    // A short run stops after some traffic and reads no maps.
    short_run = plus_real("short_us", 0.0) * 1000.0;
    if (short_run > 0.0) begin
      #(pps_first + short_run - $realtime);
      status_check("short run");
      finish_run(error_count == 0);
    end

    for (int second = 0; second <= seconds; second++) begin
      // Snapshot steps placed at the next boundary can run into this
      // second's first microseconds, which only a second with writes needs.
      boundary_writes(second);
      write_start = pps_edge_time(second) + 2000.0;
      if ($realtime > write_start && writes_in(second) > 0)
        tb_error("tb", $sformatf("host still busy at second %0d's write slot", second));
      else if ($realtime < write_start)
        #(write_start - $realtime);
      host_writes(second);
      if ($realtime > pps_edge_time(second) + 20000.0 && writes_in(second) > 0)
        tb_error("tb", $sformatf("writes of second %0d ended %0.3f us after the PPS", second,
                                 ($realtime - pps_edge_time(second)) / 1000.0));
      if (second >= 1 && second <= seconds - list_count(brief_tags)) read_maps(second);
      timed_writes(second);
      if (snap_steps != "") begin
        snap_second = second;
        snap_busy   = 1;
        wait (!snap_busy);
      end
      if (read_checks != "") begin
        check_second = second;
        check_busy   = 1;
        wait (!check_busy);
      end
      if (second < seconds) idle_until(first_host_time(second + 1));
    end
    if (fault_poll)
      tb_info("tb", $sformatf("polls near faults: %0d answered, %0d refused, %0d late",
                              polls_answered, polls_refused, polls_late));
    if (checks_done < list_count(read_checks))
      tb_error("tb", $sformatf("%0d of %0d read checks made", checks_done, list_count(read_checks)));
    if (cuts_done < list_count(cut_times))
      tb_error("tb", $sformatf("%0d of %0d cut frames sent", cuts_done, list_count(cut_times)));
    if (probe_select != 0 && first_accesses == 0)
      tb_error("tb", {"no access followed a ", first_access, " reset"});
    if (reset_domain != "" && !reset_followed)
      tb_error("tb", {"no access followed the forced ", reset_domain, " reset"});
    if (reset_domain != "" && !hit_judged)
      tb_error("tb", {"the READ hit by the forced ", reset_domain, " reset was not judged"});

    if (snap_steps != "") begin
      $fdisplay(snap_log, "end %0d %0d", snap_reads, snap_done);
      $fclose(snap_log);
    end
    status_check("last map");
    finish_run(error_count == 0 &&
               maps_read == 4 * seconds - list_count(brief_tags) * (4 - list_count(brief_tracks)));
  end

  // The process that called finish_run must not go on within its time step.
  event never;

  task automatic finish_run(input bit pass);
    integer summary;
    summary = $fopen({out_dir, "/tb_summary.txt"}, "w");
    if (summary != 0) begin
      $fdisplay(summary, "errors %0d", error_count);
      $fdisplay(summary, "maps %0d", maps_read);
      $fdisplay(summary, "corr_cycles %0d", corr_clock_edges);
      $fdisplay(summary, "sim_ns %0.0f", $realtime);
      $fdisplay(summary, "result %s", pass ? "PASS" : "FAIL");
      $fclose(summary);
    end
    tb_info("tb", $sformatf("done: %0d errors, %0d maps, %0d corr_clk cycles",
                            error_count, maps_read, corr_clock_edges));
    if (status_log != 0) $fclose(status_log);
    $finish;
    @(never);
  endtask


  // Hard stop in simulated time, so a hung image never hangs the run.
  initial begin : watchdog
    realtime limit;
    limit = plus_real("timeout_ms", 0.0) * 1.0e6;
    if (limit <= 0.0) limit = 1.0e6 * (5.0 + 1.5 * real'(plus_int("seconds", 1) + 2) *
                                       real'(plus_int("pps_period", 40000000)) * 25.0e-6);
    #(limit);
    tb_error("tb", "simulation time limit reached");
    $finish;
  end

endmodule
