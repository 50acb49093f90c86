// Product rounding and packing

module qpa_mul_round (
  input  logic [113:0]       product,
  input  logic               round_low,
  input  logic               sticky,
  input  logic               sign,
  input  logic               nan,
  input  logic               inf,
  input  logic               zero,
  input  logic signed [16:0] exponent,
  output logic [127:0]       result
);

  localparam logic [14:0]  EXP_MAX     = 15'h7fff;
  localparam logic [127:0] NAN_DEFAULT = {1'b0, EXP_MAX, 1'b1, 111'd0};

  // Normalize a product in [2, 4) by one place
  logic         high;
  logic [112:0] kept;
  logic         guard;
  logic         rest;

  assign high  = product[113];
  assign kept  = high ? product[113:1] : product[112:0];
  assign guard = high ? product[0] : round_low;
  assign rest  = high ? (round_low || sticky) : sticky;

  // Round to nearest, ties to even
  logic         increment;
  logic [113:0] rounded;
  logic         carry;

  assign increment = guard && (rest || kept[0]);
  assign rounded   = {1'b0, kept} + 114'(increment);
  assign carry     = rounded[113];

  // A rounding carry leaves the fraction zero and moves the exponent up
  logic signed [16:0] exponent_final;
  logic               overflow;
  logic               underflow;

  assign exponent_final = exponent + 17'(high) + 17'(carry);
  assign overflow       = exponent_final >= 17'sd32767;
  assign underflow      = exponent_final <= 17'sd0;

  // Pack the result
  always_comb begin
    if (nan) begin
      result = NAN_DEFAULT;
    end else if (inf || overflow) begin
      result = {sign, EXP_MAX, 112'd0};
    end else if (zero || underflow) begin
      result = {sign, 127'd0};
    end else begin
      result = {sign, exponent_final[14:0], rounded[111:0]};
    end
  end

endmodule
