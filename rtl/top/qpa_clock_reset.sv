// Clocks and resets

module qpa_clock_reset (
  input  logic core_clk,
  input  logic cfg_phase,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic cfg_clk,
  output logic core_reset,
  output logic cfg_reset
);

  logic cfg_divided;

  // Divide core_clk by sampling the chip's phase input. The register has no
  // reset because cfg_clk must keep running through every reset.
  always_ff @(posedge core_clk) begin
    cfg_divided <= cfg_phase;
  end

  // Bypass the divider in scan mode
  qpa_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_divided),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // Synchronize each reset in its own domain
  qpa_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  qpa_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (cfg_reset)
  );

endmodule
