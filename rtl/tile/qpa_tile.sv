// Element tile

module qpa_tile (
  input  logic         bc_in_valid,
  input  logic         bc_in_reset,
  input  logic [63:0]  bc_in_word,
  input  logic [127:0] bc_in_data,
  output logic         bc_out_valid,
  output logic         bc_out_reset,
  output logic [63:0]  bc_out_word,
  output logic [127:0] bc_out_data,
  input  logic         rc_in_valid,
  input  logic [127:0] rc_in_data,
  output logic         rc_out_valid,
  output logic [127:0] rc_out_data,
  input  logic [3:0]   scan_in_e,
  output logic [3:0]   scan_out_w,
  output logic [3:0]   scan_out_e,
  input  logic [3:0]   scan_in_w,
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   tile_id
);

  // Scan chains are stitched in the layout
  assign scan_out_w = '0;
  assign scan_out_e = '0;

  // Broadcast register, also the east edge
  qpa_broadcast_reg u_broadcast (
    .clk       (core_clk),
    .in_valid  (bc_in_valid),
    .in_reset  (bc_in_reset),
    .in_word   (bc_in_word),
    .in_data   (bc_in_data),
    .out_valid (bc_out_valid),
    .out_reset (bc_out_reset),
    .out_word  (bc_out_word),
    .out_data  (bc_out_data)
  );

  // Decode
  logic       step;
  logic       reset;
  logic       add_start;
  logic [1:0] add_op;
  logic [2:0] add_dest;
  logic       a_broadcast;
  logic       b_broadcast;
  logic       c_broadcast;
  logic [2:0] read_addr_a;
  logic [2:0] read_addr_b;
  logic [2:0] read_addr_c;
  logic       mul_start;
  logic       seed_start;
  logic [2:0] w1_dest;
  logic       result_load;

  qpa_decode u_decode (
    .valid       (bc_out_valid),
    .reset_bit   (bc_out_reset),
    .word        (bc_out_word),
    .tile_id     (tile_id),
    .step        (step),
    .reset       (reset),
    .add_start   (add_start),
    .add_op      (add_op),
    .add_dest    (add_dest),
    .a_broadcast (a_broadcast),
    .b_broadcast (b_broadcast),
    .c_broadcast (c_broadcast),
    .read_addr_a (read_addr_a),
    .read_addr_b (read_addr_b),
    .read_addr_c (read_addr_c),
    .mul_start   (mul_start),
    .seed_start  (seed_start),
    .w1_dest     (w1_dest),
    .result_load (result_load)
  );

  // Register file
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;
  logic [127:0] read_data_c;
  logic         w0_en;
  logic [2:0]   w0_addr;
  logic [127:0] w0_data;
  logic         w1_en;
  logic [2:0]   w1_addr;
  logic [127:0] w1_data;

  qpa_regfile u_regfile (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .step        (step),
    .read_addr_a (read_addr_a),
    .read_addr_b (read_addr_b),
    .read_addr_c (read_addr_c),
    .read_data_a (read_data_a),
    .read_data_b (read_data_b),
    .read_data_c (read_data_c),
    .w0_en       (w0_en),
    .w0_addr     (w0_addr),
    .w0_data     (w0_data),
    .w1_en       (w1_en),
    .w1_addr     (w1_addr),
    .w1_data     (w1_data)
  );

  // Operands
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;

  assign operand_a = a_broadcast ? bc_out_data : read_data_a;
  assign operand_b = b_broadcast ? bc_out_data : read_data_b;
  assign operand_c = c_broadcast ? bc_out_data : read_data_c;

  // Add pipeline on W0
  qpa_add_pipe u_add (
    .clk     (core_clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (add_start),
    .op      (add_op),
    .a       (operand_a),
    .b       (operand_b),
    .dest    (add_dest),
    .wr_en   (w0_en),
    .wr_addr (w0_addr),
    .wr_data (w0_data)
  );

  // Multiplier of c by b on W1
  logic         mul_wr_en;
  logic [2:0]   mul_wr_addr;
  logic [127:0] mul_wr_data;

  qpa_multiplier u_multiplier (
    .clk     (core_clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (mul_start),
    .x       (operand_c),
    .y       (operand_b),
    .dest    (w1_dest),
    .wr_en   (mul_wr_en),
    .wr_addr (mul_wr_addr),
    .wr_data (mul_wr_data)
  );

  // Seed of c on W1
  logic         seed_wr_en;
  logic [2:0]   seed_wr_addr;
  logic [127:0] seed_wr_data;

  qpa_rsqrt_seed u_seed (
    .clk     (core_clk),
    .scan_en (scan_en),
    .reset   (reset),
    .step    (step),
    .start   (seed_start),
    .x       (operand_c),
    .dest    (w1_dest),
    .wr_en   (seed_wr_en),
    .wr_addr (seed_wr_addr),
    .wr_data (seed_wr_data)
  );

  // A product takes W1 from a seed in the same step
  assign w1_en   = mul_wr_en || seed_wr_en;
  assign w1_addr = mul_wr_en ? mul_wr_addr : seed_wr_addr;
  assign w1_data = mul_wr_en ? mul_wr_data : seed_wr_data;

  // Result chain
  qpa_result_chain u_result (
    .clk       (core_clk),
    .reset     (reset),
    .load      (result_load),
    .load_data (operand_c),
    .in_valid  (rc_in_valid),
    .in_data   (rc_in_data),
    .out_valid (rc_out_valid),
    .out_data  (rc_out_data)
  );

endmodule
