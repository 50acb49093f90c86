// Binary128 add pipeline

module qpa_add_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         step,
  input  logic         start,
  input  logic [1:0]   op,
  input  logic [127:0] a,
  input  logic [127:0] b,
  input  logic [2:0]   dest,
  output logic         wr_en,
  output logic [2:0]   wr_addr,
  output logic [127:0] wr_data
);

  localparam logic [1:0]   OP_SUB      = 2'd2;
  localparam logic [1:0]   OP_MOVE     = 2'd3;
  localparam logic [14:0]  EXP_MAX     = 15'h7fff;
  localparam int           SLICES      = 4;

  // Outcome of an operation, carried beside the datapath
  typedef struct packed {
    logic [2:0] dest;
    logic       sign;
    logic       nan;
    logic       inf;
    logic       zero;
    logic       normal;
  } tag_t;

  // Valid flags, one per register rank
  logic [6:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (step) begin
      valid <= {valid[5:0], start};
    end
  end

  assign wr_en = valid[6];

  // Rank clocks run only in steps that carry an operation into the rank
  logic [6:0] rank_enable;
  logic [6:0] rank_clk;

  assign rank_enable[0]   = start;
  assign rank_enable[6:1] = {6{step}} & valid[5:0];

  for (genvar rank = 0; rank < 7; rank++) begin : g_rank_gate
    qpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[rank])
    );
  end

  // Rank 0: operands from the register file
  logic [127:0] s0_a;
  logic [127:0] s0_b;
  logic [1:0]   s0_op;
  logic [2:0]   s0_dest;

  always_ff @(posedge rank_clk[0]) begin
    s0_a    <= a;
    s0_b    <= b;
    s0_op   <= op;
    s0_dest <= dest;
  end

  // Stage 1: unpack, compare and swap
  logic         move;
  logic         a_sign;
  logic         b_sign;
  logic [14:0]  a_exp;
  logic [14:0]  b_exp;
  logic [111:0] a_frac;
  logic [111:0] b_frac;

  // A subtraction inverts the sign of b
  assign move   = s0_op == OP_MOVE;
  assign a_sign = s0_a[127];
  assign b_sign = s0_b[127] ^ (s0_op == OP_SUB);
  assign a_exp  = s0_a[126:112];
  // Ignore b in a move, so that an unwritten register behind it cannot
  // make the alignment unknown in four-state simulation
  assign b_exp  = move ? '0 : s0_b[126:112];
  assign a_frac = s0_a[111:0];
  assign b_frac = s0_b[111:0];

  // Classify operands
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a_exp == '0;
  assign b_zero = b_exp == '0;
  assign a_inf  = a_exp == EXP_MAX && a_frac == '0;
  assign b_inf  = b_exp == EXP_MAX && b_frac == '0;
  assign a_nan  = a_exp == EXP_MAX && a_frac != '0;
  assign b_nan  = b_exp == EXP_MAX && b_frac != '0;

  // Swap on the exponents alone, to keep the wide compare off the swap path
  logic effective_sub;
  logic swap;
  logic b_larger;
  logic same_magnitude;
  logic invert;

  assign effective_sub  = (a_sign ^ b_sign) && !move;
  assign swap           = b_exp > a_exp && !move;
  assign b_larger       = s0_b[126:0] > s0_a[126:0];
  assign same_magnitude = s0_b[126:0] == s0_a[126:0];

  // With equal exponents and b the larger, the difference comes out negative
  assign invert = effective_sub && b_larger && !swap;

  // Exponent differences, saturated past the datapath width
  logic [14:0] difference_ab;
  logic [14:0] difference_ba;
  logic [6:0]  shift_ab;
  logic [6:0]  shift_ba;
  logic [6:0]  shift;

  assign difference_ab = a_exp - b_exp;
  assign difference_ba = b_exp - a_exp;
  assign shift_ab      = (difference_ab[14:7] != '0) ? 7'd127 : difference_ab[6:0];
  assign shift_ba      = (difference_ba[14:7] != '0) ? 7'd127 : difference_ba[6:0];
  assign shift         = swap ? shift_ba : shift_ab;

  // Flush subnormals, and clear the addend of a move
  logic         a_kept;
  logic         b_kept;
  logic [112:0] a_significand;
  logic [112:0] b_significand;

  assign a_kept        = !a_zero;
  assign b_kept        = !b_zero && !move;
  assign a_significand = {a_kept, a_frac & {112{a_kept}}};
  assign b_significand = {b_kept, b_frac & {112{b_kept}}};

  // Resolve special cases
  logic both_zero;
  logic cancel;
  tag_t tag;

  assign both_zero = a_zero && b_zero;
  assign cancel    = effective_sub && same_magnitude;

  always_comb begin
    tag.dest   = s0_dest;
    tag.nan    = !move && (a_nan || b_nan || (a_inf && b_inf && effective_sub));
    tag.inf    = !move && !tag.nan && (a_inf || b_inf);
    tag.zero   = !move && !tag.nan && !tag.inf && (both_zero || cancel);
    tag.normal = !move && !tag.nan && !tag.inf && !tag.zero;
    if (move) begin
      tag.sign = a_sign;
    end else if (tag.nan || cancel) begin
      tag.sign = 1'b0;
    end else if (both_zero) begin
      tag.sign = a_sign && b_sign;
    end else begin
      tag.sign = b_larger ? b_sign : a_sign;
    end
  end

  // Rank 1. The shift amount is registered once for each slice of the shifter
  // and once for the sticky mask, to split its load. Synthesis must keep these
  // equal registers apart.
  logic [111:0] s1_big_frac;
  logic [14:0]  s1_big_exp;
  logic [112:0] s1_small;
  logic [6:0]   s1_shift [SLICES];
  logic [6:0]   s1_sticky_shift;
  logic         s1_effective_sub;
  logic         s1_invert;
  tag_t         s1_tag;

  always_ff @(posedge rank_clk[1]) begin
    s1_big_frac      <= swap ? b_frac : a_frac;
    s1_big_exp       <= swap ? b_exp : a_exp;
    s1_small         <= swap ? a_significand : b_significand;
    for (int copy = 0; copy < SLICES; copy++) begin
      s1_shift[copy] <= shift;
    end
    s1_sticky_shift  <= shift;
    s1_effective_sub <= effective_sub;
    s1_invert        <= invert;
    s1_tag           <= tag;
  end

  // Stage 2: align the smaller operand, three bits below its last place
  localparam int ALIGN_SLICE = (116 + SLICES - 1) / SLICES;

  logic [115:0] small_extended;
  logic [115:0] shifted_copy [SLICES];
  logic [115:0] shifted;

  assign small_extended = {s1_small, 3'b000};

  always_comb begin
    for (int copy = 0; copy < SLICES; copy++) begin
      shifted_copy[copy] = small_extended >> s1_shift[copy];
    end
    for (int index = 0; index < 116; index++) begin
      shifted[index] = shifted_copy[index / ALIGN_SLICE][index];
    end
  end

  // Collect the bits shifted out
  logic [115:0] lost_mask;
  logic         sticky;

  assign lost_mask = ~({116{1'b1}} << s1_sticky_shift);
  assign sticky    = (small_extended & lost_mask) != '0;

  // Jam the sticky bit into the last place, then invert for a subtraction
  logic [116:0] addend;

  assign addend = {1'b0, shifted[115:1], shifted[0] | sticky} ^ {117{s1_effective_sub}};

  // Rank 2
  logic [111:0] s2_big_frac;
  logic [14:0]  s2_big_exp;
  logic [116:0] s2_addend;
  logic         s2_carry_in;
  logic         s2_invert;
  tag_t         s2_tag;

  always_ff @(posedge rank_clk[2]) begin
    s2_big_frac <= s1_big_frac;
    s2_big_exp  <= s1_big_exp;
    s2_addend   <= addend;
    s2_carry_in <= s1_effective_sub && !s1_invert;
    s2_invert   <= s1_invert;
    s2_tag      <= s1_tag;
  end

  // Stage 3: add. With invert set the carry-in is dropped, so that the inverted
  // sum is the magnitude of the difference.
  logic [116:0] sum;

  assign sum = {2'b01, s2_big_frac, 3'b000} + s2_addend + 117'(s2_carry_in);

  // Rank 3
  logic [116:0] s3_sum;
  logic [14:0]  s3_big_exp;
  logic         s3_invert;
  tag_t         s3_tag;

  always_ff @(posedge rank_clk[3]) begin
    s3_sum     <= sum;
    s3_big_exp <= s2_big_exp;
    s3_invert  <= s2_invert;
    s3_tag     <= s2_tag;
  end

  // Stage 4: count leading zeros of the magnitude
  logic [116:0] magnitude;
  logic [6:0]   leading_zeros;

  assign magnitude = s3_sum ^ {117{s3_invert}};

  qpa_add_lzc u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  // Rank 4, with copies of the count for the shifter slices and the exponent
  // logic, as for the shift amount in rank 1
  logic [116:0] s4_magnitude;
  logic [6:0]   s4_count [SLICES];
  logic [6:0]   s4_exp_count;
  logic [14:0]  s4_big_exp;
  tag_t         s4_tag;

  always_ff @(posedge rank_clk[4]) begin
    s4_magnitude <= magnitude;
    for (int copy = 0; copy < SLICES; copy++) begin
      s4_count[copy] <= leading_zeros;
    end
    s4_exp_count <= leading_zeros;
    s4_big_exp   <= s3_big_exp;
    s4_tag       <= s3_tag;
  end

  // Stage 5: normalize so that the leading one is in bit 116
  localparam int NORMALIZE_SLICE = (117 + SLICES - 1) / SLICES;

  logic [116:0] normalized_copy [SLICES];
  logic [116:0] normalized;
  logic         round_up;

  always_comb begin
    for (int copy = 0; copy < SLICES; copy++) begin
      normalized_copy[copy] = s4_magnitude << s4_count[copy];
    end
    for (int index = 0; index < 117; index++) begin
      normalized[index] = normalized_copy[index / NORMALIZE_SLICE][index];
    end
  end

  assign round_up = normalized[3] && (normalized[4] || normalized[2:0] != '0);

  // Biased exponent before rounding, and after a rounding carry
  logic [15:0] count_wide;
  logic [15:0] big_exp_wide;
  logic [14:0] exponent;
  logic [14:0] exponent_next;

  assign count_wide    = 16'(s4_exp_count);
  assign big_exp_wide  = 16'(s4_big_exp);
  assign exponent      = s4_big_exp + 15'd1 - 15'(s4_exp_count);
  assign exponent_next = s4_big_exp + 15'd2 - 15'(s4_exp_count);

  // Range checks on the exponent, from the count alone
  logic overflow;
  logic overflow_next;
  logic underflow;
  logic underflow_next;

  assign overflow       = count_wide == 16'd0 && big_exp_wide == 16'd32766;
  assign overflow_next  = (count_wide == 16'd0 && big_exp_wide >= 16'd32765) ||
                          (count_wide == 16'd1 && big_exp_wide == 16'd32766);
  assign underflow      = count_wide > big_exp_wide;
  assign underflow_next = count_wide > big_exp_wide + 16'd1;

  // Results with and without a rounding carry, special cases applied
  logic        top;
  logic        top_next;
  logic        bottom;
  logic        bottom_next;
  logic [14:0] packed_exp;
  logic [14:0] packed_exp_next;

  assign top             = s4_tag.nan || s4_tag.inf || (s4_tag.normal && overflow);
  assign top_next        = s4_tag.nan || s4_tag.inf || (s4_tag.normal && overflow_next);
  assign bottom          = s4_tag.zero || (s4_tag.normal && underflow);
  assign bottom_next     = s4_tag.zero || (s4_tag.normal && underflow_next);
  assign packed_exp      = top ? EXP_MAX : bottom ? 15'd0 : exponent;
  assign packed_exp_next = top_next ? EXP_MAX : bottom_next ? 15'd0 : exponent_next;

  // Rank 5, with copies of the rounding decision for the slices of stage 6
  logic [111:0] s5_frac;
  logic         s5_round_up [SLICES];
  logic [14:0]  s5_exp;
  logic [14:0]  s5_exp_next;
  logic         s5_clear;
  logic         s5_nan;
  logic         s5_sign;
  logic [2:0]   s5_dest;

  always_ff @(posedge rank_clk[5]) begin
    s5_frac     <= normalized[115:4];
    for (int copy = 0; copy < SLICES; copy++) begin
      s5_round_up[copy] <= round_up;
    end
    s5_exp      <= packed_exp;
    s5_exp_next <= packed_exp_next;
    s5_clear    <= top || bottom;
    s5_nan      <= s4_tag.nan;
    s5_sign     <= s4_tag.sign;
    s5_dest     <= s4_tag.dest;
  end

  // Stage 6: round to nearest even
  localparam int ROUND_SLICE = 112 / SLICES;

  logic [111:0] incremented;
  logic [111:0] rounded;
  logic         carry;

  assign incremented = s5_frac + 112'd1;
  assign carry       = s5_round_up[0] && s5_frac == '1;

  always_comb begin
    for (int index = 0; index < 112; index++) begin
      rounded[index] = s5_round_up[index / ROUND_SLICE] ? incremented[index] : s5_frac[index];
    end
  end

  // Pack the result. A rounding carry leaves a zero fraction, so only the
  // exponent depends on it.
  logic [14:0]  result_exp;
  logic [111:0] result_frac;

  assign result_exp  = carry ? s5_exp_next : s5_exp;
  assign result_frac = (rounded & {112{!s5_clear}}) | {s5_nan, 111'd0};

  // Rank 6: write port
  always_ff @(posedge rank_clk[6]) begin
    wr_addr <= s5_dest;
    wr_data <= {s5_sign, result_exp, result_frac};
  end

endmodule
