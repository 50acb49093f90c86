// Reset from unknown state

`timescale 1ps / 1ps

module reset_tb;

  localparam int HALF_PERIOD = 417;
  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int IN_RESET_FROM = 10;
  localparam int RUN_CYCLES = 60;
  localparam int READ_AT = 30;

  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  qpa_array dut (.*);

  // Run the clock from the start and the phase once it is driven
  initial core_clk = 1'b0;
  always #HALF_PERIOD core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // First cycle at which each output was unknown, or was not 0 in reset
  string names [13] = '{"s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                        "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                        "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid",
                        "scan_out"};
  bit handshake [13] = '{1, 0, 1, 1, 1, 1, 0, 1, 1, 0, 0, 1, 0};
  int unknown_at [13];
  int active_at [13];
  bit checked [13];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata);
      2: return $isunknown(m_axis_tvalid);
      3: return $isunknown(m_axis_tlast);
      4: return $isunknown(s_axil_awready);
      5: return $isunknown(s_axil_wready);
      6: return $isunknown(s_axil_bresp);
      7: return $isunknown(s_axil_bvalid);
      8: return $isunknown(s_axil_arready);
      9: return s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata);
      10: return $isunknown(s_axil_rresp);
      11: return $isunknown(s_axil_rvalid);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic level(int index);
    case (index)
      0: return s_axis_tready;
      2: return m_axis_tvalid;
      3: return m_axis_tlast;
      4: return s_axil_awready;
      5: return s_axil_wready;
      7: return s_axil_bvalid;
      8: return s_axil_arready;
      11: return s_axil_rvalid;
      default: return 1'b0;
    endcase
  endfunction

  // Note each cfg_clk edge that accepts the read address
  // cfg_clk rises just after each core_clk edge that samples cfg_phase at 1,
  // and later in the same time step, so the bench changes inputs only at the
  // falling edge.
  bit read_accepted;
  always @(posedge core_clk) begin
    read_accepted <= cfg_phase === 1'b1 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
  end

  int cycle;
  bit rvalid_seen;

  initial begin
    foreach (unknown_at[i]) begin
      unknown_at[i] = -1;
      active_at[i] = -1;
    end

    // Leave every input unknown for a few cycles
    repeat (START_CYCLES) @(negedge core_clk);

    // Assert both resets with the ports idle and the data unknown
    $display("RESET asserting both resets at cycle %0d", START_CYCLES);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_phase = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Check that every ready, valid and tlast is low once the synchronizers have asserted
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= IN_RESET_FROM) begin
        foreach (names[i]) begin
          if (handshake[i] && level(i) !== 1'b0 && active_at[i] < 0) begin
            active_at[i] = cycle;
          end
        end
      end
    end

    // Release both and go on with the ports idle
    $display("RESET releasing both resets at cycle %0d", START_CYCLES + RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);

      // Read STATUS once, so that read data is checked while it is valid
      if (cycle == READ_AT) begin
        s_axil_araddr = 12'h008;
        s_axil_arvalid = 1'b1;
      end
      if (read_accepted) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
      end
      if (s_axil_rvalid === 1'b1) begin
        rvalid_seen = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        foreach (names[i]) begin
          if (unknown(i) && unknown_at[i] < 0) begin
            unknown_at[i] = cycle;
          end
        end
      end
    end

    // Report each output
    foreach (names[i]) begin
      if (names[i] == "scan_out") begin
        continue;
      end
      if (unknown_at[i] >= 0) begin
        $display("RESET FAIL %s unknown %0d cycles after release", names[i], unknown_at[i]);
      end else begin
        $display("RESET PASS %s known from %0d cycles after release", names[i], SETTLE_CYCLES);
      end
      if (handshake[i]) begin
        if (active_at[i] >= 0) begin
          $display("RESET FAIL %s not 0 in reset, %0d cycles after assertion", names[i], active_at[i]);
        end else begin
          $display("RESET PASS %s 0 in reset", names[i]);
        end
      end
    end
    if (rvalid_seen) begin
      $display("RESET PASS s_axil_rvalid rose for the STATUS read");
    end else begin
      $display("RESET FAIL s_axil_rvalid never rose for the STATUS read");
    end
    $display("RESET END");
    $finish;
  end

endmodule
