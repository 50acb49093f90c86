// Clock multiplexer

module qpa_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic mux_out;

  // Build the mux from kit cells so that synthesis keeps its structure
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (mux_out)
  );

  // Generated clocks are defined on this buffer's output pin
  BUFx4_ASAP7_75t_R u_output_buffer (
    .A (mux_out),
    .Y (clk_out)
  );

endmodule
