// ============================================================================
// fe_model.sv -- front-end sample clock and beam data
// ============================================================================

`timescale 1ns/1ps

module fe_model #(
  parameter string NAME = "fe_up",
  parameter string FILE = "direct.hex"
) (
  output logic        clk,
  output logic [31:0] data,
  input  logic        pps
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- settings
  // Times are at the FPGA pins. Data change between tco_min and tco_max
  // after the rising edge that launches them and are captured at the next.
  realtime period, phase, ppm, wander_amplitude, wander_period;
  realtime tco_min, tco_max, runt_width;
  string   stop_at, stop_length, runt_at, return_shift;
  string   case_dir, out_dir;
  realtime mean_period;
  bit      configured = 0;

  integer      file;
  longint      file_samples   = 0;
  longint      postroll_count = 0;
  longint      line_index     = 0;
  bit          file_done      = 0;
  logic [31:0] preroll_state;
  logic [31:0] garbage_state;

  initial begin
    period           = plus_real({NAME, "_period_ps"}, 25000.0) / 1000.0;
    phase            = plus_real({NAME, "_phase_ps"}, (NAME == "fe_up") ? 3000.0 : 10000.0) / 1000.0;
    ppm              = plus_real({NAME, "_ppm"}, 0.0);
    wander_amplitude = plus_real({NAME, "_wander_ps"}, 0.0) / 1000.0;
    wander_period    = plus_real({NAME, "_wander_us"}, 1000.0) * 1000.0;
    tco_min          = plus_real({NAME, "_tco_min_ps"}, 2000.0) / 1000.0;
    tco_max          = plus_real({NAME, "_tco_max_ps"}, 6000.0) / 1000.0;
    runt_width       = plus_real({NAME, "_runt_ps"}, 2000.0) / 1000.0;
    stop_at          = plus_string({NAME, "_stop_at_ns"}, "");
    stop_length      = plus_string({NAME, "_stop_ns"}, "");
    runt_at          = plus_string({NAME, "_runt_at_ns"}, "");
    return_shift     = plus_string({NAME, "_return_ps"}, "");
    case_dir         = plus_string("case_dir", ".");
    out_dir          = plus_string("out_dir", ".");
    mean_period      = period * (1.0 + ppm * 1.0e-6);
    if (!(tco_min > 0.0 && tco_max >= tco_min && tco_max < period))
      tb_error(NAME, $sformatf("clock-to-output window %0.3f to %0.3f ns does not fit the period",
                               tco_min, tco_max));
    if (list_count(stop_at) != list_count(stop_length))
      tb_error(NAME, "stop times and stop lengths do not pair up");
    if (return_shift != "" && list_count(return_shift) != list_count(stop_at))
      tb_error(NAME, "return shifts and stops do not pair up");
    preroll_state = 32'(plus_int("seed", 1)) ^ ((NAME == "fe_up") ? 32'h1357_9bdf : 32'h2468_ace0);
    garbage_state = preroll_state ^ 32'h5a5a_5a5a;
    file = $fopen({case_dir, "/", FILE}, "r");
    if (file == 0) tb_error(NAME, {"cannot open ", case_dir, "/", FILE});
    configured = 1;
  end

  // ---------------------------------------------------------------- edge times
  function automatic realtime nominal_edge(longint k);
    return phase + real'(k) * mean_period;
  endfunction

  // A clock that returns from a stop can come back with its edges moved by
  // the stop's return shift, as a front end that relocks at another phase.
  // File sample n stays on edge first + n, so only its arrival moves.
  function automatic realtime return_offset(realtime t);
    realtime shift;
    shift = 0.0;
    if (!pps_scheduled || return_shift == "") return 0.0;
    for (int i = 0; i < list_count(stop_at); i++)
      if (t >= pps_first + real'(list_item(stop_at, i)) + real'(list_item(stop_length, i)))
        shift = shift + real'(list_item(return_shift, i)) / 1000.0;
    return shift;
  endfunction

  function automatic realtime edge_time(longint k);
    realtime t;
    t = nominal_edge(k);
    if (wander_amplitude != 0.0)
      t = t + wander_amplitude * $sin(6.283185307179586 * t / wander_period);
    return t + return_offset(nominal_edge(k));
  endfunction

  // Fault windows count from the acquisition PPS edge.
  function automatic bit stopped(realtime t);
    realtime start;
    if (!pps_scheduled) return 0;
    for (int i = 0; i < list_count(stop_at); i++) begin
      start = pps_first + real'(list_item(stop_at, i));
      if (t >= start && t < start + real'(list_item(stop_length, i))) return 1;
    end
    return 0;
  endfunction

  function automatic realtime runt_in(realtime from, realtime to);
    realtime t;
    if (!pps_scheduled) return -1.0;
    for (int i = 0; i < list_count(runt_at); i++) begin
      t = pps_first + real'(list_item(runt_at, i));
      if (t >= from && t + runt_width < to) return t;
    end
    return -1.0;
  endfunction

  // ---------------------------------------------------------------- clock
  longint  clock_edge_count = 0;
  longint  runt_count       = 0;

  initial begin : clock_process
    longint  k;
    realtime rise, fall, next_rise, runt;
    clk = 1'b0;
    k = 0;
    wait (configured);
    forever begin
      rise      = edge_time(k);
      next_rise = edge_time(k + 1);
      fall      = rise + (next_rise - rise) / 2.0;
      if (rise > $realtime) #(rise - $realtime);
      if (!stopped(rise)) begin
        clk = 1'b1;
        clock_edge_count++;
      end
      if (fall > $realtime) #(fall - $realtime);
      clk = 1'b0;
      runt = runt_in(fall + 1.0, next_rise - 1.0);
      if (runt > 0.0) begin
        #(runt - $realtime);
        clk = 1'b1;
        #(runt_width);
        clk = 1'b0;
        runt_count++;
      end
      k++;
    end
  end

  // ---------------------------------------------------------------- data
  longint      launch_first   = -1;
  longint      bus_index      = -1;
  bit          bus_unstable   = 0;


  function automatic logic [31:0] file_sample(longint n);
    logic [31:0] word;
    int          status;
    word = 32'h0;
    while (line_index <= n && !file_done) begin
      status = $fscanf(file, "%h\n", word);
      if (status != 1) begin
        file_done = 1;
        tb_info(NAME, $sformatf("%s ends after %0d samples", FILE, line_index));
      end else begin
        line_index++;
      end
    end
    if (file_done) begin
      garbage_state = next_random(garbage_state);
      postroll_count++;
      return garbage_state;
    end
    file_samples++;
    return word;
  endfunction

  // The first file sample is launched one edge before the first edge that
  // samples the acquisition PPS high, so that it is the marker sample.
  function automatic longint first_launch(longint from);
    longint j;
    j = from;
    while (edge_time(j) <= pps_first) j++;
    if (edge_time(j) - pps_first < 0.002 || pps_first - edge_time(j - 1) < 0.002)
      tb_info(NAME, "acquisition PPS edge lies within 2 ps of a clock edge");
    return j - 1;
  endfunction

  initial begin : data_process
    longint      k;
    realtime     launch;
    logic [31:0] sample;
    wait (configured);
    data = preroll_state;
    k = 0;
    forever begin
      launch = edge_time(k);
      if (launch_first < 0 && pps_scheduled) begin
        launch_first = first_launch(k);
        if (launch_first < k) tb_error(NAME, "acquisition PPS scheduled too late for the front end");
        tb_info(NAME, $sformatf("file sample 0 launched at edge %0d (%0.3f ns)",
                                launch_first, edge_time(launch_first)));
      end
      if (launch + tco_min > $realtime) #(launch + tco_min - $realtime);
      if (!stopped(launch)) begin
        garbage_state = next_random(garbage_state);
        data = garbage_state;
        bus_unstable = 1;
      end
      if (launch_first >= 0 && k >= launch_first) begin
        sample = file_sample(k - launch_first);
      end else begin
        preroll_state = next_random(preroll_state);
        sample = preroll_state;
      end
      if (launch + tco_max > $realtime) #(launch + tco_max - $realtime);
      if (!stopped(launch)) begin
        data = sample;
        bus_index = (launch_first >= 0 && k >= launch_first) ? k - launch_first : -1;
        bus_unstable = 0;
      end
      k++;
    end
  end

  // ---------------------------------------------------------------- marker log
  // Records which file sample each PPS edge marks, seen at the pins.
  integer marker_log;
  int     marker_count = 0;
  logic   pps_sampled  = 1'b0;
  longint period_samples;

  initial begin
    marker_log = $fopen({out_dir, "/markers_", NAME, ".txt"}, "w");
    period_samples = plus_int("pps_period", 0);
  end

  always @(posedge clk) begin
    if (pps === 1'b1 && pps_sampled === 1'b0) begin
      if (bus_unstable)
        tb_error(NAME, "marker edge samples data inside the clock-to-output window");
      if (marker_log != 0) $fdisplay(marker_log, "%0d %0d", marker_count, bus_index);
      if (marker_count == 0 && bus_index != 0)
        tb_error(NAME, $sformatf("acquisition marker falls on file sample %0d, not 0", bus_index));
      else if (period_samples > 0 && bus_index != longint'(marker_count) * period_samples)
        tb_info(NAME, $sformatf("marker %0d falls on sample %0d, deviation %0d", marker_count,
                                bus_index, bus_index - longint'(marker_count) * period_samples));
      marker_count++;
    end
    pps_sampled = pps;
  end

  final begin
    tb_info(NAME, $sformatf("%0d clock edges, %0d runt edges, %0d file samples, %0d after the file, %0d markers",
                            clock_edge_count, runt_count, file_samples, postroll_count, marker_count));
    if (marker_log != 0) $fclose(marker_log);
  end

endmodule
