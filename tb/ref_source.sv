// ============================================================================
// ref_source.sv -- 10 MHz spacecraft reference
// ============================================================================

`timescale 1ns/1ps

module ref_source (
  output logic clk
);

  import tb_pkg::*;

  // Stop windows count from the acquisition PPS edge, like the front ends'.
  realtime period, phase;
  string   stop_at, stop_length;
  bit      restart;
  longint  edge_count = 0;
  bit      configured = 0;

  initial begin
    period      = 100.0 * (1.0 + plus_real("ref_ppm", 0.0) * 1.0e-6);
    phase       = plus_real("ref_phase_ps", 1000.0) / 1000.0;
    stop_at     = plus_string("ref_stop_at_ns", "");
    stop_length = plus_string("ref_stop_ns", "");
    restart     = plus_int("ref_restart", 0) != 0;
    if (list_count(stop_at) != list_count(stop_length))
      tb_error("ref", "stop times and stop lengths do not pair up");
    configured = 1;
  end

  // End of the stop window that holds t, or a negative time outside every window.
  function automatic realtime stop_end(realtime t);
    realtime start;
    if (!pps_scheduled) return -1.0;
    for (int i = 0; i < list_count(stop_at); i++) begin
      start = pps_first + real'(list_item(stop_at, i));
      if (t >= start && t < start + real'(list_item(stop_length, i)))
        return start + real'(list_item(stop_length, i));
    end
    return -1.0;
  endfunction

  // With +ref_restart the reference comes back with a rising edge exactly
  // at the end of each stop and keeps that phase, so a case can place the
  // return to the nanosecond against the PPS.
  initial begin : edges
    longint  k;
    realtime rise, origin, resume;
    clk = 1'b0;
    k = 0;
    origin = phase;
    wait (configured);
    forever begin
      rise = origin + real'(k) * period;
      if (rise > $realtime) #(rise - $realtime);
      resume = stop_end(rise);
      if (restart && resume >= 0.0) begin
        origin = resume;
        k = 0;
        continue;
      end
      if (resume < 0.0) begin
        clk = 1'b1;
        edge_count++;
      end
      #(period / 2.0);
      clk = 1'b0;
      k++;
    end
  end

endmodule
