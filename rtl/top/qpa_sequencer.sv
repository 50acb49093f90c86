// Kernel sequencer

module qpa_sequencer #(
  parameter int ELEMENTS = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             control_reset,

  // Command and configuration from the control registers
  input  logic             command_level,
  input  logic             command_program,
  input  logic             command_bank,
  input  logic             command_fresh_program,
  input  logic             command_fresh_bank,
  input  logic [7:0]       program_last,
  input  logic [15:0]      loop_last,
  input  logic [8:0]       broadcast_base,
  input  logic [8:0]       broadcast_stride,

  // Memory flags: program 0, program 1, bank 0, bank 1
  input  logic [3:0]       loaded,
  input  logic [3:0]       fresh,
  input  logic             start_hold,
  output logic [3:0]       in_use,
  output logic [3:0]       claim,

  // Microcode memory
  output logic [1:0]       program_read_enable,
  output logic [7:0]       program_read_address,
  input  logic [1:0][63:0] program_read_data,

  // Broadcast memory
  output logic             bank_read_enable,
  output logic             bank_read_bank,
  output logic [8:0]       bank_read_address,
  input  logic [3:0][127:0] bank_read_data,

  // Result collector
  output logic             result_reserve,
  output logic             room_wait,
  output logic             kernel_end,
  input  logic             room_ok,
  input  logic             results_pending,
  input  logic             result_written,

  // Bundle to the north bundle register
  output logic             issue_valid,
  output logic [63:0]      issue_word,
  output logic [127:0]     issue_data,

  // Status
  output logic             busy,
  output logic             pending,
  output logic             done,
  output logic             dropped,
  output logic [31:0]      kernel_cycles,
  output logic [31:0]      words_issued,
  output logic [31:0]      held_cycles,
  output logic [31:0]      results
);

  // Microcode word fields
  localparam int A_BC = 2;
  localparam int B_BC = 3;
  localparam int C_BC = 15;
  localparam int RLOAD = 22;
  localparam int FIRST_ONLY = 28;
  localparam int LAST_ONLY = 29;
  localparam int BC_ADDR = 32;

  localparam int CLOSING_WORDS = 12;
  localparam int QUEUE_DEPTH = 3;

  logic                   command_seen;
  logic                   command_seen_previous;
  logic [3:0]             command_fields;
  logic                   start_command;
  logic                   start_accept;
  logic                   start_drop;
  logic                   reset_previous;
  logic                   reset_entry;
  logic                   pending_program;
  logic                   pending_bank;
  logic                   pending_fresh_program;
  logic                   pending_fresh_bank;
  logic                   program_ready;
  logic                   bank_ready;
  logic                   start_now;
  logic                   end_now;

  logic                   program_select;
  logic                   bank_select;
  logic [7:0]             last_address;
  logic [15:0]            last_pass;
  logic [8:0]             stride;

  logic                   read_active;
  logic [7:0]             read_address;
  logic [15:0]            read_pass;
  logic [8:0]             read_offset;
  logic                   read_last_pass;
  logic                   read_wrap;
  logic                   launch_read;

  logic                   read_valid;
  logic                   read_first;
  logic                   read_last;
  logic                   read_final;
  logic [8:0]             read_pass_offset;
  logic                   word_valid;
  logic                   word_first;
  logic                   word_last;
  logic                   word_final;
  logic [8:0]             word_offset;
  logic [63:0]            word_read;
  logic                   word_executes;
  logic [63:0]            word_cleared;
  logic [8:0]             word_bank_address;

  logic [QUEUE_DEPTH-1:0][63:0] queue_word;
  logic [QUEUE_DEPTH-1:0][8:0]  queue_address;
  logic [QUEUE_DEPTH-1:0]       queue_final;
  logic [1:0]             queue_count;
  logic [1:0]             queue_count_popped;
  logic                   head_valid;
  logic [63:0]            head_word;
  logic                   head_rload;
  logic                   hold;
  logic                   pop;

  logic [3:0]             spacing;
  logic                   spacing_ok;
  logic                   words_done;
  logic [3:0]             closing_left;
  logic                   closing_launch;

  logic                   launch_valid;
  logic                   launch_valid_q;
  logic [63:0]            launch_word;
  logic                   launch_half;
  logic                   issue_half;

  // Detect a command. Its fields are stable while the level is high.
  always_ff @(posedge clk) begin
    command_seen <= command_level;
    command_seen_previous <= command_seen;
    command_fields <= {command_fresh_bank, command_fresh_program, command_bank, command_program};
  end

  assign start_command = command_seen & ~command_seen_previous;
  assign start_accept = start_command & ~reset & ~busy & ~pending;
  assign start_drop = start_command & (reset | busy | pending);

  // Find the first cycle of a core reset. A control reset also counts as one,
  // so that the dropped flag is known after power-up.
  always_ff @(posedge clk) begin
    reset_previous <= reset & ~control_reset;
  end

  assign reset_entry = reset & ~reset_previous;

  // A start dropped during a core reset stays visible until the next start
  always_ff @(posedge clk) begin
    if (reset_entry) begin
      dropped <= start_drop;
    end else if (start_drop) begin
      dropped <= 1'b1;
    end else if (start_accept) begin
      dropped <= 1'b0;
    end
  end

  // Wait for the named memories
  always_ff @(posedge clk) begin
    if (start_accept) begin
      pending_program <= command_fields[0];
      pending_bank <= command_fields[1];
      pending_fresh_program <= command_fields[2];
      pending_fresh_bank <= command_fields[3];
    end
  end

  assign program_ready = loaded[{1'b0, pending_program}] & (fresh[{1'b0, pending_program}] | ~pending_fresh_program);
  assign bank_ready = loaded[{1'b1, pending_bank}] & (fresh[{1'b1, pending_bank}] | ~pending_fresh_bank);
  assign start_now = pending & program_ready & bank_ready & ~start_hold & ~reset;
  assign claim = start_now ? ((4'b0001 << pending_program) | (4'b0100 << pending_bank)) : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      pending <= 1'b0;
      done <= 1'b0;
      in_use <= 4'b0000;
    end else if (start_accept) begin
      pending <= 1'b1;
      done <= 1'b0;
    end else if (start_now) begin
      pending <= 1'b0;
      busy <= 1'b1;
      in_use <= claim;
    end else if (end_now) begin
      busy <= 1'b0;
      done <= 1'b1;
      in_use <= 4'b0000;
    end
  end

  // Sample the configuration at the start
  always_ff @(posedge clk) begin
    if (reset) begin
      program_select <= 1'b0;
      bank_select <= 1'b0;
    end else if (start_now) begin
      program_select <= pending_program;
      bank_select <= pending_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      last_address <= program_last;
      last_pass <= loop_last;
      stride <= broadcast_stride;
    end
  end

  // Read the program, pass after pass, while the word queue has room for
  // every word in flight
  assign read_last_pass = read_pass == last_pass;
  assign read_wrap = read_address == last_address;
  assign launch_read = read_active & (32'(queue_count_popped) + 32'(read_valid) + 32'(word_valid) < QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (start_now) begin
      read_active <= 1'b1;
    end else if (launch_read && read_wrap && read_last_pass) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      read_address <= 8'd0;
      read_pass <= 16'd0;
      read_offset <= broadcast_base;
    end else if (launch_read) begin
      if (read_wrap) begin
        read_address <= 8'd0;
        read_pass <= read_pass + 16'd1;
        read_offset <= read_offset + stride;
      end else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  assign program_read_enable[0] = launch_read & ~program_select;
  assign program_read_enable[1] = launch_read & program_select;
  assign program_read_address = read_address;

  // Carry the pass of each word beside its read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= launch_read;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= read_pass == 16'd0;
    read_last <= read_last_pass;
    read_final <= read_last_pass & read_wrap;
    read_pass_offset <= read_offset;
    word_first <= read_first;
    word_last <= read_last;
    word_final <= read_final;
    word_offset <= read_pass_offset;
  end

  // Clear a word that its pass does not execute, keeping only its
  // broadcast address, and add the pass offset to that address
  assign word_read = program_read_data[program_select];
  assign word_executes = (word_first | ~word_read[FIRST_ONLY]) & (word_last | ~word_read[LAST_ONLY]);
  assign word_cleared = word_executes ? word_read : {23'b0, word_read[BC_ADDR +: 9], 32'b0};
  assign word_bank_address = word_read[BC_ADDR +: 9] + word_offset;

  // Queue the words with the head in entry 0
  assign head_valid = queue_count != 2'd0;
  assign head_word = queue_word[0];
  assign head_rload = head_word[RLOAD];
  assign queue_count_popped = queue_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_popped + 2'(word_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (word_valid && 32'(queue_count_popped) == entry) begin
        queue_word[entry] <= word_cleared;
        queue_address[entry] <= word_bank_address;
        queue_final[entry] <= word_final;
      end else if (pop && entry < QUEUE_DEPTH - 1) begin
        queue_word[entry] <= queue_word[entry + 1];
        queue_address[entry] <= queue_address[entry + 1];
        queue_final[entry] <= queue_final[entry + 1];
      end
    end
  end

  // Hold a result load until N cycles after the previous one and until the
  // collector has room for its results
  assign spacing_ok = spacing == 4'd0;
  assign hold = head_rload & ~(spacing_ok & room_ok);
  assign pop = head_valid & ~hold;
  assign room_wait = head_valid & head_rload & ~room_ok;
  assign result_reserve = pop & head_rload;

  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      spacing <= 4'd0;
    end else if (result_reserve) begin
      spacing <= 4'(ELEMENTS - 1);
    end else if (!spacing_ok) begin
      spacing <= spacing - 4'd1;
    end
  end

  // Close the kernel with valid no-operations
  assign closing_launch = closing_left != 4'd0;

  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      words_done <= 1'b0;
      closing_left <= 4'd0;
    end else if (pop && queue_final[0]) begin
      words_done <= 1'b1;
      closing_left <= 4'(CLOSING_WORDS);
    end else if (closing_launch) begin
      closing_left <= closing_left - 4'd1;
    end
  end

  // Read the broadcast word only for a word that uses it
  assign bank_read_enable = pop & (head_word[A_BC] | head_word[B_BC] | head_word[C_BC]);
  assign bank_read_bank = bank_select;
  assign bank_read_address = queue_address[0];

  // Pass the word beside its broadcast read
  assign launch_valid = pop | closing_launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid_q <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      launch_valid_q <= launch_valid;
      issue_valid <= launch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    launch_word <= pop ? head_word : 64'b0;
    launch_half <= pop & queue_address[0][0];
    issue_word <= launch_word;
    issue_half <= launch_half;
  end

  assign issue_data = bank_read_data[{bank_select, issue_half}];

  // End when the closing words have left and every result has arrived
  assign end_now = busy & words_done & ~closing_launch & ~launch_valid_q & ~issue_valid & ~results_pending;
  assign kernel_end = end_now;

  // Count the kernel
  qpa_event_counter u_kernel_cycles (
    .clk       (clk),
    .reset     (reset),
    .clear     (start_now),
    .increment (busy),
    .count     (kernel_cycles)
  );

  qpa_event_counter u_words_issued (
    .clk       (clk),
    .reset     (reset),
    .clear     (start_now),
    .increment (pop),
    .count     (words_issued)
  );

  qpa_event_counter u_held_cycles (
    .clk       (clk),
    .reset     (reset),
    .clear     (start_now),
    .increment (busy & ~launch_valid),
    .count     (held_cycles)
  );

  qpa_event_counter u_results (
    .clk       (clk),
    .reset     (reset),
    .clear     (start_now),
    .increment (busy & result_written),
    .count     (results)
  );

endmodule
