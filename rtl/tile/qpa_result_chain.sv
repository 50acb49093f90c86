// Result chain register

module qpa_result_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         load,
  input  logic [127:0] load_data,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  // Valid bit
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || in_valid;
    end
  end

  // Load operand c, or pass on the value from the east
  always_ff @(posedge clk) begin
    out_data <= load ? load_data : in_data;
  end

endmodule
