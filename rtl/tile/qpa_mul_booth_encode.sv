// Radix-4 Booth digit encoder

module qpa_mul_booth_encode (
  input  logic [16:0] window,
  output logic [7:0]  plus_one,
  output logic [7:0]  plus_two,
  output logic [7:0]  minus_one,
  output logic [7:0]  minus_two
);

  // Bit 2k of the window is the bit below digit k
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low    = window[2 * digit];
    assign middle = window[2 * digit + 1];
    assign high   = window[2 * digit + 2];

    // Code 111 is a digit of zero, so it selects nothing and stays positive
    assign plus_one[digit]  = !high && (middle ^ low);
    assign plus_two[digit]  = !high && middle && low;
    assign minus_one[digit] = high && (middle ^ low);
    assign minus_two[digit] = high && !middle && !low;
  end

endmodule
