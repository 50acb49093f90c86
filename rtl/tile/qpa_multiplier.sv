// Iterated binary128 multiplier

module qpa_multiplier (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         step,
  input  logic         start,
  input  logic [127:0] x,
  input  logic [127:0] y,
  input  logic [2:0]   dest,
  output logic         wr_en,
  output logic [2:0]   wr_addr,
  output logic [127:0] wr_data
);

  localparam logic [14:0] EXP_MAX        = 15'h7fff;
  localparam logic [16:0] EXP_BIAS       = 17'd16383;
  localparam logic [3:0]  LAST_ITERATION = 4'd8;

  // Every row and the running sum stay non-negative and below 2^131 in the
  // accumulator's window, so the compressor may drop its top carries.
  localparam int WIDTH = 131;

  // Iteration counter, 0 when idle
  // A start is taken in the last iteration too, so that the next product
  // iterates beside this one's carry-propagate and round steps.
  logic [3:0] iteration;
  logic       accept;
  logic       iterating;
  logic       first;

  assign accept    = step && start && (iteration == '0 || iteration == LAST_ITERATION);
  assign iterating = iteration != '0;
  assign first     = iteration == 4'd1;

  // Valid flags of the carry-propagate, round and write steps
  logic sum_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      iteration   <= '0;
      sum_valid   <= 1'b0;
      round_valid <= 1'b0;
      wr_en       <= 1'b0;
    end else if (step) begin
      if (accept) begin
        iteration <= 4'd1;
      end else if (iteration == LAST_ITERATION) begin
        iteration <= '0;
      end else if (iterating) begin
        iteration <= iteration + 4'd1;
      end
      sum_valid   <= iteration == LAST_ITERATION;
      round_valid <= sum_valid;
      wr_en       <= round_valid;
    end
  end

  // Rank clocks
  logic [5:0] rank_enable;
  logic [5:0] rank_clk;

  assign rank_enable[0] = accept;
  assign rank_enable[1] = accept || (step && iterating && iteration != LAST_ITERATION);
  assign rank_enable[2] = step && iterating;
  assign rank_enable[3] = step && first;
  assign rank_enable[4] = step && sum_valid;
  assign rank_enable[5] = step && round_valid;

  for (genvar rank = 0; rank < 6; rank++) begin : g_rank_gate
    qpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[rank])
    );
  end

  // Operand rank
  logic         x_hidden;
  logic         y_hidden;
  logic [112:0] x_significand;
  logic [112:0] y_significand;
  logic         x_sign;
  logic         y_sign;
  logic [14:0]  x_exp;
  logic [14:0]  y_exp;
  logic [2:0]   operand_dest;

  assign x_hidden = x[126:112] != '0;
  assign y_hidden = y[126:112] != '0;

  always_ff @(posedge rank_clk[0]) begin
    x_significand <= {x_hidden, x[111:0]};
    y_significand <= {y_hidden, y[111:0]};
    x_sign        <= x[127];
    y_sign        <= y[127];
    x_exp         <= x[126:112];
    y_exp         <= y[126:112];
    operand_dest  <= dest;
  end

  // Pick the 17 multiplier bits of the next iteration
  logic [127:0] y_extended;
  logic [16:0]  window;

  assign y_extended = {15'd0, y_significand};

  always_comb begin
    if (accept) begin
      window = {y[15:0], 1'b0};
    end else begin
      case (iteration)
        4'd1:    window = y_extended[31:15];
        4'd2:    window = y_extended[47:31];
        4'd3:    window = y_extended[63:47];
        4'd4:    window = y_extended[79:63];
        4'd5:    window = y_extended[95:79];
        4'd6:    window = y_extended[111:95];
        default: window = y_extended[127:111];
      endcase
    end
  end

  // Booth digits of the next iteration
  logic [7:0] next_plus_one;
  logic [7:0] next_plus_two;
  logic [7:0] next_minus_one;
  logic [7:0] next_minus_two;
  logic [7:0] plus_one;
  logic [7:0] plus_two;
  logic [7:0] minus_one;
  logic [7:0] minus_two;
  logic [7:0] negative;

  qpa_mul_booth_encode u_encode (
    .window    (window),
    .plus_one  (next_plus_one),
    .plus_two  (next_plus_two),
    .minus_one (next_minus_one),
    .minus_two (next_minus_two)
  );

  always_ff @(posedge rank_clk[1]) begin
    plus_one  <= next_plus_one;
    plus_two  <= next_plus_two;
    minus_one <= next_minus_one;
    minus_two <= next_minus_two;
  end

  assign negative = minus_one | minus_two;

  // Iteration: eight partial product rows at two-bit offsets
  logic [113:0]     selected [8];
  logic [WIDTH-1:0] rows [11];

  for (genvar digit = 0; digit < 8; digit++) begin : g_row
    logic [WIDTH-1:0] formatted;
    logic [WIDTH-1:0] borrowed;

    qpa_mul_booth_row u_row (
      .multiplicand (x_significand),
      .plus_one     (plus_one[digit]),
      .plus_two     (plus_two[digit]),
      .minus_one    (minus_one[digit]),
      .minus_two    (minus_two[digit]),
      .row          (selected[digit])
    );

    // Replace the row's sign by the constant pattern 1, not sign
    assign formatted = WIDTH'({1'b1, !negative[digit], selected[digit]}) << (2 * digit);

    // Carry the previous row's negation one into the free bit below this row
    if (digit == 0) begin : g_first
      assign borrowed = '0;
    end else begin : g_next
      assign borrowed = WIDTH'(negative[digit - 1]) << (2 * digit - 2);
    end

    assign rows[digit] = formatted | borrowed;
  end

  // The last row's negation one has no free bit, so it gets a row of its own
  assign rows[8] = WIDTH'(negative[7]) << 14;

  // Shift the accumulator by 16 places
  // The first iteration starts from 2^114 instead. With it the sign patterns
  // of all rows add up to one power of two above the product.
  logic [WIDTH-1:0] acc_sum;
  logic [WIDTH-1:0] acc_carry;

  assign rows[9]  = first ? (WIDTH'(1) << 114) : (acc_sum >> 16);
  assign rows[10] = first ? '0 : (acc_carry >> 16);

  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  qpa_mul_compress #(.WIDTH(WIDTH)) u_compress (
    .rows  (rows),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge rank_clk[2]) begin
    acc_sum   <= next_sum;
    acc_carry <= next_carry;
  end

  // Resolve the 16 bits that the last iteration shifted out
  logic [16:0] chunk;
  logic        chunk_carry;
  logic        sticky;
  logic        round_low;

  assign chunk = 17'(acc_sum[15:0]) + 17'(acc_carry[15:0]) + 17'(chunk_carry);

  // Collect product bits 110 to 0 as sticky, and keep bit 111 apart
  always_ff @(posedge clk) begin
    if (step && first) begin
      chunk_carry <= 1'b0;
      sticky      <= 1'b0;
    end else if (step && iteration == LAST_ITERATION) begin
      chunk_carry <= chunk[16];
      sticky      <= sticky || chunk[14:0] != '0;
      round_low   <= chunk[15];
    end else if (step && iterating) begin
      chunk_carry <= chunk[16];
      sticky      <= sticky || chunk[15:0] != '0;
    end
  end

  // Product class and exponent
  logic               x_frac_nonzero;
  logic               y_frac_nonzero;
  logic               x_zero;
  logic               y_zero;
  logic               x_inf;
  logic               y_inf;
  logic               x_nan;
  logic               y_nan;
  logic               class_nan;
  logic               class_inf;
  logic               class_zero;
  logic signed [16:0] exponent;

  assign x_frac_nonzero = x_significand[111:0] != '0;
  assign y_frac_nonzero = y_significand[111:0] != '0;

  assign x_zero     = x_exp == '0;
  assign y_zero     = y_exp == '0;
  assign x_inf      = x_exp == EXP_MAX && !x_frac_nonzero;
  assign y_inf      = y_exp == EXP_MAX && !y_frac_nonzero;
  assign x_nan      = x_exp == EXP_MAX && x_frac_nonzero;
  assign y_nan      = y_exp == EXP_MAX && y_frac_nonzero;
  assign class_nan  = x_nan || y_nan || (x_inf && y_zero) || (x_zero && y_inf);
  assign class_inf  = x_inf || y_inf;
  assign class_zero = x_zero || y_zero;
  assign exponent   = 17'(x_exp) + 17'(y_exp) - EXP_BIAS;

  // Class rank, loaded in the first iteration while the operand rank holds
  logic               info_sign;
  logic               info_nan;
  logic               info_inf;
  logic               info_zero;
  logic signed [16:0] info_exponent;
  logic [2:0]         info_dest;

  always_ff @(posedge rank_clk[3]) begin
    info_sign     <= x_sign ^ y_sign;
    info_nan      <= class_nan;
    info_inf      <= class_inf;
    info_zero     <= class_zero;
    info_exponent <= exponent;
    info_dest     <= operand_dest;
  end

  // Carry-propagate step: product bits 225 to 112
  logic [113:0] product;

  assign product = acc_sum[113:0] + acc_carry[113:0] + 114'(chunk_carry);

  logic [113:0]       sum_product;
  logic               sum_round_low;
  logic               sum_sticky;
  logic               sum_sign;
  logic               sum_nan;
  logic               sum_inf;
  logic               sum_zero;
  logic signed [16:0] sum_exponent;
  logic [2:0]         sum_dest;

  always_ff @(posedge rank_clk[4]) begin
    sum_product   <= product;
    sum_round_low <= round_low;
    sum_sticky    <= sticky;
    sum_sign      <= info_sign;
    sum_nan       <= info_nan;
    sum_inf       <= info_inf;
    sum_zero      <= info_zero;
    sum_exponent  <= info_exponent;
    sum_dest      <= info_dest;
  end

  // Round step
  logic [127:0] result;

  qpa_mul_round u_round (
    .product   (sum_product),
    .round_low (sum_round_low),
    .sticky    (sum_sticky),
    .sign      (sum_sign),
    .nan       (sum_nan),
    .inf       (sum_inf),
    .zero      (sum_zero),
    .exponent  (sum_exponent),
    .result    (result)
  );

  // Write port
  always_ff @(posedge rank_clk[5]) begin
    wr_addr <= sum_dest;
    wr_data <= result;
  end

endmodule
