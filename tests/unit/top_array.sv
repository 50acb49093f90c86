// Top-level loader, sequencer and collector test

`timescale 1ps / 1ps

module top_array #(
  parameter int ELEMENTS = 12,
  parameter int REVISION = 0
);

  localparam int PASSES = 10;
  localparam int FIRST_LOAD = ELEMENTS + 8;
  localparam int PROGRAM_WORDS = FIRST_LOAD + 13;

  `include "top_harness.svh"

  logic [127:0] expected [$];
  logic [127:0] bank [2][512];
  logic [63:0]  program_words [PROGRAM_WORDS];

  task automatic load_program(input int target);
    send_header(target, 0, PROGRAM_WORDS, 1'b0);
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      send_beat({192'b0, program_words[index]}, index == PROGRAM_WORDS - 1);
    end
  endtask

  task automatic load_bank(input int number);
    send_header(number + 2, 0, 256, 1'b0);
    for (int row = 0; row < 256; row++) begin
      send_beat({bank[number][2*row+1], bank[number][2*row]}, row == 255);
    end
  endtask

  // Program: element e moves broadcast word e into r1, then loads r1 into
  // the result chain twice, once more in the first pass, and in the last
  // pass moves broadcast word 40 into every r1 and loads it again
  function automatic logic [63:0] move_word(input int element, input int address);
    logic [63:0] word = '0;
    word[1:0] = 2'd3;
    word[2] = 1'b1;
    word[12:10] = 3'd1;
    word[23] = 1'b1;
    word[27:24] = 4'(element);
    word[40:32] = 9'(address);
    return word;
  endfunction

  function automatic logic [63:0] rload_word();
    logic [63:0] word = '0;
    word[22] = 1'b1;
    word[18:16] = 3'd1;
    return word;
  endfunction

  task automatic build_program();
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      program_words[index] = '0;
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      program_words[element] = move_word(element, element);
    end
    program_words[FIRST_LOAD] = rload_word();
    program_words[FIRST_LOAD + 1] = rload_word();
    program_words[FIRST_LOAD + 2] = rload_word() | (64'b1 << 28);
    program_words[FIRST_LOAD + 3] = move_word(0, 40) & ~(64'b1 << 23) | (64'b1 << 29);
    program_words[FIRST_LOAD + 12] = rload_word() | (64'b1 << 29);
  endtask

  task automatic expect_kernel(input int number, input int base, input int stride);
    int offset = base;
    for (int pass = 0; pass < PASSES; pass++) begin
      int loads = 2 + (pass == 0 ? 1 : 0);
      for (int load = 0; load < loads; load++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          expected.push_back(bank[number][(element + offset) % 512]);
        end
      end
      if (pass == PASSES - 1) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          expected.push_back(bank[number][(40 + offset) % 512]);
        end
      end
      offset = (offset + stride) % 512;
    end
  endtask

  task automatic wait_done();
    logic [31:0] status;
    do begin
      register_read(12'h008, status);
    end while (!status[2]);
  endtask

  task automatic compare_results(input string name, input int packets);
    int errors = 0;
    int waited = 0;
    while (packets_ended < packets && waited < 20000) begin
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
        if (errors < 5) begin
          $display("%s: result %0d is %h, expected %h", name, index, received[index], expected[index]);
        end
        errors++;
      end
    end
    check(name, errors == 0);
    expected.delete();
    received.delete();
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] words;
    logic [31:0] held;

    for (int number = 0; number < 2; number++) begin
      for (int address = 0; address < 512; address++) begin
        bank[number][address] = {32'(address), 32'h5EED_0000 + 32'(number), $urandom(), $urandom()};
      end
    end
    build_program();

    $display("Releasing resets");
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    register_read(12'h000, value);
    check("identity", value == (32'h5150_0000 | (REVISION << 8) | ELEMENTS));
    register_read(12'h008, value);
    check("status after reset", value == 32'h0);

    $display("Loading program 0 and bank 0");
    load_program(0);
    load_bank(0);
    register_read(12'h008, value);
    check("loaded and fresh flags", value[15:8] == 8'h55);

    $display("Running kernel 1 with back-pressure");
    ready_percent = 60;
    register_write(12'h00C, PROGRAM_WORDS - 1);
    register_write(12'h010, PASSES - 1);
    register_write(12'h014, 9'd500);
    register_write(12'h018, 9'd37);
    register_write(12'h004, 32'h1);
    expect_kernel(0, 500, 37);
    wait_done();
    compare_results("kernel 1 results", 1);
    check("kernel 1 one packet", packets_ended == 1);
    register_read(12'h020, cycles);
    register_read(12'h024, words);
    register_read(12'h028, held);
    check("words issued", words == PASSES * PROGRAM_WORDS);
    check("cycles add up", cycles == words + 12 + held);
    register_read(12'h02C, value);
    check("results counted", value == (2 * PASSES + 2) * ELEMENTS);
    $display("Kernel 1: %0d cycles, %0d words, %0d held", cycles, words, held);

    $display("Starting kernel 2 before its bank is loaded");
    ready_percent = 100;
    register_write(12'h004, 32'h1 | (1 << 1) | (1 << 2) | (1 << 4));
    register_read(12'h008, value);
    check("kernel 2 pending", value[1] == 1'b1 && value[0] == 1'b0);
    register_write(12'h004, 32'h1);
    register_read(12'h008, value);
    check("second start dropped", value[4] == 1'b1);
    for (int address = 0; address < 512; address++) begin
      bank[1][address] = ~bank[1][address];
    end
    load_program(1);
    load_bank(1);
    expect_kernel(1, 500, 37);
    wait_done();
    compare_results("kernel 2 results", 2);
    check("kernel 2 one more packet", packets_ended == 2);
    register_read(12'h008, value);
    check("fresh flags cleared by use", value[15:12] == 4'b0000 && value[11:8] == 4'b1111);

    $display("Running kernel 3 on a program that was used");
    register_write(12'h004, 32'h1);
    expect_kernel(0, 500, 37);
    wait_done();
    compare_results("kernel 3 results", 3);

    $display("Running a kernel without result loads");
    for (int index = FIRST_LOAD; index < PROGRAM_WORDS; index++) begin
      program_words[index] = '0;
    end
    load_program(1);
    register_write(12'h010, 99);
    register_write(12'h004, 32'h1 | (1 << 1));
    wait_done();
    register_read(12'h020, cycles);
    register_read(12'h024, words);
    register_read(12'h028, held);
    check("one word a cycle", words == 100 * PROGRAM_WORDS && held < 12);
    repeat (50) @(posedge core_clk);
    check("no packet without result loads", packets_ended == 3 && received.size() == 0);
    $display("Kernel 4: %0d cycles, %0d words, %0d held", cycles, words, held);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50us;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
