// Element tile testbench

module tile_tb #(
  parameter int SCAN_CHAINS = 4
);

  localparam logic [3:0] TILE_ID    = 4'd5;
  localparam int         RUNS       = 4;
  localparam longint     TIMEOUT_NS = 1_000_000;

  // Values used by the program
  localparam logic [127:0] ONE        = 128'h3fff0000000000000000000000000000;
  localparam logic [127:0] ONE_HALF   = 128'h3fff8000000000000000000000000000;
  localparam logic [127:0] TWO        = 128'h40000000000000000000000000000000;
  localparam logic [127:0] THREE      = 128'h40008000000000000000000000000000;
  localparam logic [127:0] FOUR       = 128'h40010000000000000000000000000000;
  localparam logic [127:0] EIGHT      = 128'h40020000000000000000000000000000;
  localparam logic [127:0] NINE_FOUR  = 128'h40002000000000000000000000000000;
  localparam logic [127:0] SEED_TWO   = 128'h3ffe6900000000000000000000000000;
  localparam logic [127:0] PATTERN_3  = 128'h123456789abcdef00fedcba987654321;
  localparam logic [127:0] PATTERN_4  = 128'ha5a5a5a5a5a5a5a55a5a5a5a5a5a5a5a;
  localparam logic [127:0] PATTERN_5  = 128'h0123456789abcdeffedcba9876543210;
  localparam logic [127:0] PATTERN_6  = 128'h7fff0000000000000000000000000001;
  localparam logic [127:0] PATTERN_7  = 128'h8000ffffffffffffffffffffffffffff;
  localparam logic [127:0] NEW_4      = 128'hc3c3c3c3c3c3c3c33c3c3c3c3c3c3c3c;
  localparam logic [127:0] LOST_5     = 128'h55555555555555555555555555555555;
  localparam logic [127:0] OWN_0      = 128'h0f0f0f0f0f0f0f0ff0f0f0f0f0f0f0f0;
  localparam logic [127:0] OTHER_1    = 128'hdeadbeefdeadbeefdeadbeefdeadbeef;

  logic         core_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         bc_in_valid = 1'b0;
  logic         bc_in_reset = 1'b0;
  logic [63:0]  bc_in_word = '0;
  logic [127:0] bc_in_data = '0;
  logic         bc_out_valid;
  logic         bc_out_reset;
  logic [63:0]  bc_out_word;
  logic [127:0] bc_out_data;
  logic         rc_in_valid = 1'b0;
  logic [127:0] rc_in_data = '0;
  logic         rc_out_valid;
  logic [127:0] rc_out_data;
  logic [SCAN_CHAINS-1:0] scan_out_w;
  logic [SCAN_CHAINS-1:0] scan_out_e;

  qpa_tile u_dut (
    .bc_in_valid  (bc_in_valid),
    .bc_in_reset  (bc_in_reset),
    .bc_in_word   (bc_in_word),
    .bc_in_data   (bc_in_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_reset (bc_out_reset),
    .bc_out_word  (bc_out_word),
    .bc_out_data  (bc_out_data),
    .rc_in_valid  (rc_in_valid),
    .rc_in_data   (rc_in_data),
    .rc_out_valid (rc_out_valid),
    .rc_out_data  (rc_out_data),
    .scan_in_e    ({SCAN_CHAINS{1'b1}}),
    .scan_out_w   (scan_out_w),
    .scan_out_e   (scan_out_e),
    .scan_in_w    ({SCAN_CHAINS{1'b1}}),
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .tile_id      (TILE_ID)
  );

  always #5 core_clk = ~core_clk;

  // Watchdog
  initial begin
    #(TIMEOUT_NS * 1ns);
    $fatal(1, "watchdog: no end after %0d ns", TIMEOUT_NS);
  end

  // Microcode fields
  typedef struct packed {
    logic [1:0] op0;
    logic       a_bc;
    logic       b_bc;
    logic [2:0] ra;
    logic [2:0] rb;
    logic [2:0] wd0;
    logic       mul;
    logic       seed;
    logic       c_bc;
    logic [2:0] rc;
    logic [2:0] wd1;
    logic       rload;
    logic       elem_en;
    logic [3:0] elem;
  } fields_t;

  function automatic logic [63:0] pack(fields_t f);
    logic [63:0] word = '0;
    word[1:0]   = f.op0;
    word[2]     = f.a_bc;
    word[3]     = f.b_bc;
    word[6:4]   = f.ra;
    word[9:7]   = f.rb;
    word[12:10] = f.wd0;
    word[13]    = f.mul;
    word[14]    = f.seed;
    word[15]    = f.c_bc;
    word[18:16] = f.rc;
    word[21:19] = f.wd1;
    word[22]    = f.rload;
    word[23]    = f.elem_en;
    word[27:24] = f.elem;
    return word;
  endfunction

  // One bundle of the program
  typedef struct {
    logic         valid;
    logic         reset;
    logic [63:0]  word;
    logic [127:0] data;
    string        note;
  } bundle_t;

  bundle_t      bundles [$];
  logic [127:0] loads [$];

  // Program builders
  function automatic void issue(fields_t f, logic [127:0] data, string note);
    bundles.push_back('{valid: 1'b1, reset: 1'b0, word: pack(f), data: data, note: note});
  endfunction

  function automatic void nops(int count);
    for (int index = 0; index < count; index++) begin
      issue('0, '0, "nop");
    end
  endfunction

  function automatic void tile_reset();
    bundles.push_back('{valid: 1'b0, reset: 1'b1, word: '0, data: '0, note: "reset"});
  endfunction

  function automatic void move_broadcast(logic [2:0] dest, logic [127:0] value);
    fields_t f = '0;
    f.op0  = 2'd3;
    f.a_bc = 1'b1;
    f.wd0  = dest;
    issue(f, value, $sformatf("move r%0d <- %032h", dest, value));
  endfunction

  // Load a register into the result chain and expect a value
  function automatic void result_load(logic [2:0] source, logic [127:0] value);
    fields_t f = '0;
    f.rc    = source;
    f.rload = 1'b1;
    issue(f, '0, $sformatf("rload r%0d", source));
    loads.push_back(value);
  endfunction

  function automatic void multiply(logic [2:0] c, logic [2:0] b, logic [2:0] dest);
    fields_t f = '0;
    f.mul = 1'b1;
    f.rc  = c;
    f.rb  = b;
    f.wd1 = dest;
    issue(f, '0, $sformatf("mul r%0d <- r%0d * r%0d", dest, c, b));
  endfunction

  function automatic void seed(logic [2:0] c, logic [2:0] dest);
    fields_t f = '0;
    f.seed = 1'b1;
    f.rc   = c;
    f.wd1  = dest;
    issue(f, '0, $sformatf("seed r%0d <- r%0d", dest, c));
  endfunction

  function automatic void build_program();
    fields_t f;

    // Clear the tile and fill every register from the broadcast word
    tile_reset();
    tile_reset();
    move_broadcast(3'd0, ONE_HALF);
    move_broadcast(3'd1, TWO);
    move_broadcast(3'd2, FOUR);
    move_broadcast(3'd3, PATTERN_3);
    move_broadcast(3'd4, PATTERN_4);
    move_broadcast(3'd5, PATTERN_5);
    move_broadcast(3'd6, PATTERN_6);
    move_broadcast(3'd7, PATTERN_7);
    nops(7);

    // A read in the write step returns the old value
    move_broadcast(3'd4, NEW_4);
    nops(6);
    result_load(3'd4, PATTERN_4);
    result_load(3'd4, NEW_4);

    // W0 and W1 in one step on one entry: W1 is stored
    move_broadcast(3'd5, LOST_5);
    nops(4);
    seed(3'd1, 3'd5);
    nops(1);
    result_load(3'd5, PATTERN_5);
    result_load(3'd5, SEED_TWO);

    // Product and seed in one step: the seed is lost
    multiply(3'd0, 3'd1, 3'd6);
    nops(8);
    seed(3'd1, 3'd7);
    nops(2);
    result_load(3'd6, THREE);
    result_load(3'd7, PATTERN_7);

    // Starts within 7 steps of an accepted one are ignored
    multiply(3'd0, 3'd0, 3'd3);
    nops(3);
    multiply(3'd1, 3'd1, 3'd3);
    nops(2);
    multiply(3'd2, 3'd2, 3'd3);
    multiply(3'd1, 3'd2, 3'd4);
    nops(10);
    result_load(3'd3, NINE_FOUR);
    nops(1);
    result_load(3'd4, EIGHT);

    // A move with elem_en writes only in the named element, an add everywhere
    f = '0;
    f.op0     = 2'd3;
    f.a_bc    = 1'b1;
    f.wd0     = 3'd0;
    f.elem_en = 1'b1;
    f.elem    = TILE_ID;
    issue(f, OWN_0, "move r0 in this element");
    f.wd0  = 3'd1;
    f.elem = TILE_ID ^ 4'd1;
    issue(f, OTHER_1, "move r1 in another element");
    f.op0  = 2'd1;
    f.b_bc = 1'b1;
    f.wd0  = 3'd2;
    issue(f, ONE, "add r2 <- 1 + 1 with elem_en");
    nops(7);
    result_load(3'd0, OWN_0);
    result_load(3'd1, TWO);
    result_load(3'd2, TWO);

    // A reset drops the product, seed and move in flight
    f = '0;
    f.mul  = 1'b1;
    f.c_bc = 1'b1;
    f.b_bc = 1'b1;
    f.wd1  = 3'd3;
    issue(f, THREE, "mul r3 <- 3 * 3");
    nops(3);
    seed(3'd0, 3'd5);
    move_broadcast(3'd4, NEW_4);
    tile_reset();

    // The multiplier takes a start in the first step after the reset
    f.wd1 = 3'd6;
    issue(f, TWO, "mul r6 <- 2 * 2");
    nops(11);
    result_load(3'd3, NINE_FOUR);
    result_load(3'd4, EIGHT);
    result_load(3'd5, SEED_TWO);
    result_load(3'd6, FOUR);
    nops(2);
  endfunction

  // Expected outputs for the next cycle
  logic         checking = 1'b0;
  logic         expect_cleared = 1'b0;
  logic [193:0] expect_bundle = '0;
  logic [128:0] expect_result = '0;
  int           passed = 0;
  int           failed = 0;
  int           cycles = 0;
  int           load_index = 0;

  task automatic expect_equal(string what, logic [193:0] got, logic [193:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s %h, expected %h", cycles, what, got, expected);
    end
  endtask

  // Check the outputs, then drive one cycle
  task automatic drive(logic valid, logic reset, logic [63:0] word, logic [127:0] data);
    logic         passing_valid;
    logic [127:0] passing_data;

    @(negedge core_clk);
    cycles++;

    // Compare the edges with what the last cycle's inputs must give. From
    // release 1.2 the word and data are undefined while their valid bit is 0.
    if (checking) begin
      if (expect_bundle[193]) begin
        expect_equal("bc_out", {bc_out_valid, bc_out_reset, bc_out_word, bc_out_data}, expect_bundle);
      end else begin
        expect_equal("bc_out flags", {bc_out_valid, bc_out_reset}, expect_bundle[193:192]);
      end
      expect_equal("scan_out", {scan_out_w, scan_out_e}, '0);
      if (expect_cleared) begin
        expect_equal("rc_out_valid", rc_out_valid, 1'b0);
      end else if (expect_result[128] !== 1'b0) begin
        expect_equal("rc_out", {rc_out_valid, rc_out_data}, expect_result);
      end else begin
        expect_equal("rc_out_valid", rc_out_valid, 1'b0);
      end
    end

    // Pass a random result from the east in every cycle
    passing_valid = 1'($urandom);
    passing_data  = {$urandom, $urandom, $urandom, $urandom};

    // The chain register loads in a step with rload, and a reset clears it
    expect_cleared = bc_out_reset;
    if (bc_out_valid && bc_out_word[22]) begin
      if (load_index < loads.size()) begin
        expect_result = {1'b1, loads[load_index]};
      end else begin
        expect_result = 'x;
      end
      load_index++;
    end else begin
      expect_result = {passing_valid, passing_data};
    end

    bc_in_valid   = valid;
    bc_in_reset   = reset;
    bc_in_word    = word;
    bc_in_data    = data;
    rc_in_valid   = passing_valid;
    rc_in_data    = passing_data;
    expect_bundle = {valid, reset, word, data};
    checking      = 1'b1;
  endtask

  initial begin
    bundle_t bundle;
    int      holds;
    int      run_failed;

    build_program();
    $display("program of %0d bundles with %0d result loads", bundles.size(), loads.size());

    for (int run = 0; run < RUNS; run++) begin
      holds = run;
      run_failed = failed;
      load_index = 0;
      $display("run %0d: up to %0d held cycles before each bundle", run, holds);

      // Held cycles carry random words, which must execute nothing
      foreach (bundles[index]) begin
        bundle = bundles[index];
        for (int held = $urandom_range(holds); held > 0; held--) begin
          drive(1'b0, 1'b0, {$urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom});
        end
        drive(bundle.valid, bundle.reset, bundle.word, bundle.data);
      end

      // Let the last load reach the west edge
      for (int held = 0; held < 3; held++) begin
        drive(1'b0, 1'b0, '0, '0);
      end
      if (load_index != loads.size()) begin
        failed++;
        $display("FAIL run %0d: %0d of %0d result loads seen", run, load_index, loads.size());
      end
      $display("run %0d: %0d cycles so far, %0d failures", run, cycles, failed - run_failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
