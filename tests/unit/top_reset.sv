// Top-level resets, held headers, packet ends and control port cases

`timescale 1ps / 1ps

module top_reset #(
  parameter int ELEMENTS = 12,
  parameter int REVISION = 0
);

  localparam int PROGRAM_WORDS = ELEMENTS + 9;

  `include "top_harness.svh"

  logic [127:0] bank [2][512];
  logic [127:0] expected [$];

  // Element e moves broadcast word e + offset into r1, then r1 is loaded
  function automatic logic [63:0] program_word(input int index);
    logic [63:0] word = '0;
    if (index < ELEMENTS) begin
      word[1:0] = 2'd3;
      word[2] = 1'b1;
      word[12:10] = 3'd1;
      word[23] = 1'b1;
      word[27:24] = 4'(index);
      word[40:32] = 9'(index);
    end else if (index == PROGRAM_WORDS - 1) begin
      word[22] = 1'b1;
      word[18:16] = 3'd1;
    end
    return word;
  endfunction

  task automatic load_program(input int target);
    send_header(target, 0, PROGRAM_WORDS, 1'b0);
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      send_beat({192'b0, program_word(index)}, index == PROGRAM_WORDS - 1);
    end
  endtask

  task automatic load_bank(input int number);
    send_header(number + 2, 0, 256, 1'b0);
    for (int row = 0; row < 256; row++) begin
      send_beat({bank[number][2*row+1], bank[number][2*row]}, row == 255);
    end
  endtask

  task automatic configure(input int passes);
    register_write(12'h00C, PROGRAM_WORDS - 1);
    register_write(12'h010, passes - 1);
    register_write(12'h014, 0);
    register_write(12'h018, 1);
  endtask

  task automatic expect_kernel(input int number, input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        expected.push_back(bank[number][(element + pass) % 512]);
      end
    end
  endtask

  task automatic compare_results(input string name, input int packets);
    int errors = 0;
    int waited = 0;
    while (packets_ended < packets && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);
    if (received.size() != expected.size()) begin
      $display("%s: %0d results received, %0d expected", name, received.size(), expected.size());
      errors++;
    end
    for (int index = 0; index < expected.size() && index < received.size(); index++) begin
      if (received[index] !== expected[index]) begin
        errors++;
      end
    end
    check(name, errors == 0);
    expected.delete();
    received.delete();
  endtask

  task automatic wait_status(input int bit_number, input logic level);
    logic [31:0] status;
    do begin
      register_read(12'h008, status);
    end while (status[bit_number] != level);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] old_value;

    for (int number = 0; number < 2; number++) begin
      for (int address = 0; address < 512; address++) begin
        bank[number][address] = {32'(address), 32'hFACE_0000 + 32'(number), $urandom(), $urandom()};
      end
    end

    $display("Releasing the control reset alone");
    repeat (10) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    register_read(12'h008, value);
    check("core reset shown", value[3] == 1'b1);
    check("stream ports idle in core reset", s_axis_tready == 1'b0 && m_axis_tvalid == 1'b0 && m_axis_tlast == 1'b0);

    $display("Writing a start during the core reset");
    register_write(12'h004, 32'h1);
    register_read(12'h008, value);
    check("start dropped in core reset", value[4] == 1'b1 && value[1:0] == 2'b00);

    $display("Offering a header from the cycle the core reset rises");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    load_program(0);
    load_bank(0);
    register_read(12'h008, value);
    check("dropped kept after the core reset", value[4] == 1'b1);
    check("loaded after the core reset", value[11:8] == 4'b0101 && value[3] == 1'b0);

    check("stream ready without a valid while idle", s_axis_tready == 1'b1 && s_axis_tvalid == 1'b0);

    $display("Checking the control port");
    register_read(12'h000, value);
    check("identity", value == (32'h5150_0000 | (REVISION << 8) | ELEMENTS));
    register_read(12'h01C, value);
    check("unlisted address reads 0", value == 32'h0);
    register_read(12'h004, value);
    check("command reads 0", value == 32'h0);
    register_write(12'h00C, 32'h11);
    register_read(12'h00C, old_value);
    @(negedge cfg_clk);
    s_axil_awaddr = 12'h00C;
    s_axil_wdata = 32'h22;
    s_axil_araddr = 12'h00C;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    check("three channels ready together", s_axil_awready && s_axil_wready && s_axil_arready);
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge cfg_clk);
    check("read of a register written in the same cycle is old", s_axil_rdata == 32'h11);
    while (!s_axil_bvalid) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    register_read(12'h00C, value);
    check("write then lands", value == 32'h22);

    $display("Holding a header for the bank in use");
    configure(60);
    register_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    load_bank(1);
    register_read(12'h008, value);
    check("other bank loads during a kernel", value[11:8] == 4'b1101 && value[0] == 1'b1);
    send_header(2, 0, 256, 1'b0);
    check("header waits for the kernel end", dut.busy === 1'b0);
    for (int row = 0; row < 256; row++) begin
      send_beat({bank[0][2*row+1], bank[0][2*row]}, row == 255);
    end
    expect_kernel(0, 60);
    compare_results("kernel beside loads", 1);

    $display("Resetting the control domain during a kernel");
    configure(80);
    register_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    expect_kernel(0, 80);
    compare_results("kernel through a control reset", 2);
    register_read(12'h010, value);
    check("configuration cleared by the control reset", value == 32'h0);
    register_read(12'h028, value);
    register_read(12'h020, old_value);
    check("counters kept by the control reset", old_value > 32'd80 * PROGRAM_WORDS);

    $display("Resetting the core during a kernel and a load");
    configure(200);
    ready_percent = 50;
    register_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    fork
      begin
        send_header(3, 0, 256, 1'b0);
        for (int row = 0; row < 40; row++) begin
          send_beat({bank[1][2*row+1], bank[1][2*row]}, 1'b0);
        end
      end
      begin
        repeat (25) @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    repeat (5) @(negedge core_clk);
    register_read(12'h008, value);
    check("status cleared by the core reset", value[15:8] == 8'h00 && value[2:0] == 3'b000 && value[3] == 1'b1);
    check("output idle in the core reset", m_axis_tvalid == 1'b0);
    register_read(12'h020, value);
    check("counters cleared by the core reset", value == 32'h0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    received.delete();
    packets_ended = 0;
    ready_percent = 100;

    $display("Pulsing the core reset for less than a cycle during kernels");
    load_program(0);
    load_bank(0);
    configure(40);
    for (int offset = 0; offset < 6; offset++) begin
      register_write(12'h004, 32'h1);
      wait_status(0, 1'b1);
      repeat (40 + offset) @(negedge core_clk);
      core_rst_n = 1'b0;
      #200;
      core_rst_n = 1'b1;
      repeat (10) @(negedge core_clk);
      received.delete();
      packets_ended = 0;
      load_program(0);
      load_bank(0);
    end
    register_write(12'h004, 32'h1);
    expect_kernel(0, 40);
    compare_results("kernel after short core resets", 1);
    received.delete();
    packets_ended = 0;

    $display("Checking packet ends");
    send_header(1, 0, 5, 1'b1);
    register_read(12'h008, value);
    check("header with tlast leaves the target not loaded", value[9] == 1'b0);
    send_header(1, 0, 5, 1'b0);
    send_beat('0, 1'b0);
    send_beat('0, 1'b1);
    register_read(12'h008, value);
    check("short packet leaves the target not loaded", value[9] == 1'b0);
    send_header(1, 0, 0, 1'b0);
    register_read(12'h008, value);
    check("length 0 marks the target loaded", value[9] == 1'b1);
    send_beat('1, 1'b0);
    send_beat('1, 1'b1);
    load_program(0);
    send_header(2, 0, 256, 1'b0);
    for (int row = 0; row < 258; row++) begin
      send_beat({bank[0][(2*row+1) % 512], bank[0][(2*row) % 512]}, row == 257);
    end
    register_read(12'h008, value);
    check("beats after the length dropped", value[11:8] == 4'b0111);
    configure(3);
    register_write(12'h004, 32'h1);
    expect_kernel(0, 3);
    compare_results("kernel after the core reset", 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
