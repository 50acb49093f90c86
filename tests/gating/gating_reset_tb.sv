// Core reset with the clock gates closed

`timescale 1ps / 1ps

module gating_reset_tb #(
  parameter int ELEMENTS = 6
);

  localparam int PROGRAM_WORDS = ELEMENTS + 9;
  localparam int TILES = ELEMENTS / 2;

  `include "top_harness.svh"

  logic [127:0] bank [512];

  // Element e moves broadcast word e into r1, then r1 is loaded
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

  // Enables of every gate that clocks a register with a reset, or a word
  // that a reset must clear
  function automatic logic [15:0] reset_gate_enables();
    return {
      dut.u_sequencer.u_config_gate.enable,
      dut.u_sequencer.u_launch_gate.enable,
      dut.u_sequencer.u_issue_gate.enable,
      dut.u_sequencer.u_kernel_cycles.u_gate.enable,
      dut.u_sequencer.u_words_issued.u_gate.enable,
      dut.u_sequencer.u_held_cycles.u_gate.enable,
      dut.u_sequencer.u_results.u_gate.enable,
      dut.u_north_bundle.u_gate.enable,
      dut.u_south_bundle.u_gate.enable,
      dut.north_row[0].u_north_tile.u_broadcast.u_gate.enable,
      dut.south_row[0].u_south_tile.u_broadcast.u_gate.enable,
      dut.north_row[TILES-1].u_north_tile.u_broadcast.u_gate.enable,
      dut.south_row[TILES-1].u_south_tile.u_broadcast.u_gate.enable,
      dut.u_sequencer.u_position_gate.enable,
      dut.u_sequencer.u_pass_gate.enable,
      dut.u_sequencer.u_queue_gate.enable
    };
  endfunction

  // Registers that the reset must clear, and the words it must zero
  task automatic check_reset_values(input string when);
    check({when, ": program and bank select"},
          dut.u_sequencer.program_select == 1'b0 && dut.u_sequencer.bank_select == 1'b0);
    check({when, ": kernel counters"},
          dut.u_sequencer.kernel_cycles == '0 && dut.u_sequencer.words_issued == '0 &&
          dut.u_sequencer.held_cycles == '0 && dut.u_sequencer.results == '0);
    check({when, ": launch and issue words"},
          dut.u_sequencer.launch_word == '0 && dut.u_sequencer.issue_word == '0);
    check({when, ": bundle words"},
          dut.u_north_bundle.out_word == '0 && dut.u_south_bundle.out_word == '0);
    check({when, ": tile words"},
          dut.north_bundle_word[TILES] == '0 && dut.south_bundle_word[TILES] == '0);
  endtask

  task automatic run_kernel();
    logic [31:0] status;
    send_header(1, 0, PROGRAM_WORDS, 1'b0);
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      send_beat({192'b0, program_word(index)}, index == PROGRAM_WORDS - 1);
    end
    send_header(3, 0, 256, 1'b0);
    for (int row = 0; row < 256; row++) begin
      send_beat({bank[2*row+1], bank[2*row]}, row == 255);
    end
    register_write(12'h00C, PROGRAM_WORDS - 1);
    register_write(12'h010, 2);
    register_write(12'h014, 0);
    register_write(12'h018, 1);

    // Program 1 and bank 1, so the selects leave their reset values
    register_write(12'h004, 32'h7);
    do begin
      register_read(12'h008, status);
    end while (!status[2]);
    repeat (200) @(posedge core_clk);
    check("three passes of results", received.size() == 3 * ELEMENTS);
  endtask

  task automatic reset_closed(input string name, input int low_cycles);
    int opened = 0;
    logic [31:0] value;
    $display("Core reset of %0d cycles with every gate closed", low_cycles);
    check({name, ": selects set before the reset"},
          dut.u_sequencer.program_select == 1'b1 && dut.u_sequencer.bank_select == 1'b1);
    check({name, ": counters set before the reset"},
          dut.u_sequencer.kernel_cycles != '0 && dut.u_sequencer.results != '0);
    @(negedge core_clk);
    check({name, ": gates closed before the reset"}, reset_gate_enables() == '0);

    // Assert the input and watch the gates open with the domain's reset
    core_rst_n = 1'b0;
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) begin
      @(negedge core_clk);
      if (dut.core_reset && dut.u_sequencer.u_config_gate.enable && dut.u_sequencer.u_kernel_cycles.u_gate.enable) begin
        opened++;
      end
    end
    check({name, ": gates opened by the reset"}, opened >= 2);
    check_reset_values(name);
    register_read(12'h020, value);
    check({name, ": KERNEL_CYCLES reads 0"}, value == 32'h0);
    register_read(12'h02C, value);
    check({name, ": RESULTS reads 0"}, value == 32'h0);
  endtask

  initial begin
    for (int address = 0; address < 512; address++) begin
      bank[address] = {32'(address), 32'hFACE_0001, $urandom(), $urandom()};
    end

    $display("Releasing both resets");
    repeat (10) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("Running a kernel on program 1 and bank 1");
    run_kernel();
    reset_closed("long reset", 16);

    $display("Running the kernel again");
    received.delete();
    run_kernel();
    reset_closed("shortest reset", 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
