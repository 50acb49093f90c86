// Multiplier rank 4 clock gate on the inverted clock

(* blackbox *)
module proof_clock (
  output logic clk
);
endmodule

module multiplier_gate_proof (
  input logic         reset_in,
  input logic         step_in,
  input logic         start_in,
  input logic [127:0] x_in,
  input logic [127:0] y_in,
  input logic [2:0]   dest_in
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // Every input of the multiplier comes from a register on the rising edge
  logic         reset;
  logic         step;
  logic         start;
  logic [127:0] x;
  logic [127:0] y;
  logic [2:0]   dest;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    step <= step_in;
    start <= start_in;
    x <= x_in;
    y <= y_in;
    dest <= dest_in;
  end

  // The design and the mutant, in the functional mode
  logic         reference_wr_en;
  logic [2:0]   reference_wr_addr;
  logic [127:0] reference_wr_data;
  logic         mutant_wr_en;
  logic [2:0]   mutant_wr_addr;
  logic [127:0] mutant_wr_data;

  qpa_multiplier u_reference (
    .clk     (clk),
    .scan_en (1'b0),
    .reset   (reset),
    .step    (step),
    .start   (start),
    .x       (x),
    .y       (y),
    .dest    (dest),
    .wr_en   (reference_wr_en),
    .wr_addr (reference_wr_addr),
    .wr_data (reference_wr_data)
  );

  qpa_multiplier_mutant u_mutant (
    .clk     (clk),
    .scan_en (1'b0),
    .reset   (reset),
    .step    (step),
    .start   (start),
    .x       (x),
    .y       (y),
    .dest    (dest),
    .wr_en   (mutant_wr_en),
    .wr_addr (mutant_wr_addr),
    .wr_data (mutant_wr_data)
  );

  always_comb begin
    // The claim: the write port is the same in every step
    assert (mutant_wr_en == reference_wr_en);
    assert (mutant_wr_addr == reference_wr_addr);
    assert (mutant_wr_data == reference_wr_data);

    // Rank 4 and rank 5 never take a product in the same step
    assert (u_reference.iteration <= 4'd8);
    if (u_reference.sum_valid) assert (u_reference.iteration <= 4'd1);
    assert (!(u_reference.sum_valid && u_reference.round_valid));

    // Every register outside rank 4 alike
    assert (u_mutant.iteration == u_reference.iteration);
    assert (u_mutant.sum_valid == u_reference.sum_valid);
    assert (u_mutant.round_valid == u_reference.round_valid);
    assert (u_mutant.x_significand == u_reference.x_significand);
    assert (u_mutant.y_significand == u_reference.y_significand);
    assert (u_mutant.x_sign == u_reference.x_sign);
    assert (u_mutant.y_sign == u_reference.y_sign);
    assert (u_mutant.x_exp == u_reference.x_exp);
    assert (u_mutant.y_exp == u_reference.y_exp);
    assert (u_mutant.operand_dest == u_reference.operand_dest);
    assert (u_mutant.plus_one == u_reference.plus_one);
    assert (u_mutant.plus_two == u_reference.plus_two);
    assert (u_mutant.minus_one == u_reference.minus_one);
    assert (u_mutant.minus_two == u_reference.minus_two);
    assert (u_mutant.acc_sum == u_reference.acc_sum);
    assert (u_mutant.acc_carry == u_reference.acc_carry);
    assert (u_mutant.chunk_carry == u_reference.chunk_carry);
    assert (u_mutant.sticky == u_reference.sticky);
    assert (u_mutant.round_low == u_reference.round_low);
    assert (u_mutant.info_sign == u_reference.info_sign);
    assert (u_mutant.info_nan == u_reference.info_nan);
    assert (u_mutant.info_inf == u_reference.info_inf);
    assert (u_mutant.info_zero == u_reference.info_zero);
    assert (u_mutant.info_exponent == u_reference.info_exponent);
    assert (u_mutant.info_dest == u_reference.info_dest);

    // Rank 4 alike while the clock is high. While it is low after an enabled
    // step, the mutant already holds what the design takes at the next edge.
    if (clk || !u_reference.rank_enable[4]) begin
      assert (u_mutant.sum_product == u_reference.sum_product);
      assert (u_mutant.sum_round_low == u_reference.sum_round_low);
      assert (u_mutant.sum_sticky == u_reference.sum_sticky);
      assert (u_mutant.sum_sign == u_reference.sum_sign);
      assert (u_mutant.sum_nan == u_reference.sum_nan);
      assert (u_mutant.sum_inf == u_reference.sum_inf);
      assert (u_mutant.sum_zero == u_reference.sum_zero);
      assert (u_mutant.sum_exponent == u_reference.sum_exponent);
      assert (u_mutant.sum_dest == u_reference.sum_dest);
    end else begin
      assert (u_mutant.sum_product == u_reference.product);
      assert (u_mutant.sum_round_low == u_reference.round_low);
      assert (u_mutant.sum_sticky == u_reference.sticky);
      assert (u_mutant.sum_sign == u_reference.info_sign);
      assert (u_mutant.sum_nan == u_reference.info_nan);
      assert (u_mutant.sum_inf == u_reference.info_inf);
      assert (u_mutant.sum_zero == u_reference.info_zero);
      assert (u_mutant.sum_exponent == u_reference.info_exponent);
      assert (u_mutant.sum_dest == u_reference.info_dest);
    end
  end

endmodule
