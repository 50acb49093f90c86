Release 1.4: SLVERR for unlisted AXI4-Lite addresses, and revision 3 in bits 15:8 of the ID register

--- a/rtl/top/qpa_control_regs.sv	2026-12-21 23:49:12.668866235 +0000
+++ b/rtl/top/qpa_control_regs.sv	2026-12-21 23:49:12.899187892 +0000
@@ -64,8 +64,8 @@
   localparam logic [11:0] ADDRESS_HELD_CYCLES      = 12'h028;
   localparam logic [11:0] ADDRESS_RESULTS          = 12'h02C;
 
-  // Revision 2 is release 1.3, with twelve scan chains in each tile
-  localparam logic [7:0]  REVISION = 8'h02;
+  // Revision 3 is release 1.4, with SLVERR for unlisted addresses
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam logic [31:0] IDENTITY = {16'h5150, REVISION, 8'(ELEMENTS)};
 
   logic        write_address_held;
@@ -82,10 +82,14 @@
   logic        read_response_next;
   logic [31:0] read_value;
   logic [31:0] status;
-
-  // Every response is OKAY
-  assign s_axil_bresp = 2'b00;
-  assign s_axil_rresp = 2'b00;
+  logic        write_unlisted;
+  logic        read_unlisted;
+  logic        write_error;
+  logic        read_error;
+
+  // OKAY, or SLVERR for an address that selects no register
+  assign s_axil_bresp = {write_error, 1'b0};
+  assign s_axil_rresp = {read_error, 1'b0};
 
   // Write address and data channels
   assign write_now = write_address_held & write_data_held;
@@ -118,6 +122,37 @@
     end
   end
 
+  // Decode the address of each response on all 12 bits
+  always_comb begin
+    case (write_address)
+      ADDRESS_ID,
+      ADDRESS_COMMAND,
+      ADDRESS_STATUS,
+      ADDRESS_PROGRAM_LAST,
+      ADDRESS_LOOP_LAST,
+      ADDRESS_BROADCAST_BASE,
+      ADDRESS_BROADCAST_STRIDE,
+      ADDRESS_KERNEL_CYCLES,
+      ADDRESS_WORDS_ISSUED,
+      ADDRESS_HELD_CYCLES,
+      ADDRESS_RESULTS:          write_unlisted = 1'b0;
+      default:                  write_unlisted = 1'b1;
+    endcase
+  end
+
+  // Load the write error with the response and clear it once no response
+  // waits. It is loaded only when write_now is high, because write_address
+  // has no reset and is unknown before the first write.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      write_error <= 1'b0;
+    end else if (write_now) begin
+      write_error <= write_unlisted;
+    end else if (!write_response_next) begin
+      write_error <= 1'b0;
+    end
+  end
+
   // Configuration registers
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -203,6 +238,35 @@
     endcase
   end
 
+  always_comb begin
+    case (read_address)
+      ADDRESS_ID,
+      ADDRESS_COMMAND,
+      ADDRESS_STATUS,
+      ADDRESS_PROGRAM_LAST,
+      ADDRESS_LOOP_LAST,
+      ADDRESS_BROADCAST_BASE,
+      ADDRESS_BROADCAST_STRIDE,
+      ADDRESS_KERNEL_CYCLES,
+      ADDRESS_WORDS_ISSUED,
+      ADDRESS_HELD_CYCLES,
+      ADDRESS_RESULTS:          read_unlisted = 1'b0;
+      default:                  read_unlisted = 1'b1;
+    endcase
+  end
+
+  // Load the read error with the read data, for the same reason as the
+  // write error
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_error <= 1'b0;
+    end else if (read_address_held) begin
+      read_error <= read_unlisted;
+    end else if (!read_response_next) begin
+      read_error <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       s_axil_rdata <= '0;
