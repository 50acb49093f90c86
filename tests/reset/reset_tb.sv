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
  localparam int ACCESS_CYCLES = 40;
  localparam int PROGRAM_WORDS = 8;

  // Control port addresses, one listed and one that selects no register
  localparam logic [11:0] LISTED = 12'h00C;
  localparam logic [11:0] UNLISTED = 12'h01C;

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

  // SLVERR is expected for an unlisted address only from release 1.4 on
  bit error_responses;
  initial error_responses = $test$plusargs("error_responses");

  // A netlist run also judges the SLVERR bit of each code on its own
  bit slverr_bits;
  initial slverr_bits = $test$plusargs("slverr_bits");

  function automatic logic [1:0] expected_response(logic [11:0] address);
    return (error_responses && address == UNLISTED) ? 2'b10 : 2'b00;
  endfunction

  // First cycle at which each output was unknown, or was not 0 in reset
  string names [13] = '{"s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                        "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                        "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid",
                        "scan_out"};
  bit handshake [13] = '{1, 0, 1, 1, 1, 1, 0, 1, 1, 0, 0, 1, 0};
  bit core_side [13] = '{1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int unknown_at [13];
  string unknown_in [13];
  int active_at [13];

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

  // Note each cfg_clk edge that completes a handshake of the control port
  // cfg_clk rises just after each core_clk edge that samples cfg_phase at 1,
  // and later in the same time step, so the bench changes inputs only at the
  // falling edge.
  bit read_accepted;
  bit write_address_taken;
  bit write_data_taken;
  bit write_response_taken;
  bit read_response_taken;
  logic [1:0] write_response_seen;
  logic [1:0] read_response_seen;
  logic [31:0] read_data_seen;
  always @(posedge core_clk) begin
    read_accepted <= cfg_phase === 1'b1 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    write_address_taken <= cfg_phase === 1'b1 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
    write_data_taken <= cfg_phase === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
    write_response_taken <= cfg_phase === 1'b1 && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
    read_response_taken <= cfg_phase === 1'b1 && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
    write_response_seen <= s_axil_bresp;
    read_response_seen <= s_axil_rresp;
    read_data_seen <= s_axil_rdata;
  end

  // Stream beats take effect at every core_clk edge
  bit beat_taken;
  always @(posedge core_clk) begin
    beat_taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
  end

  // Watch every output from a few cycles after the first release to the end
  // A response code must also read OKAY whenever its valid is low. An
  // address decode written as a case statement turns an unknown address
  // into its default, so a code loaded from the decode of an address
  // register without a reset shows as SLVERR here rather than as unknown.
  int cycle;
  int run_cycle;
  bit watching;
  string stage;
  int write_idle_error_at = -1;
  int read_idle_error_at = -1;
  string write_idle_error_in;
  string read_idle_error_in;

  // SLVERR bit of the write code, then of the read code
  string bit_names [2] = '{"s_axil_bresp[1]", "s_axil_rresp[1]"};
  int bit_unknown_at [2] = '{-1, -1};
  int bit_idle_at [2] = '{-1, -1};
  logic bit_idle_value [2];
  string bit_unknown_in [2];
  string bit_idle_in [2];
  int bit_wrong [2];
  int bit_ones [2];
  int bit_zeros [2];

  function automatic void watch_bit(int index, logic valid, logic value);
    if ($isunknown(value) && bit_unknown_at[index] < 0) begin
      bit_unknown_at[index] = run_cycle;
      bit_unknown_in[index] = stage;
    end
    if (valid === 1'b0 && value !== 1'b0 && bit_idle_at[index] < 0) begin
      bit_idle_at[index] = run_cycle;
      bit_idle_value[index] = value;
      bit_idle_in[index] = stage;
    end
  endfunction

  always @(negedge core_clk) begin
    run_cycle++;
    if (watching) begin
      foreach (names[i]) begin
        if (unknown(i) && unknown_at[i] < 0) begin
          unknown_at[i] = run_cycle;
          unknown_in[i] = stage;
        end
      end
      if (s_axil_bvalid === 1'b0 && s_axil_bresp !== 2'b00 && write_idle_error_at < 0) begin
        write_idle_error_at = run_cycle;
        write_idle_error_in = stage;
      end
      if (s_axil_rvalid === 1'b0 && s_axil_rresp !== 2'b00 && read_idle_error_at < 0) begin
        read_idle_error_at = run_cycle;
        read_idle_error_in = stage;
      end
      if (slverr_bits) begin
        watch_bit(0, s_axil_bvalid, s_axil_bresp[1]);
        watch_bit(1, s_axil_rvalid, s_axil_rresp[1]);
      end
    end
  end

  task automatic report_idle(input string port, input int at, input string where);
    if (at >= 0) begin
      $display("RESET FAIL %s not OKAY without a valid response at cycle %0d, in %s", port, at, where);
    end else begin
      $display("RESET PASS %s OKAY in every cycle without a valid response", port);
    end
  endtask

  task automatic report_bit(input int index);
    if (bit_idle_at[index] >= 0) begin
      $display("RESET FAIL %s %b without a valid response at cycle %0d, in %s", bit_names[index],
               bit_idle_value[index], bit_idle_at[index], bit_idle_in[index]);
    end else begin
      $display("RESET PASS %s 0 in every cycle without a valid response", bit_names[index]);
    end
    if (bit_unknown_at[index] >= 0) begin
      $display("RESET FAIL %s unknown at cycle %0d, in %s", bit_names[index], bit_unknown_at[index],
               bit_unknown_in[index]);
    end else begin
      $display("RESET PASS %s known from %0d cycles after the first release to cycle %0d", bit_names[index],
               SETTLE_CYCLES, run_cycle);
    end
    if (bit_wrong[index] > 0) begin
      $display("RESET FAIL %s wrong in %0d of %0d responses", bit_names[index], bit_wrong[index],
               bit_wrong[index] + bit_ones[index] + bit_zeros[index]);
    end else begin
      $display("RESET PASS %s right in %0d responses, %0d of them SLVERR", bit_names[index],
               bit_ones[index] + bit_zeros[index], bit_ones[index]);
    end
  endtask

  // Note the first cycle in which a handshake of the reset side is not 0
  task automatic hold_reset(input bit core, input bit control, inout int active [13]);
    foreach (active[i]) begin
      active[i] = -1;
    end
    for (int count = 0; count < RESET_CYCLES; count++) begin
      @(negedge core_clk);
      if (count >= IN_RESET_FROM) begin
        foreach (names[i]) begin
          if (handshake[i] && ((core && core_side[i]) || (control && !core_side[i]))
              && level(i) !== 1'b0 && active[i] < 0) begin
            active[i] = count;
          end
        end
      end
    end
  endtask

  task automatic report_reset(input string which, input bit core, input bit control, input int active [13]);
    foreach (names[i]) begin
      if (handshake[i] && ((core && core_side[i]) || (control && !core_side[i]))) begin
        if (active[i] >= 0) begin
          $display("RESET FAIL %s not 0 in %s, %0d cycles after assertion", names[i], which, active[i]);
        end else begin
          $display("RESET PASS %s 0 in %s", names[i], which);
        end
      end
    end
  endtask

  // Offer a write and wait for its response, or only until it waits with bready low
  task automatic write_register(input logic [11:0] address, input bit hold, output logic [1:0] response,
                                output int waited);
    bit address_open = 1'b1;
    bit data_open = 1'b1;
    bit answered = 1'b0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = {20'h5A5A5, address};
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = !hold;
    response = 'x;
    for (waited = 0; waited < ACCESS_CYCLES && !answered; waited++) begin
      @(negedge core_clk);
      if (write_address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
        address_open = 1'b0;
      end
      if (write_data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        data_open = 1'b0;
      end
      if (hold && !address_open && !data_open && s_axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_bresp;
      end
      if (!hold && write_response_taken) begin
        answered = 1'b1;
        response = write_response_seen;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input bit hold, output logic [1:0] response,
                               output logic [31:0] data, output int waited);
    bit answered = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = !hold;
    response = 'x;
    data = 'x;
    for (waited = 0; waited < ACCESS_CYCLES && !answered; waited++) begin
      @(negedge core_clk);
      if (read_accepted) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
      end
      if (hold && s_axil_arvalid === 1'b0 && s_axil_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_rresp;
        data = s_axil_rdata;
      end
      if (!hold && read_response_taken) begin
        answered = 1'b1;
        response = read_response_seen;
        data = read_data_seen;
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic report_response(input string port, input string access, input logic [11:0] address,
                                 input string when, input logic [1:0] response, input int waited);
    logic [1:0] wanted = expected_response(address);
    int index = port == "s_axil_bresp" ? 0 : 1;
    if (response[1] !== wanted[1]) begin
      bit_wrong[index]++;
    end else if (wanted[1]) begin
      bit_ones[index]++;
    end else begin
      bit_zeros[index]++;
    end
    if (waited >= ACCESS_CYCLES) begin
      $display("RESET FAIL %s no response to the %s of 0x%03h %s in %0d cycles", port, access, address, when,
               waited);
    end else if (response !== wanted) begin
      $display("RESET FAIL %s %b for the %s of 0x%03h %s, wanted %b", port, response, access, address, when,
               wanted);
    end else begin
      $display("RESET PASS %s %b for the %s of 0x%03h %s, after %0d cycles", port, response, access, address,
               when, waited);
    end
  endtask

  // Write and read one address side by side and report both responses
  task automatic access_both(input logic [11:0] address, input string when);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_waited;
    int read_waited;
    fork
      write_register(address, 1'b0, write_response, write_waited);
      read_register(address, 1'b0, read_response, data, read_waited);
    join
    report_response("s_axil_bresp", "write", address, when, write_response, write_waited);
    report_response("s_axil_rresp", "read", address, when, read_response, read_waited);
  endtask

  // Stream one beat and wait until it is taken, or give up after a while
  task automatic send_beat(input logic [255:0] data, input logic last, output int waited);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    for (waited = 0; waited < ACCESS_CYCLES; waited++) begin
      @(negedge core_clk);
      if (beat_taken) begin
        break;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [255:0] program_header(int words);
    return {231'b0, 9'(words), 8'd0, 6'b0, 2'd0};
  endfunction

  function automatic logic [255:0] program_word(int index);
    return {192'b0, 32'hC0DE_0000 + 32'(index), 32'(index)};
  endfunction

  int active [13];
  bit rvalid_seen;

  initial begin
    int waited;
    logic [1:0] response;
    logic [31:0] data;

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
    hold_reset(1'b1, 1'b1, active_at);

    // Release both and go on with the ports idle
    $display("RESET releasing both resets at cycle %0d", START_CYCLES + RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    stage = "the run after both resets";
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == SETTLE_CYCLES - 1) begin
        watching = 1'b1;
      end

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
    end
    report_reset("both resets", 1'b1, 1'b1, active_at);
    if (rvalid_seen) begin
      $display("RESET PASS s_axil_rvalid rose for the STATUS read");
    end else begin
      $display("RESET FAIL s_axil_rvalid never rose for the STATUS read");
    end

    // Core reset alone, in the middle of a program load
    stage = "the core reset alone";
    send_beat(program_header(PROGRAM_WORDS), 1'b0, waited);
    for (int index = 0; index < 2; index++) begin
      send_beat(program_word(index), 1'b0, waited);
    end
    $display("RESET asserting the core reset alone at cycle %0d, in a program load", run_cycle);
    s_axis_tdata = program_word(2);
    s_axis_tvalid = 1'b1;
    core_rst_n = 1'b0;
    fork
      hold_reset(1'b1, 1'b0, active);
      begin
        repeat (IN_RESET_FROM) @(negedge core_clk);
        access_both(UNLISTED, "in the core reset");
      end
    join
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    report_reset("the core reset", 1'b1, 1'b0, active);

    // Offer a header and both accesses in the cycle in which the core reset is released
    $display("RESET releasing the core reset at cycle %0d", run_cycle);
    core_rst_n = 1'b1;
    stage = "the run after the core reset";
    fork
      begin
        send_beat(program_header(PROGRAM_WORDS), 1'b0, waited);
        if (waited >= ACCESS_CYCLES) begin
          $display("RESET FAIL s_axis_tready took no header offered at the release in %0d cycles", waited);
        end else begin
          $display("RESET PASS s_axis_tready took a header offered at the release after %0d cycles", waited);
        end
        for (int index = 0; index < PROGRAM_WORDS; index++) begin
          send_beat(program_word(index), index == PROGRAM_WORDS - 1, waited);
        end
      end
      access_both(UNLISTED, "offered at the core reset's release");
    join

    // Control reset alone, with a response waiting on each channel
    stage = "the control reset alone";
    write_register(UNLISTED, 1'b1, response, waited);
    report_response("s_axil_bresp", "write", UNLISTED, "left waiting", response, waited);
    read_register(UNLISTED, 1'b1, response, data, waited);
    report_response("s_axil_rresp", "read", UNLISTED, "left waiting", response, waited);
    if (data !== 32'h0) begin
      $display("RESET FAIL s_axil_rdata %h for the read of 0x%03h left waiting, wanted 0", data, UNLISTED);
    end else begin
      $display("RESET PASS s_axil_rdata 0 for the read of 0x%03h left waiting", UNLISTED);
    end
    $display("RESET asserting the control reset alone at cycle %0d, with both responses waiting", run_cycle);
    cfg_rst_n = 1'b0;
    hold_reset(1'b0, 1'b1, active);
    report_reset("the control reset", 1'b0, 1'b1, active);

    // Offer both accesses in the cycle in which the control reset is released
    $display("RESET releasing the control reset at cycle %0d", run_cycle);
    cfg_rst_n = 1'b1;
    stage = "the run after the control reset";
    access_both(LISTED, "offered at the control reset's release");
    access_both(UNLISTED, "after the control reset");
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // Report each output over the whole run
    report_idle("s_axil_bresp", write_idle_error_at, write_idle_error_in);
    report_idle("s_axil_rresp", read_idle_error_at, read_idle_error_in);
    if (slverr_bits) begin
      foreach (bit_names[i]) begin
        report_bit(i);
      end
    end
    foreach (names[i]) begin
      if (names[i] == "scan_out") begin
        continue;
      end
      if (unknown_at[i] >= 0) begin
        $display("RESET FAIL %s unknown at cycle %0d, in %s", names[i], unknown_at[i], unknown_in[i]);
      end else begin
        $display("RESET PASS %s known from %0d cycles after the first release to cycle %0d", names[i],
                 SETTLE_CYCLES, run_cycle);
      end
    end
    $display("RESET END");
    $finish;
  end

endmodule
