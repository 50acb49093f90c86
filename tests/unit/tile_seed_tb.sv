// Seed unit testbench

module tile_seed_tb;

  localparam int           MAX_LINES   = 8192;
  localparam int           LATENCY     = 2;
  localparam logic [255:0] UNUSED_LINE = '1;
  localparam longint       TIMEOUT_NS  = 2_000_000;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset = 1'b0;
  logic         step = 1'b0;
  logic         start = 1'b0;
  logic [127:0] x = '0;
  logic [2:0]   dest = '0;
  logic         wr_en;
  logic [2:0]   wr_addr;
  logic [127:0] wr_data;

  qpa_rsqrt_seed u_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (start),
    .x       (x),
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

  // Vectors: x and its seed in one line
  logic [255:0] lines [MAX_LINES];
  int           line_count;

  // Expected pipeline, one slot per step since the start
  typedef struct {
    logic       valid;
    int         line;
    logic [2:0] dest;
  } slot_t;

  int    jobs [$];
  slot_t shadow [LATENCY];
  int    passed = 0;
  int    failed = 0;
  int    cycles = 0;
  int    reissued = 0;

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
    if (wr_addr === slot.dest && wr_data === lines[slot.line][127:0]) begin
      passed++;
      if (passed % 500 == 0) begin
        $display("checked %0d seeds (cycle %0d)", passed, cycles);
      end
    end else begin
      failed++;
      $display("FAIL line %0d: x %032h", slot.line + 2, lines[slot.line][255:128]);
      $display("     got %0d:%032h expected %0d:%032h", wr_addr, wr_data, slot.dest, lines[slot.line][127:0]);
    end
  endtask

  initial begin
    string path;
    int    total;
    int    issued = 0;
    int    resets = 0;
    int    reset_at [2];
    logic  started;
    int    line;

    // Load the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/seed.hex";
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

    for (int index = 0; index < line_count; index++) begin
      jobs.push_back(index);
    end
    jobs.shuffle();
    total = jobs.size();
    $display("issuing %0d seeds with random held cycles", total);

    // Resets in mid-stream: in a held cycle, and in a step with a start
    reset_at[0] = total / 3;
    reset_at[1] = (2 * total) / 3;

    for (int slot = 0; slot < LATENCY; slot++) begin
      shadow[slot].valid = 1'b0;
    end

    // Clear the unit before the first seed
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
      dest  = 3'($urandom);

      // Start a seed in most steps
      started = 1'b0;
      if (step && jobs.size() != 0 && $urandom_range(99) < 80) begin
        line    = jobs.pop_front();
        start   = 1'b1;
        x       = lines[line][255:128];
        started = 1'b1;
        issued++;
      end

      // Reset in mid-stream
      if (resets < 2 && issued >= reset_at[resets]) begin
        reset = 1'b1;
        if (resets == 0 && started) begin
          jobs.push_back(line);
          started = 1'b0;
          issued--;
        end
        step  = resets != 0;
        start = step && started;
        $display("reset at cycle %0d with step %b and start %b", cycles, step, start);
        resets++;
      end

      check_write_port();

      // Advance the expected pipeline as the next edge will
      if (reset) begin
        // A write is lost too unless this cycle is a step
        for (int slot = 0; slot < LATENCY; slot++) begin
          if (shadow[slot].valid && (slot < LATENCY - 1 || !step)) begin
            jobs.push_back(shadow[slot].line);
            reissued++;
          end
        end
        if (started) begin
          jobs.push_back(line);
          reissued++;
        end
        for (int slot = 0; slot < LATENCY; slot++) begin
          shadow[slot].valid = 1'b0;
        end
      end else if (step) begin
        shadow[1] = shadow[0];
        shadow[0].valid = started;
        shadow[0].line  = line;
        shadow[0].dest  = dest;
      end

      @(negedge clk);
    end

    // Nothing more may be written
    for (int cycle = 0; cycle < 10; cycle++) begin
      step = 1'b1;
      start = 1'b0;
      if (wr_en !== 1'b0) begin
        failed++;
        $display("FAIL: write after the last seed, cycle %0d", cycles);
      end
      @(negedge clk);
    end

    $display("%0d cycles, %0d reissued after a reset", cycles, reissued);
    // Every vector must have been checked once
    if (passed + failed < total) begin
      failed++;
      $display("FAIL: %0d of %0d seeds never written", total - passed, total);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
