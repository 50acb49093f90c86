// Activity dump of the tile copies

`timescale 1ns/1ps

module power_dump_tile;

  qpa_array_tb qpa_array_tb ();

  // Dump the nets of every tile copy and the bench's clock
  string vcd_file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = "activity.vcd";
    $dumpfile(vcd_file);
    $dumpvars(1, qpa_array_tb.core_clk);
    $dumpvars(1, qpa_array_tb.dut.north_row[0].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[1].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[2].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[3].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[4].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[5].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.north_row[6].u_north_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[0].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[1].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[2].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[3].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[4].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[5].u_south_tile);
    $dumpvars(1, qpa_array_tb.dut.south_row[6].u_south_tile);
  end

  power_traffic traffic ();

endmodule
