// Common harness of the top-level unit tests

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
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
  logic [11:0]  scan_out;
  logic         cfg_clk;

  int passed = 0;
  int failed = 0;
  int ready_percent = 100;

  logic [127:0] received [$];
  int           packets_ended = 0;

  qpa_array #(
    .ELEMENTS (ELEMENTS)
  ) dut (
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
    .s_axil_wstrb   (4'hF),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'b0),
    .scan_out       (scan_out)
  );

  assign cfg_clk = dut.cfg_clk;

  // Clocks
  always #417 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Control port
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic address_open = 1'b1;
    logic data_open = 1'b1;
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wvalid = 1'b1;
    while (address_open || data_open) begin
      logic address_fire = s_axil_awvalid && s_axil_awready;
      logic data_fire = s_axil_wvalid && s_axil_wready;
      @(negedge cfg_clk);
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_open = 1'b0;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_open = 1'b0;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge cfg_clk);
    value = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  // Stream input
  task automatic send_beat(input logic [255:0] data, input logic last);
    @(negedge core_clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready && core_rst_n) @(negedge core_clk);
    if (core_rst_n) begin
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_header(input int target, input int start, input int length, input logic last);
    send_beat({231'b0, 9'(length), 8'(start), 6'b0, 2'(target)}, last);
  endtask

  // Stream output with random back-pressure
  always @(negedge core_clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      received.push_back(m_axis_tdata[127:0]);
      received.push_back(m_axis_tdata[255:128]);
      if (m_axis_tlast) begin
        packets_ended++;
      end
    end
  end

