// Clock gate enable and SRAM clock checks

`timescale 1ns/1ps

module qpa_gate_check #(
  parameter int ELEMENTS = 14
) (
  input logic core_clk,
  input logic core_reset,
  input logic scan_en,
  input logic cfg_phase,
  input logic s_axis_tvalid,
  input logic s_axis_tready
);

  localparam int TILES = ELEMENTS / 2;
  localparam int TOP_GATES = 28;
  localparam int GATES = TOP_GATES + 2 * ELEMENTS;
  localparam int SHOWN_FAILURES = 3;

  logic [GATES-1:0] enables;
  logic [GATES-1:0] test_enables;
  logic [GATES-1:0] expected;
  string            names [GATES];

  // Events named in the gate table
  logic       program_read;
  logic       bank_read;
  logic [3:0] bank_sram_read;
  logic       result_read;
  logic       result_received;
  logic       kernel_start;
  logic       busy;
  logic       word_issued;
  logic       word_launched;
  logic       header_beat;
  logic       data_beat;

  assign program_read = |u_sequencer.program_read_enable;
  assign result_read = u_stream_out.read_enable;
  assign result_received = u_collector.receive_north_valid | u_collector.receive_south_valid;
  assign kernel_start = u_sequencer.start_now;
  assign busy = u_sequencer.busy;
  assign word_issued = u_sequencer.pop;
  assign word_launched = u_sequencer.launch_valid;

  // Take a broadcast word only for an issued word with a_bc, b_bc or c_bc
  assign bank_read = word_issued & (u_sequencer.head_word[2] | u_sequencer.head_word[3] | u_sequencer.head_word[15]);

  for (genvar sram = 0; sram < 4; sram++) begin : bank_sram
    assign bank_sram_read[sram] = bank_read & (u_sequencer.bank_select == 1'(sram / 2))
                                & (u_sequencer.queue_address[0][0] == 1'(sram % 2));
  end

  // Events of the previous cycle
  logic result_read_before;
  logic word_launched_before;

  always_ff @(posedge core_clk) begin
    result_read_before <= result_read;
    word_launched_before <= word_launched;
  end

  // Follow each program read, collector read and accepted beat. A core reset
  // drops the word in flight, empties the stream output and the loader, so
  // it drops all three.
  logic result_read_taken;
  logic result_returning;
  logic beat_taken;
  logic program_read_kept;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      program_read_kept <= 1'b0;
      result_read_taken <= 1'b0;
      result_returning <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      program_read_kept <= program_read;
      result_read_taken <= result_read;
      result_returning <= result_read_taken;
      beat_taken <= s_axis_tvalid & s_axis_tready;
    end
  end

  assign header_beat = beat_taken & ~u_stream_in.in_packet;
  assign data_beat = beat_taken & u_stream_in.in_packet & (u_stream_in.remaining != 9'd0);

  // SRAM gates
  for (genvar sram = 0; sram < 2; sram++) begin : program_sram
    assign enables[sram] = u_program_memory.program_sram[sram].u_sram.u_clock_gate.enable;
    assign test_enables[sram] = u_program_memory.program_sram[sram].u_sram.u_clock_gate.test_enable;
    assign expected[sram] = u_stream_in.program_write_enable[sram] | u_sequencer.program_read_enable[sram];
  end

  for (genvar sram = 0; sram < 4; sram++) begin : broadcast_sram
    assign enables[2 + sram] = u_broadcast_memory.bank_sram[sram].u_sram.u_clock_gate.enable;
    assign test_enables[2 + sram] = u_broadcast_memory.bank_sram[sram].u_sram.u_clock_gate.test_enable;
    assign expected[2 + sram] = u_stream_in.bank_write_enable[sram / 2] | bank_sram_read[sram];
  end

  for (genvar sram = 0; sram < 2; sram++) begin : result_sram
    assign enables[6 + sram] = u_collector.result_sram[sram].u_sram.u_clock_gate.enable;
    assign test_enables[6 + sram] = u_collector.result_sram[sram].u_sram.u_clock_gate.test_enable;
    assign expected[6 + sram] = (u_collector.write_valid & (u_collector.write_select == 1'(sram)))
                              | (result_read & (u_collector.drain_select == 1'(sram)));
  end

  // Read data gates
  assign enables[8] = u_collector.u_read_gate.enable;
  assign test_enables[8] = u_collector.u_read_gate.test_enable;
  assign expected[8] = result_read_before;

  // Collector and stream output
  assign enables[9] = u_collector.u_north_gate.enable;
  assign test_enables[9] = u_collector.u_north_gate.test_enable;
  assign expected[9] = u_collector.north_valid;

  assign enables[10] = u_collector.u_south_gate.enable;
  assign test_enables[10] = u_collector.u_south_gate.test_enable;
  assign expected[10] = u_collector.south_valid;

  assign enables[11] = u_collector.u_write_gate.enable;
  assign test_enables[11] = u_collector.u_write_gate.test_enable;
  assign expected[11] = result_received;

  assign enables[12] = u_stream_out.u_entry_gate.enable;
  assign test_enables[12] = u_stream_out.u_entry_gate.test_enable;
  assign expected[12] = result_returning;

  // Stream input
  assign enables[13] = u_stream_in.u_header_gate.enable;
  assign test_enables[13] = u_stream_in.u_header_gate.test_enable;
  assign expected[13] = header_beat | data_beat;

  assign enables[14] = u_stream_in.u_write_gate.enable;
  assign test_enables[14] = u_stream_in.u_write_gate.test_enable;
  assign expected[14] = data_beat;

  // Sequencer
  assign enables[15] = u_sequencer.u_config_gate.enable;
  assign test_enables[15] = u_sequencer.u_config_gate.test_enable;
  assign expected[15] = core_reset | kernel_start;

  assign enables[16] = u_sequencer.u_position_gate.enable;
  assign test_enables[16] = u_sequencer.u_position_gate.test_enable;
  assign expected[16] = kernel_start | program_read;

  assign enables[17] = u_sequencer.u_pass_gate.enable;
  assign test_enables[17] = u_sequencer.u_pass_gate.test_enable;
  assign expected[17] = program_read | program_read_kept;

  assign enables[18] = u_sequencer.u_queue_gate.enable;
  assign test_enables[18] = u_sequencer.u_queue_gate.test_enable;
  assign expected[18] = u_sequencer.word_valid | word_issued;

  assign enables[19] = u_sequencer.u_launch_gate.enable;
  assign test_enables[19] = u_sequencer.u_launch_gate.test_enable;
  assign expected[19] = core_reset | word_launched | word_launched_before;

  assign enables[20] = u_sequencer.u_issue_gate.enable;
  assign test_enables[20] = u_sequencer.u_issue_gate.test_enable;
  assign expected[20] = core_reset | word_launched_before | u_sequencer.issue_valid;

  // Kernel counters
  assign enables[21] = u_sequencer.u_kernel_cycles.u_gate.enable;
  assign test_enables[21] = u_sequencer.u_kernel_cycles.u_gate.test_enable;
  assign expected[21] = core_reset | kernel_start | busy;

  assign enables[22] = u_sequencer.u_words_issued.u_gate.enable;
  assign test_enables[22] = u_sequencer.u_words_issued.u_gate.test_enable;
  assign expected[22] = core_reset | kernel_start | word_issued;

  assign enables[23] = u_sequencer.u_held_cycles.u_gate.enable;
  assign test_enables[23] = u_sequencer.u_held_cycles.u_gate.test_enable;
  assign expected[23] = core_reset | kernel_start | (busy & ~word_launched);

  assign enables[24] = u_sequencer.u_results.u_gate.enable;
  assign test_enables[24] = u_sequencer.u_results.u_gate.test_enable;
  assign expected[24] = core_reset | kernel_start | (busy & result_received);

  // Status hold and bundle registers
  assign enables[25] = u_status_hold.u_gate.enable;
  assign test_enables[25] = u_status_hold.u_gate.test_enable;
  assign expected[25] = ~cfg_phase;

  assign enables[26] = u_north_bundle.u_gate.enable;
  assign test_enables[26] = u_north_bundle.u_gate.test_enable;
  assign expected[26] = core_reset | u_sequencer.issue_valid | u_north_bundle.out_valid;

  assign enables[27] = u_south_bundle.u_gate.enable;
  assign test_enables[27] = u_south_bundle.u_gate.test_enable;
  assign expected[27] = core_reset | u_north_bundle.out_valid | u_south_bundle.out_valid;

  // Tile gates, two for each element, element 2k in the north row
  for (genvar tile = 0; tile < TILES; tile++) begin : tile_gates
    localparam int NORTH = TOP_GATES + 4 * tile;
    localparam int SOUTH = NORTH + 2;

    assign enables[NORTH] = north_row[tile].u_north_tile.u_broadcast.u_gate.enable;
    assign test_enables[NORTH] = north_row[tile].u_north_tile.u_broadcast.u_gate.test_enable;
    assign expected[NORTH] = north_row[tile].u_north_tile.bc_in_valid | north_row[tile].u_north_tile.bc_in_reset
                           | north_row[tile].u_north_tile.bc_out_valid;

    assign enables[NORTH + 1] = north_row[tile].u_north_tile.u_result.u_gate.enable;
    assign test_enables[NORTH + 1] = north_row[tile].u_north_tile.u_result.u_gate.test_enable;
    assign expected[NORTH + 1] = north_row[tile].u_north_tile.result_load | north_row[tile].u_north_tile.rc_in_valid
                               | north_row[tile].u_north_tile.rc_out_valid;

    assign enables[SOUTH] = south_row[tile].u_south_tile.u_broadcast.u_gate.enable;
    assign test_enables[SOUTH] = south_row[tile].u_south_tile.u_broadcast.u_gate.test_enable;
    assign expected[SOUTH] = south_row[tile].u_south_tile.bc_in_valid | south_row[tile].u_south_tile.bc_in_reset
                           | south_row[tile].u_south_tile.bc_out_valid;

    assign enables[SOUTH + 1] = south_row[tile].u_south_tile.u_result.u_gate.enable;
    assign test_enables[SOUTH + 1] = south_row[tile].u_south_tile.u_result.u_gate.test_enable;
    assign expected[SOUTH + 1] = south_row[tile].u_south_tile.result_load | south_row[tile].u_south_tile.rc_in_valid
                               | south_row[tile].u_south_tile.rc_out_valid;
  end

  // Gate names as the specification gives them
  initial begin
    names[0] = "u_program_memory.program_sram[0].u_sram.u_clock_gate";
    names[1] = "u_program_memory.program_sram[1].u_sram.u_clock_gate";
    for (int sram = 0; sram < 4; sram++) begin
      names[2 + sram] = $sformatf("u_broadcast_memory.bank_sram[%0d].u_sram.u_clock_gate", sram);
    end
    names[6] = "u_collector.result_sram[0].u_sram.u_clock_gate";
    names[7] = "u_collector.result_sram[1].u_sram.u_clock_gate";
    names[8] = "u_collector.u_read_gate";
    names[9] = "u_collector.u_north_gate";
    names[10] = "u_collector.u_south_gate";
    names[11] = "u_collector.u_write_gate";
    names[12] = "u_stream_out.u_entry_gate";
    names[13] = "u_stream_in.u_header_gate";
    names[14] = "u_stream_in.u_write_gate";
    names[15] = "u_sequencer.u_config_gate";
    names[16] = "u_sequencer.u_position_gate";
    names[17] = "u_sequencer.u_pass_gate";
    names[18] = "u_sequencer.u_queue_gate";
    names[19] = "u_sequencer.u_launch_gate";
    names[20] = "u_sequencer.u_issue_gate";
    names[21] = "u_sequencer.u_kernel_cycles.u_gate";
    names[22] = "u_sequencer.u_words_issued.u_gate";
    names[23] = "u_sequencer.u_held_cycles.u_gate";
    names[24] = "u_sequencer.u_results.u_gate";
    names[25] = "u_status_hold.u_gate";
    names[26] = "u_north_bundle.u_gate";
    names[27] = "u_south_bundle.u_gate";
    for (int tile = 0; tile < TILES; tile++) begin
      names[TOP_GATES + 4 * tile] = $sformatf("north_row[%0d].u_north_tile.u_broadcast.u_gate", tile);
      names[TOP_GATES + 4 * tile + 1] = $sformatf("north_row[%0d].u_north_tile.u_result.u_gate", tile);
      names[TOP_GATES + 4 * tile + 2] = $sformatf("south_row[%0d].u_south_tile.u_broadcast.u_gate", tile);
      names[TOP_GATES + 4 * tile + 3] = $sformatf("south_row[%0d].u_south_tile.u_result.u_gate", tile);
    end
  end

  // Counts
  int unsigned      cycle = 0;
  logic [GATES-1:0] armed = '0;
  int unsigned      checked [GATES];
  int unsigned      enable_failures [GATES];
  int unsigned      test_failures [GATES];
  int unsigned      open_cycles [GATES];
  int unsigned      kernel_cycles = 0;
  int unsigned      kernel_open [GATES];

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      checked[gate] = 0;
      enable_failures[gate] = 0;
      test_failures[gate] = 0;
      open_cycles[gate] = 0;
      kernel_open[gate] = 0;
    end
  end

  function automatic void report_failure(input int gate, input string what);
    if (enable_failures[gate] + test_failures[gate] <= SHOWN_FAILURES) begin
      $display("GATE FAIL %s cycle %0d: %s", names[gate], $sampled(cycle), what);
    end
  endfunction

  // Check every armed gate at every rising edge. A gate is armed from the
  // first edge at which its enable and the expected value are both known, and
  // an unknown value after that fails.
  for (genvar gate = 0; gate < GATES; gate++) begin : check
    enable_matches: assert property (@(posedge core_clk) !armed[gate] || enables[gate] === expected[gate])
      else begin
        enable_failures[gate]++;
        report_failure(gate, $sformatf("enable %b, expected %b", $sampled(enables[gate]), $sampled(expected[gate])));
      end

    test_enable_matches: assert property (@(posedge core_clk) !armed[gate] || test_enables[gate] === scan_en)
      else begin
        test_failures[gate]++;
        report_failure(gate, $sformatf("test enable %b, scan_en %b", $sampled(test_enables[gate]), $sampled(scan_en)));
      end
  end

  // Count open cycles over the run and over the last kernel
  always @(posedge core_clk) begin
    if (kernel_start === 1'b1) begin
      kernel_cycles = 0;
      for (int gate = 0; gate < GATES; gate++) kernel_open[gate] = 0;
    end else if (busy === 1'b1) begin
      kernel_cycles++;
      for (int gate = 0; gate < GATES; gate++) kernel_open[gate] += 32'(enables[gate] === 1'b1);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      if (armed[gate]) begin
        checked[gate]++;
        open_cycles[gate] += 32'(enables[gate] === 1'b1);
      end else if (!$isunknown({enables[gate], expected[gate], test_enables[gate]})) begin
        armed[gate] = 1'b1;
      end
    end
    cycle <= cycle + 1;
  end

  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATE %s checked %0d failed %0d test_failed %0d open %0d kernel %0d kernel_open %0d",
               names[gate], checked[gate], enable_failures[gate], test_failures[gate], open_cycles[gate],
               kernel_cycles, kernel_open[gate]);
    end
  end

endmodule


module qpa_sram_clock_check (
  input logic core_clk,
  input logic scan_en
);

  localparam int SRAMS = 8;
  localparam int SHOWN_FAILURES = 3;

  logic [SRAMS-1:0] macro_clocks;
  logic [SRAMS-1:0] macro_enables;
  string            names [SRAMS];

  for (genvar sram = 0; sram < 2; sram++) begin : program_sram
    assign macro_clocks[sram] = u_program_memory.program_sram[sram].u_sram.u_macro.clk;
    assign macro_enables[sram] = u_program_memory.program_sram[sram].u_sram.u_macro.ce_in;
  end

  for (genvar sram = 0; sram < 4; sram++) begin : broadcast_sram
    assign macro_clocks[2 + sram] = u_broadcast_memory.bank_sram[sram].u_sram.u_macro.clk;
    assign macro_enables[2 + sram] = u_broadcast_memory.bank_sram[sram].u_sram.u_macro.ce_in;
  end

  for (genvar sram = 0; sram < 2; sram++) begin : result_sram
    assign macro_clocks[6 + sram] = u_collector.result_sram[sram].u_sram.u_macro.clk;
    assign macro_enables[6 + sram] = u_collector.result_sram[sram].u_sram.u_macro.ce_in;
  end

  initial begin
    names[0] = "u_program_memory.program_sram[0].u_sram.u_macro";
    names[1] = "u_program_memory.program_sram[1].u_sram.u_macro";
    for (int sram = 0; sram < 4; sram++) begin
      names[2 + sram] = $sformatf("u_broadcast_memory.bank_sram[%0d].u_sram.u_macro", sram);
    end
    names[6] = "u_collector.result_sram[0].u_sram.u_macro";
    names[7] = "u_collector.result_sram[1].u_sram.u_macro";
  end

  // Count rising edges at each macro clock pin
  int unsigned edges [SRAMS];

  for (genvar sram = 0; sram < SRAMS; sram++) begin : edge_count
    initial edges[sram] = 0;

    always @(posedge macro_clocks[sram]) begin
      edges[sram]++;
    end
  end

  // Judge each core edge at the falling edge after it. The enable, scan_en
  // and busy are taken at the falling edge before, because the macro clock
  // rises a delta after core_clk, and nothing that the gate latches changes
  // in the low half of the cycle.
  int unsigned      cycle = 0;
  logic [SRAMS-1:0] armed = '0;
  logic [SRAMS-1:0] enable_before = '0;
  logic             shift_before = 1'b0;
  logic             busy_before = 1'b0;
  logic             start_before = 1'b0;
  int unsigned      checked [SRAMS];
  int unsigned      enabled [SRAMS];
  int unsigned      pulses [SRAMS];
  int unsigned      mismatched [SRAMS];
  int unsigned      shift [SRAMS];
  int unsigned      shift_pulses [SRAMS];
  int unsigned      shift_idle [SRAMS];
  int unsigned      kernel_cycles = 0;
  int unsigned      kernel_pulses [SRAMS];

  initial begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      checked[sram] = 0;
      enabled[sram] = 0;
      pulses[sram] = 0;
      mismatched[sram] = 0;
      shift[sram] = 0;
      shift_pulses[sram] = 0;
      shift_idle[sram] = 0;
      kernel_pulses[sram] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (start_before === 1'b1) begin
      kernel_cycles = 0;
      for (int sram = 0; sram < SRAMS; sram++) kernel_pulses[sram] = 0;
    end else if (busy_before === 1'b1) begin
      kernel_cycles++;
      for (int sram = 0; sram < SRAMS; sram++) kernel_pulses[sram] += edges[sram];
    end

    for (int sram = 0; sram < SRAMS; sram++) begin
      if (armed[sram]) begin
        checked[sram]++;
        pulses[sram] += edges[sram];
        enabled[sram] += 32'(enable_before[sram]);
        if (shift_before) begin
          shift[sram]++;
          shift_pulses[sram] += edges[sram];
          shift_idle[sram] += 32'(!enable_before[sram]);
        end
        if (edges[sram] != 32'(enable_before[sram] | shift_before)) begin
          mismatched[sram]++;
          if (mismatched[sram] <= SHOWN_FAILURES) begin
            $display("SRAM FAIL %s cycle %0d: clock edges %0d, ce_in %b, scan_en %b",
                     names[sram], cycle, edges[sram], enable_before[sram], shift_before);
          end
        end
      end
      edges[sram] = 0;
    end

    // Take the values for the next edge
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (!$isunknown({macro_enables[sram], scan_en})) begin
        armed[sram] = 1'b1;
      end
    end
    enable_before = macro_enables;
    shift_before = scan_en;
    busy_before = u_sequencer.busy;
    start_before = u_sequencer.start_now;
    cycle++;
  end

  final begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("SRAM %s checked %0d enabled %0d pulses %0d mismatched %0d shift %0d shift_pulses %0d shift_idle %0d kernel %0d kernel_pulses %0d",
               names[sram], checked[sram], enabled[sram], pulses[sram], mismatched[sram], shift[sram],
               shift_pulses[sram], shift_idle[sram], kernel_cycles, kernel_pulses[sram]);
    end
  end

endmodule


bind qpa_array qpa_gate_check #(.ELEMENTS(ELEMENTS)) u_gate_check (.*);
bind qpa_array qpa_sram_clock_check u_sram_clock_check (.*);
