// South row tile against the mutant's reset bundles

(* blackbox *)
module proof_clock (
  output logic clk
);
endmodule

module south_reset_tile_proof (
  input logic         valid_in,
  input logic         reset_a_in,
  input logic         reset_b_in,
  input logic [63:0]  word_in,
  input logic [127:0] data_in,
  input logic         rc_valid_a_in,
  input logic         rc_valid_b_in,
  input logic [127:0] rc_data_a_in,
  input logic [127:0] rc_data_b_in,
  input logic [3:0]   tile_id_in
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // Every input of a tile comes from a register on the rising edge
  logic         valid;
  logic         reset_a;
  logic         reset_b;
  logic [63:0]  word;
  logic [127:0] data;
  logic         rc_valid_a;
  logic         rc_valid_b;
  logic [127:0] rc_data_a;
  logic [127:0] rc_data_b;
  logic [3:0]   tile_id;

  always_ff @(posedge clk) begin
    valid <= valid_in;
    reset_a <= reset_a_in;
    reset_b <= reset_b_in;
    word <= word_in;
    data <= data_in;
    rc_valid_a <= rc_valid_a_in;
    rc_valid_b <= rc_valid_b_in;
    rc_data_a <= rc_data_a_in;
    rc_data_b <= rc_data_b_in;
    tile_id <= tile_id_in;
  end

  // Tile A gets the design's reset bits, tile B the mutant's
  logic [3:0]   scan_west_a;
  logic [3:0]   scan_east_a;
  logic [3:0]   scan_west_b;
  logic [3:0]   scan_east_b;
  logic         bc_valid_a;
  logic         bc_reset_a;
  logic [63:0]  bc_word_a;
  logic [127:0] bc_data_a;
  logic         bc_valid_b;
  logic         bc_reset_b;
  logic [63:0]  bc_word_b;
  logic [127:0] bc_data_b;
  logic         rc_out_valid_a;
  logic [127:0] rc_out_data_a;
  logic         rc_out_valid_b;
  logic [127:0] rc_out_data_b;

  qpa_tile u_a (
    .bc_in_valid  (valid),
    .bc_in_reset  (reset_a),
    .bc_in_word   (word),
    .bc_in_data   (data),
    .bc_out_valid (bc_valid_a),
    .bc_out_reset (bc_reset_a),
    .bc_out_word  (bc_word_a),
    .bc_out_data  (bc_data_a),
    .rc_in_valid  (rc_valid_a),
    .rc_in_data   (rc_data_a),
    .rc_out_valid (rc_out_valid_a),
    .rc_out_data  (rc_out_data_a),
    .scan_in_e    (4'b0000),
    .scan_out_w   (scan_west_a),
    .scan_out_e   (scan_east_a),
    .scan_in_w    (4'b0000),
    .core_clk     (clk),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .tile_id      (tile_id)
  );

  qpa_tile u_b (
    .bc_in_valid  (valid),
    .bc_in_reset  (reset_b),
    .bc_in_word   (word),
    .bc_in_data   (data),
    .bc_out_valid (bc_valid_b),
    .bc_out_reset (bc_reset_b),
    .bc_out_word  (bc_word_b),
    .bc_out_data  (bc_data_b),
    .rc_in_valid  (rc_valid_b),
    .rc_in_data   (rc_data_b),
    .rc_out_valid (rc_out_valid_b),
    .rc_out_data  (rc_out_data_b),
    .scan_in_e    (4'b0000),
    .scan_out_w   (scan_west_b),
    .scan_out_e   (scan_east_b),
    .scan_in_w    (4'b0000),
    .core_clk     (clk),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .tile_id      (tile_id)
  );

  // Decoded resets of the last cycle
  logic decoded_a_only_before = 1'b0;
  logic decoded_b_before = 1'b0;

  always_ff @(posedge clk) begin
    decoded_a_only_before <= bc_reset_a && !bc_reset_b;
    decoded_b_before <= bc_reset_b;
  end

  always_comb begin
    // Bundles alike but for the reset bit. B resets only where A does, and
    // never in a valid bundle. A reset that A sees alone is followed by one
    // in B, and each reset in B lasts two cycles or more.
    assume (!(valid && reset_a));
    if (reset_b) assume (reset_a);
    if (bc_reset_a && !bc_reset_b) assume (reset_b);
    if (reset_b && !bc_reset_b) assume (reset_b_in);

    // The result chains from the east differ only where this tile of B resets
    if (rc_valid_a != rc_valid_b) assume (bc_reset_b);
    if (rc_valid_a && rc_valid_b) assume (rc_data_a == rc_data_b);

    // The claim: the same holds at the outputs, for the next tile east and
    // for the one west
    assert (bc_valid_a == bc_valid_b);
    assert (bc_word_a == bc_word_b);
    assert (bc_data_a == bc_data_b);
    if (bc_reset_a) assert (!bc_valid_a);
    if (bc_reset_b) assert (bc_reset_a);
    if (decoded_a_only_before) assert (bc_reset_b);
    if (bc_reset_b && !decoded_b_before) assert (reset_b);
    if (rc_out_valid_a != rc_out_valid_b) assert (reset_b);
    if (rc_out_valid_a && rc_out_valid_b) assert (rc_out_data_a == rc_out_data_b);

    // Clock gate latches
    assert (u_a.u_add.g_rank_gate[0].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[0].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[1].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[1].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[2].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[2].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[3].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[3].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[4].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[4].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[5].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[5].u_gate.u_icg.enable_latched);
    assert (u_a.u_add.g_rank_gate[6].u_gate.u_icg.enable_latched == u_b.u_add.g_rank_gate[6].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[0].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[0].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[1].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[1].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[2].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[2].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[3].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[3].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[4].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[4].u_gate.u_icg.enable_latched);
    assert (u_a.u_multiplier.g_rank_gate[5].u_gate.u_icg.enable_latched == u_b.u_multiplier.g_rank_gate[5].u_gate.u_icg.enable_latched);
    assert (u_a.u_seed.g_rank_gate[0].u_gate.u_icg.enable_latched == u_b.u_seed.g_rank_gate[0].u_gate.u_icg.enable_latched);
    assert (u_a.u_seed.g_rank_gate[1].u_gate.u_icg.enable_latched == u_b.u_seed.g_rank_gate[1].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[0].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[0].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[1].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[1].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[2].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[2].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[3].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[3].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[4].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[4].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[5].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[5].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[6].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[6].u_gate.u_icg.enable_latched);
    assert (u_a.u_regfile.g_entry[7].u_gate.u_icg.enable_latched == u_b.u_regfile.g_entry[7].u_gate.u_icg.enable_latched);

    // Busy flags alike, except just after a reset that only A saw, which cleared A's
    if (decoded_a_only_before) begin
      assert (u_a.u_add.valid == '0);
      assert (u_a.u_multiplier.iteration == '0);
      assert (u_a.u_multiplier.sum_valid == 1'b0);
      assert (u_a.u_multiplier.round_valid == 1'b0);
      assert (u_a.u_multiplier.wr_en == 1'b0);
      assert (u_a.u_seed.valid == '0);
    end else begin
      assert (u_a.u_add.valid == u_b.u_add.valid);
      assert (u_a.u_multiplier.iteration == u_b.u_multiplier.iteration);
      assert (u_a.u_multiplier.sum_valid == u_b.u_multiplier.sum_valid);
      assert (u_a.u_multiplier.round_valid == u_b.u_multiplier.round_valid);
      assert (u_a.u_multiplier.wr_en == u_b.u_multiplier.wr_en);
      assert (u_a.u_seed.valid == u_b.u_seed.valid);
    end

    // Register file
    assert (u_a.u_regfile.g_entry[0].value == u_b.u_regfile.g_entry[0].value);
    assert (u_a.u_regfile.g_entry[1].value == u_b.u_regfile.g_entry[1].value);
    assert (u_a.u_regfile.g_entry[2].value == u_b.u_regfile.g_entry[2].value);
    assert (u_a.u_regfile.g_entry[3].value == u_b.u_regfile.g_entry[3].value);
    assert (u_a.u_regfile.g_entry[4].value == u_b.u_regfile.g_entry[4].value);
    assert (u_a.u_regfile.g_entry[5].value == u_b.u_regfile.g_entry[5].value);
    assert (u_a.u_regfile.g_entry[6].value == u_b.u_regfile.g_entry[6].value);
    assert (u_a.u_regfile.g_entry[7].value == u_b.u_regfile.g_entry[7].value);

    // Add pipeline
    assert (u_a.u_add.s0_a == u_b.u_add.s0_a);
    assert (u_a.u_add.s0_b == u_b.u_add.s0_b);
    assert (u_a.u_add.s0_op == u_b.u_add.s0_op);
    assert (u_a.u_add.s0_dest == u_b.u_add.s0_dest);
    assert (u_a.u_add.s1_big_frac == u_b.u_add.s1_big_frac);
    assert (u_a.u_add.s1_big_exp == u_b.u_add.s1_big_exp);
    assert (u_a.u_add.s1_small == u_b.u_add.s1_small);
    assert (u_a.u_add.s1_shift[0] == u_b.u_add.s1_shift[0]);
    assert (u_a.u_add.s1_shift[1] == u_b.u_add.s1_shift[1]);
    assert (u_a.u_add.s1_shift[2] == u_b.u_add.s1_shift[2]);
    assert (u_a.u_add.s1_shift[3] == u_b.u_add.s1_shift[3]);
    assert (u_a.u_add.s1_sticky_shift == u_b.u_add.s1_sticky_shift);
    assert (u_a.u_add.s1_effective_sub == u_b.u_add.s1_effective_sub);
    assert (u_a.u_add.s1_invert == u_b.u_add.s1_invert);
    assert (u_a.u_add.s1_tag == u_b.u_add.s1_tag);
    assert (u_a.u_add.s2_big_frac == u_b.u_add.s2_big_frac);
    assert (u_a.u_add.s2_big_exp == u_b.u_add.s2_big_exp);
    assert (u_a.u_add.s2_addend == u_b.u_add.s2_addend);
    assert (u_a.u_add.s2_carry_in == u_b.u_add.s2_carry_in);
    assert (u_a.u_add.s2_invert == u_b.u_add.s2_invert);
    assert (u_a.u_add.s2_tag == u_b.u_add.s2_tag);
    assert (u_a.u_add.s3_sum == u_b.u_add.s3_sum);
    assert (u_a.u_add.s3_big_exp == u_b.u_add.s3_big_exp);
    assert (u_a.u_add.s3_invert == u_b.u_add.s3_invert);
    assert (u_a.u_add.s3_tag == u_b.u_add.s3_tag);
    assert (u_a.u_add.s4_magnitude == u_b.u_add.s4_magnitude);
    assert (u_a.u_add.s4_count[0] == u_b.u_add.s4_count[0]);
    assert (u_a.u_add.s4_count[1] == u_b.u_add.s4_count[1]);
    assert (u_a.u_add.s4_count[2] == u_b.u_add.s4_count[2]);
    assert (u_a.u_add.s4_count[3] == u_b.u_add.s4_count[3]);
    assert (u_a.u_add.s4_exp_count == u_b.u_add.s4_exp_count);
    assert (u_a.u_add.s4_big_exp == u_b.u_add.s4_big_exp);
    assert (u_a.u_add.s4_tag == u_b.u_add.s4_tag);
    assert (u_a.u_add.s5_frac == u_b.u_add.s5_frac);
    assert (u_a.u_add.s5_round_up[0] == u_b.u_add.s5_round_up[0]);
    assert (u_a.u_add.s5_round_up[1] == u_b.u_add.s5_round_up[1]);
    assert (u_a.u_add.s5_round_up[2] == u_b.u_add.s5_round_up[2]);
    assert (u_a.u_add.s5_round_up[3] == u_b.u_add.s5_round_up[3]);
    assert (u_a.u_add.s5_exp == u_b.u_add.s5_exp);
    assert (u_a.u_add.s5_exp_next == u_b.u_add.s5_exp_next);
    assert (u_a.u_add.s5_clear == u_b.u_add.s5_clear);
    assert (u_a.u_add.s5_nan == u_b.u_add.s5_nan);
    assert (u_a.u_add.s5_sign == u_b.u_add.s5_sign);
    assert (u_a.u_add.s5_dest == u_b.u_add.s5_dest);
    assert (u_a.u_add.wr_addr == u_b.u_add.wr_addr);
    assert (u_a.u_add.wr_data == u_b.u_add.wr_data);

    // Multiplier
    assert (u_a.u_multiplier.x_significand == u_b.u_multiplier.x_significand);
    assert (u_a.u_multiplier.y_significand == u_b.u_multiplier.y_significand);
    assert (u_a.u_multiplier.x_sign == u_b.u_multiplier.x_sign);
    assert (u_a.u_multiplier.y_sign == u_b.u_multiplier.y_sign);
    assert (u_a.u_multiplier.x_exp == u_b.u_multiplier.x_exp);
    assert (u_a.u_multiplier.y_exp == u_b.u_multiplier.y_exp);
    assert (u_a.u_multiplier.operand_dest == u_b.u_multiplier.operand_dest);
    assert (u_a.u_multiplier.plus_one == u_b.u_multiplier.plus_one);
    assert (u_a.u_multiplier.plus_two == u_b.u_multiplier.plus_two);
    assert (u_a.u_multiplier.minus_one == u_b.u_multiplier.minus_one);
    assert (u_a.u_multiplier.minus_two == u_b.u_multiplier.minus_two);
    assert (u_a.u_multiplier.acc_sum == u_b.u_multiplier.acc_sum);
    assert (u_a.u_multiplier.acc_carry == u_b.u_multiplier.acc_carry);
    assert (u_a.u_multiplier.chunk_carry == u_b.u_multiplier.chunk_carry);
    assert (u_a.u_multiplier.sticky == u_b.u_multiplier.sticky);
    assert (u_a.u_multiplier.round_low == u_b.u_multiplier.round_low);
    assert (u_a.u_multiplier.info_sign == u_b.u_multiplier.info_sign);
    assert (u_a.u_multiplier.info_nan == u_b.u_multiplier.info_nan);
    assert (u_a.u_multiplier.info_inf == u_b.u_multiplier.info_inf);
    assert (u_a.u_multiplier.info_zero == u_b.u_multiplier.info_zero);
    assert (u_a.u_multiplier.info_exponent == u_b.u_multiplier.info_exponent);
    assert (u_a.u_multiplier.info_dest == u_b.u_multiplier.info_dest);
    assert (u_a.u_multiplier.sum_product == u_b.u_multiplier.sum_product);
    assert (u_a.u_multiplier.sum_round_low == u_b.u_multiplier.sum_round_low);
    assert (u_a.u_multiplier.sum_sticky == u_b.u_multiplier.sum_sticky);
    assert (u_a.u_multiplier.sum_sign == u_b.u_multiplier.sum_sign);
    assert (u_a.u_multiplier.sum_nan == u_b.u_multiplier.sum_nan);
    assert (u_a.u_multiplier.sum_inf == u_b.u_multiplier.sum_inf);
    assert (u_a.u_multiplier.sum_zero == u_b.u_multiplier.sum_zero);
    assert (u_a.u_multiplier.sum_exponent == u_b.u_multiplier.sum_exponent);
    assert (u_a.u_multiplier.sum_dest == u_b.u_multiplier.sum_dest);
    assert (u_a.u_multiplier.wr_addr == u_b.u_multiplier.wr_addr);
    assert (u_a.u_multiplier.wr_data == u_b.u_multiplier.wr_data);

    // Seed unit
    assert (u_a.u_seed.s0_sign == u_b.u_seed.s0_sign);
    assert (u_a.u_seed.s0_exp == u_b.u_seed.s0_exp);
    assert (u_a.u_seed.s0_frac_top == u_b.u_seed.s0_frac_top);
    assert (u_a.u_seed.s0_frac_low_nonzero == u_b.u_seed.s0_frac_low_nonzero);
    assert (u_a.u_seed.s0_dest == u_b.u_seed.s0_dest);
    assert (u_a.u_seed.s1_sign == u_b.u_seed.s1_sign);
    assert (u_a.u_seed.s1_exp == u_b.u_seed.s1_exp);
    assert (u_a.u_seed.s1_frac == u_b.u_seed.s1_frac);
    assert (u_a.u_seed.wr_addr == u_b.u_seed.wr_addr);
  end

endmodule
