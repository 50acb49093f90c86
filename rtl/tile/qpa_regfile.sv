// Register file

module qpa_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         step,
  input  logic [2:0]   read_addr_a,
  input  logic [2:0]   read_addr_b,
  input  logic [2:0]   read_addr_c,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b,
  output logic [127:0] read_data_c,
  input  logic         w0_en,
  input  logic [2:0]   w0_addr,
  input  logic [127:0] w0_data,
  input  logic         w1_en,
  input  logic [2:0]   w1_addr,
  input  logic [127:0] w1_data
);

  logic [127:0] entries [8];

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic         w0_hit;
    logic         w1_hit;
    logic         entry_clk;
    logic [127:0] value;

    assign w0_hit = w0_en && w0_addr == index;
    assign w1_hit = w1_en && w1_addr == index;

    // Clock the entry only in a step that writes it
    qpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (step && (w0_hit || w1_hit)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // W1 wins when both ports hit the entry
    always_ff @(posedge entry_clk) begin
      value <= w1_hit ? w1_data : w0_data;
    end

    assign entries[index] = value;
  end

  // Read ports see the values from before this step's writes
  assign read_data_a = entries[read_addr_a];
  assign read_data_b = entries[read_addr_b];
  assign read_data_c = entries[read_addr_c];

endmodule
