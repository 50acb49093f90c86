// Activity dump of the array's own nets

`timescale 1ns/1ps

module power_dump_array;

  qpa_array_tb qpa_array_tb ();

  // Dump the nets of the array level alone and the bench's clock
  string vcd_file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = "activity.vcd";
    $dumpfile(vcd_file);
    $dumpvars(1, qpa_array_tb.core_clk);
    $dumpvars(1, qpa_array_tb.dut);
  end

  power_traffic traffic ();

endmodule
