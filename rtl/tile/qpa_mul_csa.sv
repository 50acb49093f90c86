// Carry-save adder row

module qpa_mul_csa #(
  parameter int WIDTH = 131
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The carry out of the top bit is dropped, which the caller must allow
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
