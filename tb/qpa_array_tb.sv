// Element array testbench

`timescale 1ns/1ps

module qpa_array_tb;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int BEAT_DEPTH = 16384;
  localparam int RESET_EDGES = 5;
  localparam int RELEASE_EDGES = 4;
  localparam int LATEST_ACCEPT = 7;

  // Script commands, numbered as in tb/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_NOTE_PART = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_EXPECT_SENT = 8'h06;
  localparam logic [7:0] OP_EXPECT_OUT = 8'h07;
  localparam logic [7:0] OP_WAIT_OUT = 8'h08;
  localparam logic [7:0] OP_WRITE = 8'h09;
  localparam logic [7:0] OP_READ = 8'h0A;
  localparam logic [7:0] OP_POLL = 8'h0B;
  localparam logic [7:0] OP_KERNEL = 8'h0C;
  localparam logic [7:0] OP_FIGURE = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET = 8'h0E;
  localparam logic [7:0] OP_CFG_RESET = 8'h0F;
  localparam logic [7:0] OP_PHASE_SLIP = 8'h10;
  localparam logic [7:0] OP_TRAFFIC = 8'h11;
  localparam logic [7:0] OP_ABANDON = 8'h12;
  localparam logic [7:0] OP_WRITE_READ = 8'h13;
  localparam logic [7:0] OP_WATCHDOG = 8'h14;
  localparam logic [7:0] OP_READ_RANGE = 8'h15;
  localparam logic [7:0] OP_EXPECT_READY = 8'h16;
  localparam logic [7:0] OP_SCAN_MODE = 8'h17;

  // Control registers
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_KERNEL_CYCLES = 12'h020;
  localparam logic [11:0] REG_WORDS_ISSUED = 12'h024;
  localparam logic [11:0] REG_HELD_CYCLES = 12'h028;
  localparam logic [11:0] REG_RESULTS = 12'h02C;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_phase = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  qpa_array dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run selection and inputs
  string test_name;
  string case_folder;
  int unsigned seed = 1;
  int unsigned start_phase = 0;
  real period_ns = 0.833;
  real high_ns;
  real low_ns;
  real drive_ns;

  logic [127:0] script_mem [0:SCRIPT_DEPTH-1];
  logic [259:0] stream_in_mem [0:BEAT_DEPTH-1];
  logic [259:0] stream_out_mem [0:BEAT_DEPTH-1];

  // Clocks
  initial begin
    #0.01;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The chip's half-rate divider toggles the phase after every core edge
  bit phase_slip = 1'b0;

  always @(posedge core_clk) begin
    #(drive_ns);
    if (phase_slip) begin
      phase_slip = 1'b0;
    end else begin
      cfg_phase = ~cfg_phase;
    end
  end

  // Own copy of cfg_clk for the AXI4-Lite master. In the test mode the
  // design runs its cfg_clk registers on core_clk, and so does the master.
  logic cfg_divided = 1'b0;
  wire  cfg_clk;

  always @(posedge core_clk) begin
    cfg_divided <= cfg_phase;
  end

  assign cfg_clk = scan_mode ? core_clk : cfg_divided;

  int unsigned cycle = 0;
  int unsigned cfg_cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Sample every output at the falling edge before the rising edge that uses it. Bench
  // inputs change drive_ns after a rising edge. Neither then depends on the order in which
  // the simulator runs the bench's cfg_clk and the one that the design derives.
  logic         s_tready_s;
  logic [255:0] m_tdata_s;
  logic         m_tvalid_s;
  logic         m_tlast_s;
  logic         awready_s;
  logic         wready_s;
  logic [1:0]   bresp_s;
  logic         bvalid_s;
  logic         arready_s;
  logic [31:0]  rdata_s;
  logic [1:0]   rresp_s;
  logic         rvalid_s;

  always @(negedge core_clk) begin
    s_tready_s = s_axis_tready;
    m_tdata_s = m_axis_tdata;
    m_tvalid_s = m_axis_tvalid;
    m_tlast_s = m_axis_tlast;
    awready_s = s_axil_awready;
    wready_s = s_axil_wready;
    bresp_s = s_axil_bresp;
    bvalid_s = s_axil_bvalid;
    arready_s = s_axil_arready;
    rdata_s = s_axil_rdata;
    rresp_s = s_axil_rresp;
    rvalid_s = s_axil_rvalid;
  end

  // Failure report
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Random numbers, one generator per interface so that runs repeat
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] source_random;
  logic [31:0] sink_random;
  logic [31:0] axil_random;
  logic [31:0] fill_random;

  // Traffic settings
  int unsigned ready_pct = 100;
  int unsigned gap_pct = 0;
  bit axil_jitter = 1'b0;

  // Core reset tracking, in core edges since the input's last change
  int unsigned core_fall_cycle = 0;
  int unsigned core_rise_cycle = 0;
  int unsigned core_low_edges = 0;
  bit core_reset_seen = 1'b0;
  int unsigned source_resume = 0;
  int unsigned sink_resume = 0;

  always @(negedge core_rst_n) begin
    core_fall_cycle = cycle;
  end

  always @(posedge core_rst_n) begin
    core_rise_cycle = cycle;
    core_low_edges = cycle - core_fall_cycle;
  end

  function automatic int unsigned core_edges_since_rise(input int unsigned now);
    return now - core_rise_cycle + 1;
  endfunction

  // Core outputs are judged once a reset has acted, and not while one is being released
  function automatic bit core_settled(input int unsigned now);
    return core_reset_seen && core_rst_n && core_edges_since_rise(now) > RELEASE_EDGES + 1;
  endfunction

  always @(posedge core_clk) begin
    int unsigned now;
    bit in_reset;
    now = cycle;
    in_reset = 1'b0;

    // Outputs inside the reset
    if (!core_rst_n && now - core_fall_cycle + 1 >= RESET_EDGES) begin
      in_reset = 1'b1;
      core_reset_seen = 1'b1;
    end
    if (core_rst_n && core_reset_seen && core_low_edges >= RESET_EDGES && core_edges_since_rise(now) <= RELEASE_EDGES) begin
      in_reset = 1'b1;
    end
    if (in_reset) begin
      if (s_tready_s !== 1'b0) fail("s_axis_tready is not 0 during the core reset");
      if (m_tvalid_s !== 1'b0) fail("m_axis_tvalid is not 0 during the core reset");
      if (m_tlast_s !== 1'b0) fail("m_axis_tlast is not 0 during the core reset");
    end
  end

  // Control reset tracking, in cfg_clk edges
  int unsigned cfg_fall_cycle = 0;
  int unsigned cfg_rise_cycle = 0;
  int unsigned cfg_low_edges = 0;
  bit cfg_reset_seen = 1'b0;

  // The test mode holds the control reset off, so a pulse in it is no reset
  bit cfg_reset_held = 1'b0;

  function automatic int unsigned cfg_edges_since_rise(input int unsigned now);
    return now - cfg_rise_cycle + 1;
  endfunction

  function automatic bit cfg_settled(input int unsigned now);
    return cfg_reset_seen && (cfg_rst_n || cfg_reset_held) && cfg_edges_since_rise(now) > RELEASE_EDGES;
  endfunction

  always @(posedge cfg_clk) begin
    int unsigned now;
    bit in_reset;
    now = cfg_cycle;
    in_reset = 1'b0;
    if (!cfg_rst_n && !cfg_reset_held && now - cfg_fall_cycle + 1 >= RESET_EDGES) begin
      in_reset = 1'b1;
      cfg_reset_seen = 1'b1;
    end
    if (cfg_rst_n && cfg_reset_seen && cfg_low_edges >= RESET_EDGES && cfg_edges_since_rise(now) <= RELEASE_EDGES) begin
      in_reset = 1'b1;
    end
    if (in_reset) begin
      if (awready_s !== 1'b0) fail("s_axil_awready is not 0 during the control reset");
      if (wready_s !== 1'b0) fail("s_axil_wready is not 0 during the control reset");
      if (bvalid_s !== 1'b0) fail("s_axil_bvalid is not 0 during the control reset");
      if (arready_s !== 1'b0) fail("s_axil_arready is not 0 during the control reset");
      if (rvalid_s !== 1'b0) fail("s_axil_rvalid is not 0 during the control reset");
    end
  end

  // Stream source
  int unsigned source_ptr = 0;
  int unsigned source_limit = 0;
  bit source_first_offer = 1'b0;

  always @(negedge core_rst_n) begin
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    source_first_offer = 1'b0;
    if (source_ptr < source_resume) begin
      source_ptr = source_resume;
    end
  end

  always @(posedge core_clk) begin
    int unsigned now;
    bit accepted;
    now = cycle;
    accepted = core_rst_n && s_axis_tvalid && s_tready_s;

    // Count the beat taken at this edge
    if (accepted) begin
      if (source_first_offer) begin
        if (core_edges_since_rise(now) <= RELEASE_EDGES) begin
          fail($sformatf("stream beat accepted %0d edges after the core reset rose, before its release", core_edges_since_rise(now)));
        end
        if (core_edges_since_rise(now) > LATEST_ACCEPT) begin
          fail($sformatf("stream beat offered after the core reset was accepted only %0d edges after it rose", core_edges_since_rise(now)));
        end
        $display("cycle %0d: first stream beat after the core reset accepted at edge %0d", now, core_edges_since_rise(now));
      end
      source_first_offer = 1'b0;
      source_ptr++;
    end
    if (source_first_offer && core_edges_since_rise(now) > LATEST_ACCEPT) begin
      fail("stream beat offered in the first cycle after the core reset was not accepted");
    end

    // Offer the next beat, holding a beat that is waiting
    #(drive_ns);
    if (!core_rst_n) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end else if (accepted || !s_axis_tvalid) begin
      if (source_ptr < source_limit && (core_edges_since_rise(now) == 1 || next_random(source_random) % 100 >= gap_pct)) begin
        s_axis_tdata = stream_in_mem[source_ptr][255:0];
        s_axis_tlast = stream_in_mem[source_ptr][256];
        s_axis_tvalid = 1'b1;
        if (core_edges_since_rise(now) == 1) begin
          source_first_offer = 1'b1;
        end
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = next_random(fill_random) % 2 == 0;
        for (int i = 0; i < 8; i++) begin
          s_axis_tdata[32*i +: 32] = next_random(fill_random);
        end
      end
    end
  end

  // Stream sink
  int unsigned sink_ptr = 0;
  int unsigned sink_limit = 0;
  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic         held_last;

  always @(negedge core_rst_n) begin
    m_axis_tready = 1'b0;
    held_valid = 1'b0;
    if (sink_ptr < sink_resume) begin
      sink_ptr = sink_resume;
    end
  end

  always @(posedge core_clk) begin
    int unsigned now;
    logic [259:0] expected;
    now = cycle;

    if (core_settled(now)) begin
      // A beat offered and not taken stays as it was
      if (held_valid) begin
        if (m_tvalid_s !== 1'b1) fail("m_axis_tvalid fell before its beat was taken");
        if (m_tdata_s !== held_data) fail("m_axis_tdata changed while its beat waited for m_axis_tready");
        if (m_tlast_s !== held_last) fail("m_axis_tlast changed while its beat waited for m_axis_tready");
      end
      if (m_tvalid_s !== 1'b0 && m_tvalid_s !== 1'b1) fail("m_axis_tvalid is unknown");
      if (m_tvalid_s && sink_ptr >= sink_limit) begin
        fail($sformatf("m_axis offers a beat beyond the %0d expected", sink_limit));
      end

      // Compare the beat taken at this edge
      if (m_tvalid_s && m_axis_tready) begin
        expected = stream_out_mem[sink_ptr];
        if (m_tdata_s[127:0] !== expected[127:0]) begin
          fail($sformatf("output beat %0d, low result: got %032h, expected %032h", sink_ptr, m_tdata_s[127:0], expected[127:0]));
        end
        if (m_tdata_s[255:128] !== expected[255:128]) begin
          fail($sformatf("output beat %0d, high result: got %032h, expected %032h", sink_ptr, m_tdata_s[255:128], expected[255:128]));
        end
        if (m_tlast_s !== expected[256]) begin
          fail($sformatf("output beat %0d: m_axis_tlast is %b, expected %b", sink_ptr, m_tlast_s, expected[256]));
        end
        sink_ptr++;
      end
      held_valid = m_tvalid_s && !m_axis_tready;
      held_data = m_tdata_s;
      held_last = m_tlast_s;
    end else begin
      held_valid = 1'b0;
    end

    #(drive_ns);
    if (core_rst_n) begin
      m_axis_tready = next_random(sink_random) % 100 < ready_pct;
    end else begin
      m_axis_tready = 1'b0;
    end
  end

  // AXI4-Lite monitor
  int unsigned aw_count = 0;
  int unsigned w_count = 0;
  int unsigned b_count = 0;
  int unsigned ar_count = 0;
  int unsigned r_count = 0;
  logic        held_bvalid = 1'b0;
  logic [1:0]  held_bresp;
  logic        held_rvalid = 1'b0;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  always @(negedge cfg_rst_n) begin
    if (scan_mode) begin
      cfg_reset_held = 1'b1;
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
      cfg_fall_cycle = cfg_cycle;
    end
  end

  always @(posedge cfg_rst_n) begin
    if (cfg_reset_held) begin
      cfg_reset_held = 1'b0;
    end else begin
      cfg_rise_cycle = cfg_cycle;
      cfg_low_edges = cfg_cycle - cfg_fall_cycle;
    end
  end

  always @(posedge cfg_clk) begin
    int unsigned now;
    int unsigned writes;
    now = cfg_cycle;
    if (cfg_settled(now)) begin
      if (held_bvalid && (bvalid_s !== 1'b1 || bresp_s !== held_bresp)) fail("write response changed before s_axil_bready");
      if (held_rvalid && (rvalid_s !== 1'b1 || rdata_s !== held_rdata || rresp_s !== held_rresp)) begin
        fail("read response changed before s_axil_rready");
      end

      // Responses only for requests taken at earlier edges
      writes = aw_count < w_count ? aw_count : w_count;
      if (bvalid_s && writes <= b_count) fail("s_axil_bvalid without a write to answer");
      if (rvalid_s && ar_count <= r_count) fail("s_axil_rvalid without a read to answer");
      if (bvalid_s && bresp_s !== 2'b00) fail($sformatf("write response %b is not OKAY", bresp_s));
      if (rvalid_s && rresp_s !== 2'b00) fail($sformatf("read response %b is not OKAY", rresp_s));

      if (s_axil_awvalid && awready_s) aw_count++;
      if (s_axil_wvalid && wready_s) w_count++;
      if (bvalid_s && s_axil_bready) b_count++;
      if (s_axil_arvalid && arready_s) ar_count++;
      if (rvalid_s && s_axil_rready) r_count++;
      held_bvalid = bvalid_s && !s_axil_bready;
      held_bresp = bresp_s;
      held_rvalid = rvalid_s && !s_axil_rready;
      held_rdata = rdata_s;
      held_rresp = rresp_s;
    end else begin
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
    end
  end

  // AXI4-Lite master on the bench's cfg_clk
  int unsigned read_cycle;
  int unsigned start_cycle;
  real start_time;

  // Check the acceptance of a request offered in the first cycle after the control reset
  task automatic check_first_access(input int unsigned first_edge, input int unsigned accept_edge, input string channel);
    if (first_edge != 1) return;
    if (accept_edge <= RELEASE_EDGES) begin
      fail($sformatf("%s accepted %0d cfg_clk edges after the control reset rose, before its release", channel, accept_edge));
    end
    if (accept_edge > LATEST_ACCEPT) begin
      fail($sformatf("%s offered after the control reset was accepted only %0d cfg_clk edges after it rose", channel, accept_edge));
    end
    $display("cycle %0d: first %s after the control reset accepted at cfg_clk edge %0d", cycle, channel, accept_edge);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input bit wait_response);
    int unsigned first_edge;
    int unsigned edge_index;
    int unsigned aw_delay;
    int unsigned w_delay;
    int unsigned b_delay;
    bit aw_done;
    bit w_done;
    @(posedge cfg_clk);
    first_edge = cfg_edges_since_rise(cfg_cycle);
    aw_delay = 0;
    w_delay = 0;
    b_delay = 0;
    if (axil_jitter && first_edge != 1) begin
      aw_delay = next_random(axil_random) % 3;
      w_delay = next_random(axil_random) % 3;
      b_delay = next_random(axil_random) % 3;
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    edge_index = 0;

    // Address and data, in either order
    while (!(aw_done && w_done)) begin
      #(drive_ns);
      s_axil_awaddr = address;
      s_axil_awvalid = !aw_done && edge_index >= aw_delay;
      s_axil_wdata = data;
      s_axil_wstrb = 4'(next_random(axil_random));
      s_axil_wvalid = !w_done && edge_index >= w_delay;
      @(posedge cfg_clk);
      if (s_axil_awvalid && awready_s) begin
        aw_done = 1'b1;
        check_first_access(first_edge, cfg_edges_since_rise(cfg_cycle), "write address");
      end
      if (s_axil_wvalid && wready_s) begin
        w_done = 1'b1;
      end
      edge_index++;
      if (edge_index > 64) fail($sformatf("write to 0x%03h not accepted", address));
    end
    if (address == REG_COMMAND && data[0]) begin
      start_cycle = cycle;
      start_time = $realtime;
    end
    #(drive_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!wait_response) return;

    // Response
    edge_index = 0;
    forever begin
      s_axil_bready = edge_index >= b_delay;
      @(posedge cfg_clk);
      if (s_axil_bready && bvalid_s) break;
      edge_index++;
      if (edge_index > 64) fail($sformatf("no response to the write to 0x%03h", address));
      #(drive_ns);
    end
    #(drive_ns);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, input bit wait_response);
    int unsigned first_edge;
    int unsigned edge_index;
    int unsigned ar_delay;
    int unsigned r_delay;
    @(posedge cfg_clk);
    first_edge = cfg_edges_since_rise(cfg_cycle);
    ar_delay = 0;
    r_delay = 0;
    if (axil_jitter && first_edge != 1) begin
      ar_delay = next_random(axil_random) % 2;
      r_delay = next_random(axil_random) % 3;
    end

    // Address
    edge_index = 0;
    forever begin
      #(drive_ns);
      s_axil_araddr = address;
      s_axil_arvalid = edge_index >= ar_delay;
      @(posedge cfg_clk);
      if (s_axil_arvalid && arready_s) begin
        check_first_access(first_edge, cfg_edges_since_rise(cfg_cycle), "read address");
        break;
      end
      edge_index++;
      if (edge_index > 64) fail($sformatf("read of 0x%03h not accepted", address));
    end
    read_cycle = cycle;
    #(drive_ns);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(next_random(axil_random));
    data = '0;
    if (!wait_response) return;

    // Data
    edge_index = 0;
    forever begin
      s_axil_rready = edge_index >= r_delay;
      @(posedge cfg_clk);
      if (s_axil_rready && rvalid_s) begin
        data = rdata_s;
        break;
      end
      edge_index++;
      if (edge_index > 64) fail($sformatf("no data for the read of 0x%03h", address));
      #(drive_ns);
    end
    #(drive_ns);
    s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    axil_read(address, data, 1'b1);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // Poll a register until it shows a value
  int unsigned poll_cycle;
  real poll_time;

  task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input int unsigned timeout);
    logic [31:0] data;
    int unsigned begin_cycle;
    begin_cycle = cycle;
    forever begin
      axil_read(address, data, 1'b1);
      if ((data & mask) == (expected & mask)) break;
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("register 0x%03h still reads %08h after %0d cycles, waiting for %08h under mask %08h", address, data, timeout, expected, mask));
      end
    end
    poll_cycle = read_cycle;
    poll_time = $realtime;
  endtask

  // A write and a read of one register offered in the same cfg_clk cycle
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] read_data;
    bit saved_jitter;
    saved_jitter = axil_jitter;
    axil_jitter = 1'b0;
    fork
      axil_write(address, data, 1'b1);
      axil_read(address, read_data, 1'b1);
    join
    axil_jitter = saved_jitter;
    if (read_data !== expected) begin
      fail($sformatf("read of 0x%03h beside a write returned %08h, expected the earlier value %08h", address, read_data, expected));
    end
  endtask

  // Counters of the last kernel
  logic [31:0] kernel_cycles;
  logic [31:0] reference_held;

  task automatic check_kernel(input logic [23:0] flags, input logic [31:0] words, input logic [31:0] results, input logic [31:0] held_bounds);
    logic [31:0] issued;
    logic [31:0] held;
    logic [31:0] written;
    int unsigned measured;
    axil_read(REG_KERNEL_CYCLES, kernel_cycles, 1'b1);
    axil_read(REG_WORDS_ISSUED, issued, 1'b1);
    axil_read(REG_HELD_CYCLES, held, 1'b1);
    axil_read(REG_RESULTS, written, 1'b1);
    $display("cycle %0d: KERNEL_CYCLES %0d, WORDS_ISSUED %0d, HELD_CYCLES %0d, RESULTS %0d", cycle, kernel_cycles, issued, held, written);
    if (issued !== words) fail($sformatf("WORDS_ISSUED is %0d, expected %0d", issued, words));
    if (written !== results) fail($sformatf("RESULTS is %0d, expected %0d", written, results));
    if (held < held_bounds[15:0] || held > held_bounds[15:0] + held_bounds[31:16]) begin
      fail($sformatf("HELD_CYCLES is %0d, expected %0d to %0d", held, held_bounds[15:0], held_bounds[15:0] + held_bounds[31:16]));
    end

    // Kernels alike in every way hold alike
    if (flags[1]) reference_held = held;
    if (flags[2] && held !== reference_held) begin
      fail($sformatf("HELD_CYCLES is %0d, expected %0d as for the same kernel before", held, reference_held));
    end

    // Every kernel cycle issues a word or holds
    if (kernel_cycles !== issued + 12 + held) begin
      fail($sformatf("KERNEL_CYCLES %0d is not WORDS_ISSUED + 12 + HELD_CYCLES (%0d)", kernel_cycles, issued + 12 + held));
    end
    if (!flags[0]) begin
      measured = poll_cycle - start_cycle;
      $display("cycle %0d: %0d cycles from the start command to the first read of STATUS.done", cycle, measured);
      if (kernel_cycles > measured + 2 || measured > kernel_cycles + 32) begin
        fail($sformatf("KERNEL_CYCLES %0d does not match the %0d cycles seen from the start command to STATUS.done", kernel_cycles, measured));
      end
    end
  endtask

  // Throughput of the last kernel, from the program that was sent
  task automatic report_figures(input int unsigned words, input int unsigned first_beat, input int unsigned passes);
    int unsigned adds;
    int unsigned products;
    int unsigned steps_since_product;
    logic [63:0] word;
    bit execute;
    real add_pct;
    real mul_pct;
    adds = 0;
    products = 0;
    steps_since_product = 8;
    for (int unsigned pass = 0; pass < passes; pass++) begin
      for (int unsigned index = 0; index < words; index++) begin
        word = stream_in_mem[first_beat + index][63:0];
        execute = !(word[28] && pass != 0) && !(word[29] && pass != passes - 1);
        if (execute && (word[1:0] == 2'd1 || word[1:0] == 2'd2)) adds++;
        if (execute && word[13] && steps_since_product >= 8) begin
          products++;
          steps_since_product = 0;
        end
        steps_since_product++;
      end
    end
    add_pct = 100.0 * adds / kernel_cycles;
    mul_pct = 100.0 * 8.0 * products / kernel_cycles;
    $display("cycle %0d: %0d adds and %0d multiplies per element in %0d cycles", cycle, adds, products, kernel_cycles);
    $display("FIGURE add_sustained_pct %0.2f", add_pct);
    $display("FIGURE mul_sustained_pct %0.2f", mul_pct);
    $display("FIGURE cycles %0d", kernel_cycles);
    $display("FIGURE workload_start_ns %0.3f", start_time);
    $display("FIGURE workload_end_ns %0.3f", poll_time);
  endtask

  // Wait for a condition with a limit
  task automatic wait_source(input int unsigned index, input int unsigned timeout);
    int unsigned begin_cycle;
    begin_cycle = cycle;
    while (source_ptr < index) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > timeout) fail($sformatf("stream input took %0d of %0d beats in %0d cycles", source_ptr, index, timeout));
    end
  endtask

  task automatic wait_sink(input int unsigned index, input int unsigned timeout);
    int unsigned begin_cycle;
    begin_cycle = cycle;
    while (sink_ptr < index) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > timeout) fail($sformatf("stream output gave %0d of %0d beats in %0d cycles", sink_ptr, index, timeout));
    end
  endtask

  // Watchdog
  int unsigned watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // Script
  string note_text = "";

  task automatic add_note_text(input logic [119:0] text);
    for (int i = 14; i >= 0; i--) begin
      if (text[8*i +: 8] != 8'h00) note_text = $sformatf("%s%c", note_text, text[8*i +: 8]);
    end
  endtask

  initial begin
    logic [127:0] command;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    int unsigned line;

    // Run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      case_folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
    end else begin
      case_folder = $sformatf("tests/cases/%s", test_name);
    end
    void'($value$plusargs("phase=%d", start_phase));
    void'($value$plusargs("period_ns=%f", period_ns));
    cfg_phase = start_phase[0];

    // Split the period into whole picoseconds
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = $floor(period_ns * 125.0 + 0.5) / 1000.0;

    // Seed one generator per interface
    source_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    axil_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    fill_random = 32'h5A5A_A5A5 ^ (seed * 32'h27D4_EB2F);

    // Load the run's inputs
    if (test_name == "") fail("no +test= given");
    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = '0;
    $readmemh({case_folder, "/script.hex"}, script_mem);
    $readmemh({case_folder, "/stream_in.hex"}, stream_in_mem);
    $readmemh({case_folder, "/stream_out.hex"}, stream_out_mem);
    $display("cycle 0: run %s from %s, phase %0d, period %0.3f ns", test_name, case_folder, start_phase, period_ns);

    // Both resets from the start, asserted just after time zero
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    line = 0;
    forever begin
      command = script_mem[line];
      op = command[127:120];
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      line++;
      case (op)
        OP_END: begin
          wait_source(source_limit, 20000);
          wait_sink(sink_limit, 200000);
          repeat (64) @(posedge core_clk);
          if (sink_ptr != sink_limit) fail("extra output beats at the end");
          $display("cycle %0d: %0d beats in, %0d beats out", cycle, source_ptr, sink_ptr);
          $display("BENCH PASS");
          $finish;
        end
        OP_NOTE_PART: begin
          add_note_text(command[119:0]);
        end
        OP_NOTE: begin
          add_note_text(command[119:0]);
          $display("cycle %0d: %s", cycle, note_text);
          note_text = "";
        end
        OP_WAIT: begin
          repeat (b) @(posedge core_clk);
        end
        OP_SEND: begin
          source_limit = b;
        end
        OP_WAIT_SENT: begin
          wait_source(b, c == 0 ? 20000 : c);
        end
        OP_EXPECT_SENT: begin
          if (source_ptr != b) fail($sformatf("stream input took %0d beats, expected %0d", source_ptr, b));
        end
        OP_EXPECT_OUT: begin
          sink_limit = b;
        end
        OP_WAIT_OUT: begin
          wait_sink(b, c == 0 ? 200000 : c);
        end
        OP_WRITE: begin
          axil_write(a[11:0], b, 1'b1);
        end
        OP_READ: begin
          check_read(a[11:0], b, c);
        end
        OP_READ_RANGE: begin
          axil_read(a[11:0], data, 1'b1);
          if (data < b || data > c) fail($sformatf("register 0x%03h reads %0d, expected %0d to %0d", a[11:0], data, b, c));
        end
        OP_POLL: begin
          poll(a[11:0], b, c, d);
        end
        OP_KERNEL: begin
          check_kernel(a, b, c, d);
        end
        OP_FIGURE: begin
          report_figures(a, b, c);
        end
        OP_CORE_RESET: begin
          @(negedge core_clk);
          if (a[1]) begin
            cfg_rst_n = 1'b1;
          end
          if (a[0]) begin
            core_rst_n = 1'b1;
          end else begin
            source_resume = b;
            sink_resume = c;
            core_rst_n = 1'b0;
          end
        end
        OP_CFG_RESET: begin
          @(negedge core_clk);
          cfg_rst_n = a[0];
        end
        OP_PHASE_SLIP: begin
          if (core_rst_n || cfg_rst_n) fail("script error: phase slip outside a reset of both domains");
          phase_slip = 1'b1;
          @(posedge core_clk);
          @(posedge core_clk);
        end
        OP_TRAFFIC: begin
          ready_pct = b;
          gap_pct = c;
          axil_jitter = d[0];
        end
        OP_ABANDON: begin
          if (c[0]) begin
            axil_read(a[11:0], data, 1'b0);
          end else begin
            axil_write(a[11:0], b, 1'b0);
          end
        end
        OP_WRITE_READ: begin
          write_and_read(a[11:0], b, c);
        end
        OP_WATCHDOG: begin
          watchdog_cycles = cycle + b;
        end
        OP_EXPECT_READY: begin
          @(posedge core_clk);
          if (s_tready_s !== b[0]) fail($sformatf("s_axis_tready is %b with no beat offered, expected %b", s_tready_s, b[0]));
        end
        OP_SCAN_MODE: begin
          if (!core_rst_n || !cfg_rst_n) fail("script error: test mode changed during a reset");

          // Switch while core_clk and the divided clock are both low, so that cfg_clk has no extra edge
          @(negedge core_clk);
          while (cfg_divided) @(negedge core_clk);
          scan_mode = a[0];
          $display("cycle %0d: scan_mode %0d", cycle, scan_mode);
        end
        default: begin
          fail($sformatf("script error: unknown command %02h on line %0d", op, line - 1));
        end
      endcase
    end
  end

endmodule
