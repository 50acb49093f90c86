// Bus traffic marks for the activity windows

`timescale 1ns/1ps

module power_traffic;

  real cycle_start = 0.0;
  int unsigned edges = 0;
  bit quiet = 1'b0;
  bit was_quiet = 1'b0;

  // Mark the end of the first 100 cycles, after which unknown nets are counted
  always @(posedge qpa_array_tb.core_clk) begin
    cycle_start = $realtime;
    edges++;
    if (edges == 101) $display("POWER KNOWN_FROM %0.3f", $realtime);
  end

  // Mark each change between cycles with and without bus traffic
  // The falling edge is sampled because the bench's inputs and the design's
  // outputs of the cycle have settled there.
  always @(negedge qpa_array_tb.core_clk) begin
    quiet = qpa_array_tb.core_rst_n === 1'b1 && qpa_array_tb.cfg_rst_n === 1'b1
         && {qpa_array_tb.s_axil_awvalid, qpa_array_tb.s_axil_wvalid, qpa_array_tb.s_axil_bvalid,
             qpa_array_tb.s_axil_bready, qpa_array_tb.s_axil_arvalid, qpa_array_tb.s_axil_rvalid,
             qpa_array_tb.s_axil_rready, qpa_array_tb.s_axis_tvalid, qpa_array_tb.m_axis_tvalid} === '0;
    if (quiet != was_quiet) $display("POWER QUIET %0d %0.3f", quiet, cycle_start);
    was_quiet = quiet;
  end

  final $display("POWER END %0.3f", $realtime);

endmodule
