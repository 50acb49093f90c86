// Booth partial product row

module qpa_mul_booth_row (
  input  logic [112:0] multiplicand,
  input  logic         plus_one,
  input  logic         plus_two,
  input  logic         minus_one,
  input  logic         minus_two,
  output logic [113:0] row
);

  logic [113:0] single;
  logic [113:0] double;

  assign single = {1'b0, multiplicand};
  assign double = {multiplicand, 1'b0};

  // Select the multiple or its complement, at most one control being set
  assign row = (single & {114{plus_one}})
             | (double & {114{plus_two}})
             | (~single & {114{minus_one}})
             | (~double & {114{minus_two}});

endmodule
