Release 1.1: revision 1 in bits 15:8 of the ID register

diff --git a/rtl/top/qpa_control_regs.sv b/rtl/top/qpa_control_regs.sv
index 469ca5f..558fc3e 100644
--- a/rtl/top/qpa_control_regs.sv
+++ b/rtl/top/qpa_control_regs.sv
@@ -64,7 +64,9 @@ module qpa_control_regs #(
   localparam logic [11:0] ADDRESS_HELD_CYCLES      = 12'h028;
   localparam logic [11:0] ADDRESS_RESULTS          = 12'h02C;
 
-  localparam logic [31:0] IDENTITY = {16'h5150, 8'h00, 8'(ELEMENTS)};
+  // Revision 1 is release 1.1
+  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [31:0] IDENTITY = {16'h5150, REVISION, 8'(ELEMENTS)};
 
   logic        write_address_held;
   logic        write_data_held;
