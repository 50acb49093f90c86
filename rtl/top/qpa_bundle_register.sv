// Bundle register

module qpa_bundle_register (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic         in_reset,
  input  logic [63:0]  in_word,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_reset,
  output logic [63:0]  out_word,
  output logic [127:0] out_data
);

  // Send the tiles a reset bundle for as long as the core is in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_reset <= 1'b1;
    end else begin
      out_valid <= in_valid;
      out_reset <= in_reset;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= in_word;
    out_data <= in_data;
  end

endmodule
