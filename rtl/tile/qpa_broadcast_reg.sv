// Broadcast register

module qpa_broadcast_reg (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_reset,
  input  logic [63:0]  in_word,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_reset,
  output logic [63:0]  out_word,
  output logic [127:0] out_data
);

  // Capture the whole bundle in every cycle
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_reset <= in_reset;
    out_word  <= in_word;
    out_data  <= in_data;
  end

endmodule
