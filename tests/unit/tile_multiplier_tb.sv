// Multiplier unit testbench

module tile_multiplier_tb;

  localparam int           MAX_LINES   = 8192;
  localparam int           LATENCY     = 11;
  localparam int           SPACING     = 8;
  localparam logic [383:0] UNUSED_LINE = '1;
  localparam longint       TIMEOUT_NS  = 5_000_000;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset = 1'b0;
  logic         step = 1'b0;
  logic         start = 1'b0;
  logic [127:0] x = '0;
  logic [127:0] y = '0;
  logic [2:0]   dest = '0;
  logic         wr_en;
  logic [2:0]   wr_addr;
  logic [127:0] wr_data;

  qpa_multiplier u_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (start),
    .x       (x),
    .y       (y),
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

  // Vectors: a, b and a * b in one line
  logic [383:0] lines [MAX_LINES];
  int           line_count;

  // One product: its vector line, and whether b is the multiplicand
  typedef struct {
    int   line;
    logic swapped;
  } job_t;

  // Expected pipeline, one slot per step since the start
  typedef struct {
    logic       valid;
    job_t       job;
    logic [2:0] dest;
  } slot_t;

  job_t  jobs [$];
  slot_t shadow [LATENCY];
  int    passed = 0;
  int    failed = 0;
  int    cycles = 0;
  int    ignored = 0;
  int    reissued = 0;
  int    back_to_back = 0;

  function automatic logic [127:0] operand_x(job_t job);
    return job.swapped ? lines[job.line][255:128] : lines[job.line][383:256];
  endfunction

  function automatic logic [127:0] operand_y(job_t job);
    return job.swapped ? lines[job.line][383:256] : lines[job.line][255:128];
  endfunction

  // A start is taken when no accepted one is fewer than 8 steps old
  function automatic logic can_accept();
    for (int slot = 0; slot < SPACING - 1; slot++) begin
      if (shadow[slot].valid) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic shadow_busy();
    for (int slot = 0; slot < LATENCY; slot++) begin
      if (shadow[slot].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Compare the write port with the expected write of this cycle
  task automatic check_write_port();
    slot_t slot;
    slot = shadow[LATENCY-1];
    if (wr_en !== slot.valid) begin
      failed++;
      $display("FAIL cycle %0d: wr_en %b, expected %b", cycles, wr_en, slot.valid);
      return;
    end
    if (!slot.valid || !step) begin
      return;
    end
    if (wr_addr === slot.dest && wr_data === lines[slot.job.line][127:0]) begin
      passed++;
      if (passed % 1000 == 0) begin
        $display("checked %0d products (cycle %0d)", passed, cycles);
      end
    end else begin
      failed++;
      $display("FAIL line %0d: x %032h y %032h", slot.job.line + 2, operand_x(slot.job), operand_y(slot.job));
      $display("     got %0d:%032h expected %0d:%032h", wr_addr, wr_data, slot.dest, lines[slot.job.line][127:0]);
    end
  endtask

  initial begin
    string path;
    int    total;
    int    issued = 0;
    int    resets = 0;
    int    reset_at [3];
    int    since_accept = 0;
    logic  accepted;
    job_t  job;

    // Load the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/mul.hex";
    end
    foreach (lines[index]) begin
      lines[index] = UNUSED_LINE;
    end
    $readmemh(path, lines);
    line_count = 0;
    while (line_count < MAX_LINES && lines[line_count] != UNUSED_LINE) begin
      line_count++;
    end
    if (line_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("loaded %0d vectors from %s", line_count, path);

    // Build the work list: every line in both operand orders
    for (int line = 0; line < line_count; line++) begin
      jobs.push_back('{line: line, swapped: 1'b0});
      jobs.push_back('{line: line, swapped: 1'b1});
    end
    jobs.shuffle();
    total = jobs.size();
    $display("issuing %0d products with random held cycles", total);

    // Resets in mid-stream: in a held cycle, in a step, and in a step with a start
    reset_at[0] = total / 4;
    reset_at[1] = total / 2;
    reset_at[2] = (3 * total) / 4;

    for (int slot = 0; slot < LATENCY; slot++) begin
      shadow[slot].valid = 1'b0;
    end

    // Clear the unit before the first product
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;

    while (jobs.size() != 0 || shadow_busy()) begin
      cycles++;

      // Random operands and held cycles
      step  = $urandom_range(99) < 70;
      start = 1'b0;
      reset = 1'b0;
      x     = {$urandom, $urandom, $urandom, $urandom};
      y     = {$urandom, $urandom, $urandom, $urandom};
      dest  = 3'($urandom);

      // Start a product as soon as allowed, or try one that must be ignored
      accepted = 1'b0;
      if (step && jobs.size() != 0 && can_accept() && $urandom_range(99) < 90) begin
        job      = jobs.pop_front();
        start    = 1'b1;
        x        = operand_x(job);
        y        = operand_y(job);
        accepted = 1'b1;
        issued++;
      end else if (step && !can_accept() && $urandom_range(99) < 20) begin
        start = 1'b1;
        ignored++;
      end

      // Reset in mid-stream
      if (resets < 3 && issued >= reset_at[resets]) begin
        reset = 1'b1;
        step  = resets != 0;
        if (resets == 2 && !start) begin
          start = step;
        end
        if (!step && accepted) begin
          jobs.push_back(job);
          accepted = 1'b0;
          start    = 1'b0;
          issued--;
        end
        $display("reset at cycle %0d with step %b and start %b", cycles, step, start);
        resets++;
      end

      check_write_port();

      // Advance the expected pipeline as the next edge will
      if (reset) begin
        // A write is lost too unless this cycle is a step
        for (int slot = 0; slot < LATENCY; slot++) begin
          if (shadow[slot].valid && (slot < LATENCY - 1 || !step)) begin
            jobs.push_back(shadow[slot].job);
            reissued++;
          end
        end
        if (accepted) begin
          jobs.push_back(job);
          reissued++;
        end
        for (int slot = 0; slot < LATENCY; slot++) begin
          shadow[slot].valid = 1'b0;
        end
        since_accept = SPACING;
      end else if (step) begin
        for (int slot = LATENCY - 1; slot > 0; slot--) begin
          shadow[slot] = shadow[slot - 1];
        end
        shadow[0].valid = accepted;
        shadow[0].job   = job;
        shadow[0].dest  = dest;
        if (accepted && since_accept == SPACING) begin
          back_to_back++;
        end
        since_accept = accepted ? 1 : since_accept + 1;
      end

      @(negedge clk);
    end

    // Nothing more may be written
    for (int cycle = 0; cycle < 20; cycle++) begin
      step = 1'b1;
      start = 1'b0;
      if (wr_en !== 1'b0) begin
        failed++;
        $display("FAIL: write after the last product, cycle %0d", cycles);
      end
      @(negedge clk);
    end

    $display("%0d cycles, %0d starts ignored, %0d back-to-back, %0d reissued after a reset", cycles, ignored, back_to_back, reissued);
    // Every vector must have been checked once
    if (passed + failed < total) begin
      failed++;
      $display("FAIL: %0d of %0d products never written", total - passed, total);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
