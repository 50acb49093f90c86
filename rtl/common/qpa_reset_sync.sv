// Reset synchronizer

module qpa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic first_n;
  logic second_n;
  logic third_n;
  logic fourth_n;

  // Assert asynchronously, release through two stages
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // Retime both edges so the domain sees a synchronous reset
  always_ff @(posedge clk) begin
    third_n <= second_n;
    fourth_n <= third_n;
  end

  // Hold the reset inactive during scan shift
  assign reset_out = ~fourth_n & ~scan_mode;

endmodule
