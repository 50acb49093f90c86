// Clock for the proofs

// The proofs sample every signal at each step of the solver's global clock,
// and this clock toggles at every step, so that a cycle takes two steps and
// each edge of the clock is seen. It is read with read_verilog -formal,
// which knows $global_clock.
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
