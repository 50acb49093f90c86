// Add pipeline unit testbench

module add_pipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter  int           MAX_LINES   = 8192;
  localparam int           LATENCY     = 7;
  localparam logic [1:0]   OP_ADD      = 2'd1;
  localparam logic [1:0]   OP_SUB      = 2'd2;
  localparam logic [1:0]   OP_MOVE     = 2'd3;
  localparam logic [383:0] UNUSED_LINE = '1;

  // About 40 ns for each of three operations per vector line, with room to spare
  localparam longint       TIMEOUT_NS  = 120 * longint'(MAX_LINES) + 10_000;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset = 1'b0;
  logic         step = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   op = '0;
  logic [127:0] a = '0;
  logic [127:0] b = '0;
  logic [2:0]   dest = '0;
  logic         wr_en;
  logic [2:0]   wr_addr;
  logic [127:0] wr_data;

  qpa_add_pipe u_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (start),
    .op      (op),
    .a       (a),
    .b       (b),
    .dest    (dest),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  always #5 clk = ~clk;

  // Watchdog
  initial begin
    #(TIMEOUT_NS * 1ns);
    $fatal(1, "watchdog: no end after %0d ns", TIMEOUT_NS);
  end

  // Vectors: a, b and the result in one line
  logic [383:0] add_lines [MAX_LINES];
  logic [383:0] sub_lines [MAX_LINES];
  int           add_count;
  int           sub_count;

  function automatic int count_lines(ref logic [383:0] lines [MAX_LINES]);
    int count = 0;
    while (count < MAX_LINES && lines[count] != UNUSED_LINE) begin
      count++;
    end
    return count;
  endfunction

  // One operation: its kind and vector line
  typedef struct {
    logic [1:0] op;
    int         line;
  } job_t;

  // One rank of the expected pipeline
  typedef struct {
    logic         valid;
    job_t         job;
    logic [2:0]   dest;
    logic [127:0] result;
  } slot_t;

  job_t  jobs [$];
  slot_t shadow [LATENCY];
  int    passed = 0;
  int    mismatched = 0;
  int    port_errors = 0;
  int    cycles = 0;
  int    resets = 0;
  int    reissued = 0;
  int    writes_in_held = 0;

  function automatic logic [127:0] operand_a(job_t job);
    if (job.op == OP_SUB) begin
      return sub_lines[job.line][383:256];
    end
    return add_lines[job.line][383:256];
  endfunction

  function automatic logic [127:0] operand_b(job_t job);
    if (job.op == OP_SUB) begin
      return sub_lines[job.line][255:128];
    end
    return add_lines[job.line][255:128];
  endfunction

  function automatic logic [127:0] expected(job_t job);
    case (job.op)
      OP_ADD:  return add_lines[job.line][127:0];
      OP_SUB:  return sub_lines[job.line][127:0];
      default: return add_lines[job.line][383:256];
    endcase
  endfunction

  function automatic string op_name(logic [1:0] code);
    case (code)
      OP_ADD:  return "add";
      OP_SUB:  return "sub";
      default: return "move";
    endcase
  endfunction

  function automatic logic shadow_busy();
    for (int rank = 0; rank < LATENCY; rank++) begin
      if (shadow[rank].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Put the operations lost to a reset back on the work list
  task automatic drop_in_flight(int last_rank);
    for (int rank = 0; rank <= last_rank; rank++) begin
      if (shadow[rank].valid) begin
        jobs.push_back(shadow[rank].job);
        reissued++;
      end
    end
    for (int rank = 0; rank < LATENCY; rank++) begin
      shadow[rank].valid = 1'b0;
    end
  endtask

  // Compare the write port with the expected write of this cycle
  task automatic check_write_port();
    slot_t slot;
    job_t  job;
    slot = shadow[LATENCY-1];
    if (wr_en !== slot.valid) begin
      port_errors++;
      $display("FAIL cycle %0d: wr_en %b, expected %b", cycles, wr_en, slot.valid);
      return;
    end
    if (!slot.valid) begin
      return;
    end
    if (!step) begin
      writes_in_held++;
      return;
    end
    job = slot.job;
    if (wr_addr === slot.dest && wr_data === slot.result) begin
      passed++;
      if (passed % 1000 == 0) begin
        $display("checked %0d results (cycle %0d)", passed, cycles);
      end
    end else begin
      mismatched++;
      $display("FAIL %s vector %0d: a %032h b %032h", op_name(job.op), job.line + 1, operand_a(job), operand_b(job));
      $display("     got %0d:%032h expected %0d:%032h", wr_addr, wr_data, slot.dest, slot.result);
    end
  endtask

  initial begin
    string add_path;
    string sub_path;
    int    total;
    int    reset_at [2];
    int    issued;
    int    missing;
    int    failed;
    job_t  job;

    issued = 0;

    // Load the vectors
    if (!$value$plusargs("add=%s", add_path)) begin
      add_path = "tests/cases/arith/add.hex";
    end
    if (!$value$plusargs("sub=%s", sub_path)) begin
      sub_path = "tests/cases/arith/sub.hex";
    end
    foreach (add_lines[index]) begin
      add_lines[index] = UNUSED_LINE;
      sub_lines[index] = UNUSED_LINE;
    end
    $readmemh(add_path, add_lines);
    $readmemh(sub_path, sub_lines);
    add_count = count_lines(add_lines);
    sub_count = count_lines(sub_lines);
    $display("loaded %0d add and %0d sub vectors", add_count, sub_count);
    if (add_count == 0 || sub_count == 0) begin
      $fatal(1, "no vectors in %s or %s", add_path, sub_path);
    end

    // Build the work list: every add, every sub, and a move of every first operand
    for (int line = 0; line < add_count; line++) begin
      jobs.push_back('{op: OP_ADD, line: line});
      jobs.push_back('{op: OP_MOVE, line: line});
    end
    for (int line = 0; line < sub_count; line++) begin
      jobs.push_back('{op: OP_SUB, line: line});
    end
    jobs.shuffle();
    total = jobs.size();
    $display("issuing %0d operations with random held cycles", total);

    // Two resets in mid-stream, the first in a held cycle
    reset_at[0] = total / 3;
    reset_at[1] = (2 * total) / 3;

    for (int rank = 0; rank < LATENCY; rank++) begin
      shadow[rank].valid = 1'b0;
    end

    // Clear the pipeline before the first operation
    @(negedge clk);
    reset = 1'b1;
    step = 1'b0;
    @(negedge clk);
    reset = 1'b0;

    while (jobs.size() != 0 || shadow_busy()) begin
      cycles++;

      // Stimulus for this cycle
      step  = ($urandom_range(99) < 65);
      start = 1'b0;
      reset = 1'b0;
      op    = 2'($urandom);
      a     = {$urandom, $urandom, $urandom, $urandom};
      b     = {$urandom, $urandom, $urandom, $urandom};
      dest  = 3'($urandom);
      if (resets < 2 && issued >= reset_at[resets]) begin
        reset = 1'b1;
        step  = resets == 0 ? 1'b0 : 1'b1;
        resets++;
      end
      if (step && jobs.size() != 0 && $urandom_range(99) < 85) begin
        job   = jobs.pop_front();
        start = 1'b1;
        op    = job.op;
        a     = operand_a(job);
        b     = job.op == OP_MOVE ? {$urandom, $urandom, $urandom, $urandom} : operand_b(job);
        issued++;
      end
      if (reset) begin
        $display("reset at cycle %0d with step %b and start %b", cycles, step, start);
      end

      // Check the write port for this cycle
      check_write_port();

      // Advance the expected pipeline as the next edge will. A reset loses the
      // new operation and all in flight, except a write that it meets in a step.
      if (reset) begin
        if (start) begin
          jobs.push_back(job);
          reissued++;
        end
        drop_in_flight(step ? LATENCY - 2 : LATENCY - 1);
      end else if (step) begin
        for (int rank = LATENCY - 1; rank > 0; rank--) begin
          shadow[rank] = shadow[rank-1];
        end
        shadow[0].valid = start;
        if (start) begin
          shadow[0].job    = job;
          shadow[0].dest   = dest;
          shadow[0].result = expected(job);
        end
      end

      @(negedge clk);
    end

    // Summary
    $display("%0d cycles, %0d resets, %0d operations issued again after a reset, %0d held writes seen",
             cycles, resets, reissued, writes_in_held);
    missing = total - passed - mismatched;
    if (missing != 0 || port_errors != 0) begin
      $display("FAIL: %0d operations never written, %0d cycles with a wrong wr_en", missing, port_errors);
    end
    failed = mismatched + missing + port_errors;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "add pipeline test failed");
    end
    $finish;
  end

endmodule
