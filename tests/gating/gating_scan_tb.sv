// Scan shift through the clock gates

`timescale 1ns/1ps

module qpa_gate_pulse_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int unsigned edges = 0;
  int unsigned shift = 0;
  int unsigned passed = 0;
  int unsigned closed = 0;
  logic        shift_before = 1'b0;
  logic        enable_before = 1'b0;

  always @(posedge gated_clk) begin
    edges++;
  end

  // Judge each edge at the falling edge after it
  always @(negedge clk) begin
    if (shift_before === 1'b1) begin
      shift++;
      passed += 32'(edges == 1);
      closed += 32'(enable_before !== 1'b1);
    end
    edges = 0;
    shift_before = test_enable;
    enable_before = enable;
  end

  final begin
    $display("PULSE %m shift %0d passed %0d closed %0d", shift, passed, closed);
  end

endmodule

bind qpa_clock_gate qpa_gate_pulse_check u_pulse_check (.*);


module gating_scan_tb;

  localparam real PERIOD_NS = 5.0;
  localparam int SHIFT_CYCLES = 96;
  localparam int SECOND_SHIFT_CYCLES = 32;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  int unsigned  cycle = 0;

  qpa_array dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // Toggle the phase after every core edge, as the chip's divider does
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    #(PERIOD_NS / 8);
    cfg_phase <= ~cfg_phase;
  end

  // Drive scan_en and scan_in an eighth of a period after a rising edge
  task automatic shift(input int cycles);
    $display("cycle %0d: shifting for %0d cycles", cycle, cycles);
    for (int count = 0; count < cycles; count++) begin
      @(posedge core_clk);
      #(PERIOD_NS / 8);
      scan_en = 1'b1;
      scan_in = 12'($urandom);
    end
    @(posedge core_clk);
    #(PERIOD_NS / 8);
    scan_en = 1'b0;
  endtask

  initial begin
    $display("cycle 0: both resets asserted");
    repeat (16) @(posedge core_clk);
    #(PERIOD_NS / 8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (32) @(posedge core_clk);

    // Enter the test mode while the clock is low, then shift, capture once and shift again
    @(negedge core_clk);
    scan_mode = 1'b1;
    $display("cycle %0d: scan_mode 1", cycle);
    repeat (4) @(posedge core_clk);
    shift(SHIFT_CYCLES);
    $display("cycle %0d: capture", cycle);
    shift(SECOND_SHIFT_CYCLES);
    repeat (8) @(posedge core_clk);

    @(negedge core_clk);
    scan_mode = 1'b0;
    repeat (8) @(posedge core_clk);
    $display("SCAN END cycle %0d", cycle);
    $finish;
  end

endmodule
