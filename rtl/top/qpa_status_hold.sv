// Status hold for the control port

module qpa_status_hold (
  input  logic        clk,
  input  logic        cfg_phase,

  input  logic [12:0] status_in,
  input  logic [31:0] kernel_cycles_in,
  input  logic [31:0] words_issued_in,
  input  logic [31:0] held_cycles_in,
  input  logic [31:0] results_in,

  output logic [12:0] status_out,
  output logic [31:0] kernel_cycles_out,
  output logic [31:0] words_issued_out,
  output logic [31:0] held_cycles_out,
  output logic [31:0] results_out
);

  // Load only at core edges where cfg_clk does not rise. The control port
  // then samples values that are a cycle old, in silicon and in a
  // zero-delay simulation alike.
  always_ff @(posedge clk) begin
    if (!cfg_phase) begin
      status_out <= status_in;
      kernel_cycles_out <= kernel_cycles_in;
      words_issued_out <= words_issued_in;
      held_cycles_out <= held_cycles_in;
      results_out <= results_in;
    end
  end

endmodule
