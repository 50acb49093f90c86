// Eleven-row carry-save compressor

module qpa_mul_compress #(
  parameter int WIDTH = 131
) (
  input  logic [WIDTH-1:0] rows [11],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Level 1: 11 rows to 8
  logic [WIDTH-1:0] level1 [8];

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l1_0 (
    .a     (rows[0]),
    .b     (rows[1]),
    .c     (rows[2]),
    .sum   (level1[0]),
    .carry (level1[1])
  );

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l1_1 (
    .a     (rows[3]),
    .b     (rows[4]),
    .c     (rows[5]),
    .sum   (level1[2]),
    .carry (level1[3])
  );

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l1_2 (
    .a     (rows[6]),
    .b     (rows[7]),
    .c     (rows[8]),
    .sum   (level1[4]),
    .carry (level1[5])
  );

  assign level1[6] = rows[9];
  assign level1[7] = rows[10];

  // Level 2: 8 rows to 6
  logic [WIDTH-1:0] level2 [6];

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l2_0 (
    .a     (level1[0]),
    .b     (level1[1]),
    .c     (level1[2]),
    .sum   (level2[0]),
    .carry (level2[1])
  );

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l2_1 (
    .a     (level1[3]),
    .b     (level1[4]),
    .c     (level1[5]),
    .sum   (level2[2]),
    .carry (level2[3])
  );

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  // Level 3: 6 rows to 4
  logic [WIDTH-1:0] level3 [4];

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l3_0 (
    .a     (level2[0]),
    .b     (level2[1]),
    .c     (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l3_1 (
    .a     (level2[3]),
    .b     (level2[4]),
    .c     (level2[5]),
    .sum   (level3[2]),
    .carry (level3[3])
  );

  // Level 4: 4 rows to 3
  logic [WIDTH-1:0] level4 [3];

  qpa_mul_csa #(.WIDTH(WIDTH)) u_l4_0 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  assign level4[2] = level3[3];

  // Level 5: 3 rows to 2
  qpa_mul_csa #(.WIDTH(WIDTH)) u_l5_0 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
