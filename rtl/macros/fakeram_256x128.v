// Simulation model of the kit's 256x128 SRAM macro

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  // A write replaces the word. A write cycle returns the old word on rd_out.
  // After a cycle with ce_in low rd_out is all ones, so that a consumer
  // that keeps using stale read data fails in two-state simulation too.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'b1}};
    end
  end

endmodule
