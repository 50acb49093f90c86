// Reciprocal square root seed unit

module qpa_rsqrt_seed (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         step,
  input  logic         start,
  input  logic [127:0] x,
  input  logic [2:0]   dest,
  output logic         wr_en,
  output logic [2:0]   wr_addr,
  output logic [127:0] wr_data
);

  localparam logic [14:0] EXP_MAX = 15'h7fff;

  // 16382 - q for an exponent field E is 24574 - (E + 1) / 2
  localparam logic [15:0] SEED_EXP_BASE = 16'd24574;

  // Valid flags
  logic [1:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (step) begin
      valid <= {valid[0], start};
    end
  end

  assign wr_en = valid[1];

  // Rank clocks
  logic [1:0] rank_enable;
  logic [1:0] rank_clk;

  assign rank_enable[0] = step && start;
  assign rank_enable[1] = step && valid[0];

  for (genvar rank = 0; rank < 2; rank++) begin : g_rank_gate
    qpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[rank])
    );
  end

  // Rank 0: the operand fields that the seed needs
  logic        s0_sign;
  logic [14:0] s0_exp;
  logic [6:0]  s0_frac_top;
  logic [6:0]  s0_frac_low_nonzero;
  logic [2:0]  s0_dest;

  always_ff @(posedge rank_clk[0]) begin
    s0_sign     <= x[127];
    s0_exp      <= x[126:112];
    s0_frac_top <= x[111:105];
    s0_dest     <= dest;
  end

  // Reduce the low fraction in 15-bit groups, which keeps a deep OR tree out of the read step
  for (genvar group = 0; group < 7; group++) begin : g_low
    always_ff @(posedge rank_clk[0]) begin
      s0_frac_low_nonzero[group] <= x[15 * group +: 15] != '0;
    end
  end

  // Stage 1: look up the table by exponent parity and top fraction bits
  logic [7:0]  index;
  logic [7:0]  table_value;
  logic [15:0] half_exp;
  logic [15:0] seed_exp;

  assign index = {!s0_exp[0], s0_frac_top};

  qpa_seed_table u_table (
    .index (index),
    .value (table_value)
  );

  assign half_exp = (16'(s0_exp) + 16'd1) >> 1;
  assign seed_exp = SEED_EXP_BASE - half_exp;

  // Resolve special operands
  logic        frac_nonzero;
  logic        zero;
  logic        nan;
  logic        inf;
  logic        result_sign;
  logic [14:0] result_exp;
  logic [7:0]  result_frac;

  assign frac_nonzero = s0_frac_top != '0 || s0_frac_low_nonzero != '0;
  assign zero         = s0_exp == '0;
  assign nan          = (s0_exp == EXP_MAX && frac_nonzero) || (s0_sign && !zero);
  assign inf          = s0_exp == EXP_MAX && !frac_nonzero;

  always_comb begin
    if (nan) begin
      result_sign = 1'b0;
      result_exp  = EXP_MAX;
      result_frac = 8'h80;
    end else if (zero) begin
      result_sign = s0_sign;
      result_exp  = EXP_MAX;
      result_frac = 8'h00;
    end else if (inf) begin
      result_sign = 1'b0;
      result_exp  = '0;
      result_frac = 8'h00;
    end else begin
      result_sign = 1'b0;
      result_exp  = seed_exp[14:0];
      result_frac = table_value;
    end
  end

  // Rank 1: write port
  logic        s1_sign;
  logic [14:0] s1_exp;
  logic [7:0]  s1_frac;

  always_ff @(posedge rank_clk[1]) begin
    s1_sign <= result_sign;
    s1_exp  <= result_exp;
    s1_frac <= result_frac;
    wr_addr <= s0_dest;
  end

  assign wr_data = {s1_sign, s1_exp, s1_frac, 104'd0};

endmodule
