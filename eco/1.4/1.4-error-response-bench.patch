Release 1.4: OKAY or SLVERR expected on every AXI4-Lite response and ID revision 3 in the model, its
tests and the bench cases that read ID, the run responses after counters, and the testbench's case folder

The cases are written by tb/make_cases.py from the patched model.

diff -ruN a/model/array.py b/model/array.py
--- a/model/array.py	2026-12-21 23:53:06.939286431 +0000
+++ b/model/array.py	2026-12-21 23:53:49.175132300 +0000
@@ -16,8 +16,12 @@
 MASK_128 = (1 << 128) - 1
 COUNTER_MAX = (1 << 32) - 1
 
-# Revision in ID bits 15:8, 2 for release 1.3
-REVISION = 0x02
+# Revision in ID bits 15:8, 3 for release 1.4
+REVISION = 0x03
+
+# AXI4-Lite responses
+OKAY = 0b00
+SLVERR = 0b10
 
 # Control register addresses
 ID = 0x000
@@ -32,11 +36,18 @@
 HELD_CYCLES = 0x028
 RESULTS = 0x02C
 
+REGISTERS = (ID, COMMAND, STATUS, PROGRAM_LAST, LOOP_LAST, BROADCAST_BASE, BROADCAST_STRIDE, KERNEL_CYCLES,
+             WORDS_ISSUED, HELD_CYCLES, RESULTS)
 CONFIG_MASKS = {PROGRAM_LAST: 0xFF, LOOP_LAST: 0xFFFF, BROADCAST_BASE: 0x1FF, BROADCAST_STRIDE: 0x1FF}
 
 KernelResult = namedtuple("KernelResult", "program bank results beats words_issued undefined")
 
 
+def response(address):
+    """bresp or rresp of an access: SLVERR where the address selects no register."""
+    return OKAY if address in REGISTERS else SLVERR
+
+
 def header_beat(target, start, length):
     """tdata of a stream input header."""
     if target not in range(4) or start not in range(256) or length not in range(512):
@@ -150,10 +161,12 @@
                 self.write_register(address, value)
 
     def write_register(self, address, value):
+        """Write a register and return the response; a write to an unlisted address changes nothing."""
         if address in CONFIG_MASKS:
             self.config[address] = value & CONFIG_MASKS[address]
         elif address == COMMAND and value & 1:
             self.start((value >> 1) & 1, (value >> 2) & 1, bool(value & 8), bool(value & 16))
+        return response(address)
 
     def status(self):
         value = self.busy | (self.pending is not None) << 1 | self.done << 2 | self.in_reset << 3 | self.dropped << 4
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 23:53:06.938941574 +0000
+++ b/tb/README.rst	2026-12-21 23:58:28.489264497 +0000
@@ -27,6 +27,11 @@
 toggles after every rising edge, and clocks its AXI4-Lite master on its own copy
 of ``cfg_clk`` (``cfg_phase`` registered on ``core_clk``).
 
+``+then=RUN`` runs a second case folder in the same simulation once the first
+has passed. The bench then asserts both resets, as at time zero, and starts the
+second script with empty streams. The sign-off allows twelve runs, so the run
+``responses`` follows ``counters`` in this way.
+
 A script can also set ``scan_mode`` while both resets are released, with
 ``scan_en`` left at 0. The design then runs its control registers on
 ``core_clk`` and holds both resets off, and the bench follows it: the master
@@ -41,8 +46,12 @@
   ``tlast``, and a beat beyond the expected ones fails even if it is never
   taken. ``m_axis_tready`` is random at the run's rate.
 * A stream output beat that waits keeps ``tvalid``, ``tdata`` and ``tlast``.
-  An AXI4-Lite response that waits keeps its valid, data and response, comes
-  only for a request already taken, and is OKAY.
+  An AXI4-Lite response that waits keeps its valid, data and response, and comes
+  only for a request already taken. Its response is OKAY for an address of the
+  register table and SLVERR for any other, which the bench decodes from the
+  address of the request on all 12 bits. ``s_axil_bresp`` and ``s_axil_rresp``
+  read OKAY in every cycle in which no response is valid, the control reset
+  included.
 * During each reset, from the fifth edge after the input falls to the fourth
   edge after it rises, the stream ports (core reset) or the AXI4-Lite port
   (control reset) show no ready or valid. A beat or request offered in the first
@@ -145,6 +154,15 @@
        reads in the test mode, where the control registers run on
        ``core_clk``, and a ``cfg_rst_n`` pulse in it that must reset nothing.
      - L5
+   * - ``responses``
+     - Every listed register written and read with OKAY, and 16 unlisted
+       addresses (gaps in the map, bits 1:0 set, each of bits 6 to 11 set,
+       aliases of ``COMMAND`` and the configuration registers) with SLVERR,
+       read data 0 and no register changed. Responses held for up to 8
+       edges, an unlisted write and read in the first cycle after a control
+       reset, and a control reset with SLVERR waiting on both channels. Runs
+       after ``counters`` in one simulation (``+then=responses``).
+     -
    * - ``spacing``
      - Result loads 1 to 13 words apart and across a pass boundary, the same
        kernel twice holding alike, an add in a kernel's last word read by the
diff -ruN a/tb/make_cases.py b/tb/make_cases.py
--- a/tb/make_cases.py	2026-12-21 23:53:06.939043155 +0000
+++ b/tb/make_cases.py	2026-12-21 23:54:10.947511762 +0000
@@ -49,6 +49,8 @@
 OP_READ_RANGE = 0x15
 OP_EXPECT_READY = 0x16
 OP_SCAN_MODE = 0x17
+OP_WRITE_RESPONSE = 0x18
+OP_READ_RESPONSE = 0x19
 
 # Flags of OP_KERNEL
 NOT_MEASURED = 1
@@ -137,6 +139,19 @@
             raise ValueError("%s: register %03x has no value to expect" % (self.name, address))
         self.command(OP_READ, a=address, b=expected & FULL_MASK, c=mask)
 
+    def write_response(self, address, value, hold=0):
+        """Write and expect the model's response, with s_axil_bready low for hold cfg_clk edges."""
+        response = self.model.write_register(address, value)
+        self.command(OP_WRITE_RESPONSE, a=address, b=value, c=response, d=hold)
+
+    def read_response(self, address, expected=None, hold=0):
+        """Read all 32 bits and expect the model's response, with s_axil_rready low for hold cfg_clk edges."""
+        if expected is None:
+            expected = self.model.read_register(address)
+        if expected is None:
+            raise ValueError("%s: register %03x has no value to expect" % (self.name, address))
+        self.command(OP_READ_RESPONSE, a=address, b=expected, c=qa.response(address), d=hold)
+
     def read_range(self, address, low, high):
         self.command(OP_READ_RANGE, a=address, b=low, c=high)
 
@@ -1269,6 +1284,75 @@
     return run
 
 
+def run_responses():
+    run = Run("responses")
+    run.watchdog(20000)
+    run.power_up(core_first=True)
+
+    # Every listed register answers OKAY, the read-only ones to a write too
+    run.note("listed registers")
+    values = {qa.COMMAND: 0x1E, qa.PROGRAM_LAST: 0xA5, qa.LOOP_LAST: 0x5A5A, qa.BROADCAST_BASE: 0x15A,
+              qa.BROADCAST_STRIDE: 0x0A5}
+    for address in qa.REGISTERS:
+        run.write_response(address, values.get(address, FULL_MASK))
+        run.read_response(address, run.model.read_register(address) or 0)
+
+    # Unlisted addresses: holes, bits 1:0, every upper address bit, and aliases of COMMAND
+    # and the configuration registers
+    run.note("unlisted addresses")
+    unlisted = (0x01C, 0x030, 0x800, 0xFFC, 0x001, 0x002, 0x003, 0x005, 0x00D, 0x044, 0x08C, 0x110, 0x214,
+                0x418, 0x804, 0x80C)
+    for address in unlisted:
+        run.write_response(address, FULL_MASK)
+        run.read_response(address)
+    for address in qa.CONFIG_MASKS:
+        run.read_response(address)
+    run.status()
+
+    # Responses that wait, each followed by one of the other kind
+    run.note("responses held")
+    run.write_response(0x800, FULL_MASK, hold=8)
+    run.write_response(qa.LOOP_LAST, 0x33, hold=8)
+    run.write_response(0x030, FULL_MASK, hold=3)
+    run.read_response(0xFFC, hold=8)
+    run.read_response(qa.LOOP_LAST, hold=8)
+    run.read_response(0x01C, hold=3)
+    run.read_response(qa.ID)
+    run.command(OP_WRITE_READ, a=0x030, b=FULL_MASK, c=0)
+    run.model.write_register(0x030, FULL_MASK)
+    run.read_response(qa.LOOP_LAST)
+
+    # Unlisted accesses in the first cycle after a control reset
+    run.note("first accesses")
+    run.cfg_reset(True)
+    run.wait(10)
+    run.cfg_reset(False)
+    run.write_response(0x01C, FULL_MASK)
+    run.read_response(qa.LOOP_LAST)
+    run.cfg_reset(True)
+    run.wait(10)
+    run.cfg_reset(False)
+    run.read_response(0x002)
+    run.write_response(qa.BROADCAST_BASE, 0x1FF)
+
+    # Control reset with SLVERR waiting on both channels
+    run.note("reset with errors waiting")
+    run.command(OP_ABANDON, a=0xFFC, b=FULL_MASK)
+    run.model.write_register(0xFFC, FULL_MASK)
+    run.command(OP_ABANDON, a=0x030, c=1)
+    run.wait(16)
+    run.cfg_reset(True)
+    run.wait(10)
+    run.cfg_reset(False)
+    run.wait(12)
+    run.read_response(qa.ID)
+    for address in qa.CONFIG_MASKS:
+        run.read_response(address)
+    run.status()
+    run.end()
+    return run
+
+
 def run_spacing():
     run = Run("spacing")
     rng = run.rng
@@ -1437,6 +1521,7 @@
     "cfg_reset": run_cfg_reset,
     "start": run_start,
     "counters": run_counters,
+    "responses": run_responses,
     "spacing": run_spacing,
     "random_1": lambda: run_random(1),
     "random_2": lambda: run_random(2),
diff -ruN a/tb/qpa_array_tb.sv b/tb/qpa_array_tb.sv
--- a/tb/qpa_array_tb.sv	2026-12-21 23:53:06.939149875 +0000
+++ b/tb/qpa_array_tb.sv	2026-12-21 23:58:34.623815408 +0000
@@ -35,15 +35,26 @@
   localparam logic [7:0] OP_READ_RANGE = 8'h15;
   localparam logic [7:0] OP_EXPECT_READY = 8'h16;
   localparam logic [7:0] OP_SCAN_MODE = 8'h17;
+  localparam logic [7:0] OP_WRITE_RESPONSE = 8'h18;
+  localparam logic [7:0] OP_READ_RESPONSE = 8'h19;
 
   // Control registers
+  localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_COMMAND = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
+  localparam logic [11:0] REG_PROGRAM_LAST = 12'h00C;
+  localparam logic [11:0] REG_LOOP_LAST = 12'h010;
+  localparam logic [11:0] REG_BROADCAST_BASE = 12'h014;
+  localparam logic [11:0] REG_BROADCAST_STRIDE = 12'h018;
   localparam logic [11:0] REG_KERNEL_CYCLES = 12'h020;
   localparam logic [11:0] REG_WORDS_ISSUED = 12'h024;
   localparam logic [11:0] REG_HELD_CYCLES = 12'h028;
   localparam logic [11:0] REG_RESULTS = 12'h02C;
 
+  // AXI4-Lite responses
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
   // Ports
   logic         core_clk = 1'b0;
   logic         core_rst_n = 1'b1;
@@ -117,6 +128,7 @@
 
   // Run selection and inputs
   string test_name;
+  string next_name;
   string case_folder;
   int unsigned seed = 1;
   int unsigned start_phase = 0;
@@ -316,6 +328,8 @@
       if (bvalid_s !== 1'b0) fail("s_axil_bvalid is not 0 during the control reset");
       if (arready_s !== 1'b0) fail("s_axil_arready is not 0 during the control reset");
       if (rvalid_s !== 1'b0) fail("s_axil_rvalid is not 0 during the control reset");
+      if (bresp_s !== OKAY) fail($sformatf("s_axil_bresp is %b during the control reset", bresp_s));
+      if (rresp_s !== OKAY) fail($sformatf("s_axil_rresp is %b during the control reset", rresp_s));
     end
   end
 
@@ -454,6 +468,17 @@
   logic        held_rvalid = 1'b0;
   logic [31:0] held_rdata;
   logic [1:0]  held_rresp;
+  logic [11:0] write_addresses [$];
+  logic [11:0] read_addresses [$];
+
+  // Response that the register table gives an address
+  function automatic logic [1:0] table_response(input logic [11:0] address);
+    case (address)
+      REG_ID, REG_COMMAND, REG_STATUS, REG_PROGRAM_LAST, REG_LOOP_LAST, REG_BROADCAST_BASE,
+      REG_BROADCAST_STRIDE, REG_KERNEL_CYCLES, REG_WORDS_ISSUED, REG_HELD_CYCLES, REG_RESULTS: return OKAY;
+      default: return SLVERR;
+    endcase
+  endfunction
 
   always @(negedge cfg_rst_n) begin
     if (scan_mode) begin
@@ -471,6 +496,8 @@
       r_count = 0;
       held_bvalid = 1'b0;
       held_rvalid = 1'b0;
+      write_addresses.delete();
+      read_addresses.delete();
       cfg_fall_cycle = cfg_cycle;
     end
   end
@@ -498,14 +525,34 @@
       writes = aw_count < w_count ? aw_count : w_count;
       if (bvalid_s && writes <= b_count) fail("s_axil_bvalid without a write to answer");
       if (rvalid_s && ar_count <= r_count) fail("s_axil_rvalid without a read to answer");
-      if (bvalid_s && bresp_s !== 2'b00) fail($sformatf("write response %b is not OKAY", bresp_s));
-      if (rvalid_s && rresp_s !== 2'b00) fail($sformatf("read response %b is not OKAY", rresp_s));
 
-      if (s_axil_awvalid && awready_s) aw_count++;
+      // Responses as the register table gives them, and OKAY while none waits
+      if (bvalid_s && write_addresses.size() != 0 && bresp_s !== table_response(write_addresses[0])) begin
+        fail($sformatf("write response %b to 0x%03h, expected %b", bresp_s, write_addresses[0], table_response(write_addresses[0])));
+      end
+      if (rvalid_s && read_addresses.size() != 0 && rresp_s !== table_response(read_addresses[0])) begin
+        fail($sformatf("read response %b to 0x%03h, expected %b", rresp_s, read_addresses[0], table_response(read_addresses[0])));
+      end
+      if (bvalid_s !== 1'b1 && bresp_s !== OKAY) fail($sformatf("s_axil_bresp is %b with no write response", bresp_s));
+      if (rvalid_s !== 1'b1 && rresp_s !== OKAY) fail($sformatf("s_axil_rresp is %b with no read response", rresp_s));
+
+      if (s_axil_awvalid && awready_s) begin
+        aw_count++;
+        write_addresses.push_back(s_axil_awaddr);
+      end
       if (s_axil_wvalid && wready_s) w_count++;
-      if (bvalid_s && s_axil_bready) b_count++;
-      if (s_axil_arvalid && arready_s) ar_count++;
-      if (rvalid_s && s_axil_rready) r_count++;
+      if (bvalid_s && s_axil_bready) begin
+        b_count++;
+        void'(write_addresses.pop_front());
+      end
+      if (s_axil_arvalid && arready_s) begin
+        ar_count++;
+        read_addresses.push_back(s_axil_araddr);
+      end
+      if (rvalid_s && s_axil_rready) begin
+        r_count++;
+        void'(read_addresses.pop_front());
+      end
       held_bvalid = bvalid_s && !s_axil_bready;
       held_bresp = bresp_s;
       held_rvalid = rvalid_s && !s_axil_rready;
@@ -519,6 +566,9 @@
 
   // AXI4-Lite master on the bench's cfg_clk
   int unsigned read_cycle;
+  int unsigned response_hold = 0;
+  logic [1:0] write_response;
+  logic [1:0] read_response;
   int unsigned start_cycle;
   real start_time;
 
@@ -552,6 +602,7 @@
       w_delay = next_random(axil_random) % 3;
       b_delay = next_random(axil_random) % 3;
     end
+    if (response_hold != 0) b_delay = response_hold;
     aw_done = 1'b0;
     w_done = 1'b0;
     edge_index = 0;
@@ -590,7 +641,10 @@
     forever begin
       s_axil_bready = edge_index >= b_delay;
       @(posedge cfg_clk);
-      if (s_axil_bready && bvalid_s) break;
+      if (s_axil_bready && bvalid_s) begin
+        write_response = bresp_s;
+        break;
+      end
       edge_index++;
       if (edge_index > 64) fail($sformatf("no response to the write to 0x%03h", address));
       #(drive_ns);
@@ -612,6 +666,7 @@
       ar_delay = next_random(axil_random) % 2;
       r_delay = next_random(axil_random) % 3;
     end
+    if (response_hold != 0) r_delay = response_hold;
 
     // Address
     edge_index = 0;
@@ -642,6 +697,7 @@
       @(posedge cfg_clk);
       if (s_axil_rready && rvalid_s) begin
         data = rdata_s;
+        read_response = rresp_s;
         break;
       end
       edge_index++;
@@ -816,6 +872,17 @@
     end
   endtask
 
+  // Read a case folder's script and streams
+  task automatic load_case();
+    check_input({case_folder, "/script.hex"});
+    check_input({case_folder, "/stream_in.hex"});
+    check_input({case_folder, "/stream_out.hex"});
+    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = '0;
+    $readmemh({case_folder, "/script.hex"}, script_mem);
+    $readmemh({case_folder, "/stream_in.hex"}, stream_in_mem);
+    $readmemh({case_folder, "/stream_out.hex"}, stream_out_mem);
+  endtask
+
   initial begin
     logic [127:0] command;
     logic [7:0] op;
@@ -831,9 +898,12 @@
       test_name = "";
     end
     if ($value$plusargs("seed=%d", seed)) begin
-      case_folder = $sformatf("build/qpa_13/src/tests/cases/%s_%0d", test_name, seed);
+      case_folder = $sformatf("build/qpa_14/src/tests/cases/%s_%0d", test_name, seed);
     end else begin
-      case_folder = $sformatf("build/qpa_13/src/tests/cases/%s", test_name);
+      case_folder = $sformatf("build/qpa_14/src/tests/cases/%s", test_name);
+    end
+    if (!$value$plusargs("then=%s", next_name)) begin
+      next_name = "";
     end
     void'($value$plusargs("phase=%d", start_phase));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -852,13 +922,7 @@
 
     // Load the run's inputs
     if (test_name == "") fail("no +test= given");
-    check_input({case_folder, "/script.hex"});
-    check_input({case_folder, "/stream_in.hex"});
-    check_input({case_folder, "/stream_out.hex"});
-    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = '0;
-    $readmemh({case_folder, "/script.hex"}, script_mem);
-    $readmemh({case_folder, "/stream_in.hex"}, stream_in_mem);
-    $readmemh({case_folder, "/stream_out.hex"}, stream_out_mem);
+    load_case();
     $display("cycle 0: run %s from %s, phase %0d, period %0.3f ns", test_name, case_folder, start_phase, period_ns);
 
     // Both resets from the start, asserted just after time zero
@@ -881,10 +945,31 @@
           wait_sink(sink_limit, 200000);
           repeat (64) @(posedge core_clk);
           if (sink_ptr != sink_limit) fail("extra output beats at the end");
-          if (stream_beats == 0 && axil_accesses == 0) fail("no stream beat and no AXI4-Lite access in the whole run");
+          if (next_name == "" && stream_beats == 0 && axil_accesses == 0) fail("no stream beat and no AXI4-Lite access in the whole run");
           $display("cycle %0d: %0d beats in, %0d beats out", cycle, source_ptr, sink_ptr);
-          $display("BENCH PASS");
-          $finish;
+          if (next_name == "") begin
+            $display("BENCH PASS");
+            $finish;
+          end
+
+          // Go on with the +then case, from both resets as at time zero
+          if (scan_mode) fail("script error: +then case reached in the test mode");
+          test_name = next_name;
+          next_name = "";
+          case_folder = $sformatf("build/qpa_14/src/tests/cases/%s", test_name);
+          load_case();
+          $display("cycle %0d: run %s from %s", cycle, test_name, case_folder);
+          @(negedge core_clk);
+          source_ptr = 0;
+          source_limit = 0;
+          source_resume = 0;
+          sink_ptr = 0;
+          sink_limit = 0;
+          sink_resume = 0;
+          watchdog_cycles = 200000 + cycle;
+          core_rst_n = 1'b0;
+          cfg_rst_n = 1'b0;
+          line = 0;
         end
         OP_NOTE_PART: begin
           add_note_text(command[119:0]);
@@ -918,6 +1003,23 @@
         OP_READ: begin
           check_read(a[11:0], b, c);
         end
+        OP_WRITE_RESPONSE: begin
+          response_hold = d;
+          axil_write(a[11:0], b, 1'b1);
+          response_hold = 0;
+          if (write_response !== c[1:0]) begin
+            fail($sformatf("write to 0x%03h answered %b, expected %b", a[11:0], write_response, c[1:0]));
+          end
+        end
+        OP_READ_RESPONSE: begin
+          response_hold = d;
+          axil_read(a[11:0], data, 1'b1);
+          response_hold = 0;
+          if (data !== b) fail($sformatf("register 0x%03h reads %08h, expected %08h", a[11:0], data, b));
+          if (read_response !== c[1:0]) begin
+            fail($sformatf("read of 0x%03h answered %b, expected %b", a[11:0], read_response, c[1:0]));
+          end
+        end
         OP_READ_RANGE: begin
           axil_read(a[11:0], data, 1'b1);
           if (data < b || data > c) fail($sformatf("register 0x%03h reads %0d, expected %0d to %0d", a[11:0], data, b, c));
diff -ruN a/tests/cases/backpressure_3/script.hex b/tests/cases/backpressure_3/script.hex
--- a/tests/cases/backpressure_3/script.hex	2026-12-21 23:53:06.941168862 +0000
+++ b/tests/cases/backpressure_3/script.hex	2026-12-21 23:54:17.568844690 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/cfg_reset/script.hex b/tests/cases/cfg_reset/script.hex
--- a/tests/cases/cfg_reset/script.hex	2026-12-21 23:53:06.941581205 +0000
+++ b/tests/cases/cfg_reset/script.hex	2026-12-21 23:54:17.956840759 +0000
@@ -6,7 +6,7 @@
 030000000000001e0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -78,7 +78,7 @@
 0f000000000000000000000000000000
 030000000000000a0000000000000000
 0f000001000000000000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0900000c0000004f0000000000000000
 09000010000000010000000000000000
 09000014000000090000000000000000
diff -ruN a/tests/cases/core_reset/script.hex b/tests/cases/core_reset/script.hex
--- a/tests/cases/core_reset/script.hex	2026-12-21 23:53:06.941908479 +0000
+++ b/tests/cases/core_reset/script.hex	2026-12-21 23:54:17.853494217 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -50,7 +50,7 @@
 0e000000000001e3000000d200000000
 03000000000000060000000000000000
 0a00000800000008ffffffff00000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000c0000002dffffffff00000000
 0a00002000000000ffffffff00000000
 0a00002400000000ffffffff00000000
diff -ruN a/tests/cases/corners/script.hex b/tests/cases/corners/script.hex
--- a/tests/cases/corners/script.hex	2026-12-21 23:53:06.942224101 +0000
+++ b/tests/cases/corners/script.hex	2026-12-21 23:54:17.418442849 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/counters/script.hex b/tests/cases/counters/script.hex
--- a/tests/cases/counters/script.hex	2026-12-21 23:53:06.942729659 +0000
+++ b/tests/cases/counters/script.hex	2026-12-21 23:54:18.928820781 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -46,7 +46,7 @@
 09000ffcffffffff0000000000000000
 0a000ffc00000000ffffffff00000000
 0900000000000ff00000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0900000800000ff00000000000000000
 0a00000800000000ffffffff00000000
 0900002000000ff00000000000000000
@@ -74,7 +74,7 @@
 0a00000c000000a5ffffffff00000000
 0a00001400000155ffffffff00000000
 0a000018000001ffffffffff00000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
diff -ruN a/tests/cases/random_1/script.hex b/tests/cases/random_1/script.hex
--- a/tests/cases/random_1/script.hex	2026-12-21 23:53:06.943333802 +0000
+++ b/tests/cases/random_1/script.hex	2026-12-21 23:54:19.237808804 +0000
@@ -6,7 +6,7 @@
 03000000000000080000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/random_2/script.hex b/tests/cases/random_2/script.hex
--- a/tests/cases/random_2/script.hex	2026-12-21 23:53:06.944104327 +0000
+++ b/tests/cases/random_2/script.hex	2026-12-21 23:54:19.434549031 +0000
@@ -6,7 +6,7 @@
 03000000000000090000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/reset_order/script.hex b/tests/cases/reset_order/script.hex
--- a/tests/cases/reset_order/script.hex	2026-12-21 23:53:06.944769164 +0000
+++ b/tests/cases/reset_order/script.hex	2026-12-21 23:54:17.732968236 +0000
@@ -10,7 +10,7 @@
 0f000001000000000000000000000000
 04000000000000520000000000000000
 09000014000000000000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 05000000000000520000000000000000
 03000000000000080000000000000000
 0a00000800005500ffffffff00000000
@@ -96,7 +96,7 @@
 03000000000000060000000000000000
 04000000000002460000000000000000
 0e000003000000000000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 05000000000002460000000000000000
 03000000000000080000000000000000
 0a00000800001100ffffffff00000000
diff -ruN a/tests/cases/responses/script.hex b/tests/cases/responses/script.hex
--- a/tests/cases/responses/script.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/responses/script.hex	2026-12-21 23:54:18.930168529 +0000
@@ -0,0 +1,118 @@
+// Generated by tb/make_cases.py. Do not edit. Run responses: one command a line, operation in the top byte.
+11000000000000640000000000000000
+1400000000004e200000000000000000
+030000000000000a0000000000000000
+0e000001000000000000000000000000
+030000000000000c0000000000000000
+0f000001000000000000000000000000
+030000000000000c0000000000000000
+0a0000005150030effffffff00000000
+0a00000800000000ffffffff00000000
+0a00000c00000000ffffffff00000000
+0a00001000000000ffffffff00000000
+0a00001400000000ffffffff00000000
+0a00001800000000ffffffff00000000
+0a00002000000000ffffffff00000000
+0a00002400000000ffffffff00000000
+0a00002800000000ffffffff00000000
+0a00002c00000000ffffffff00000000
+026c6973746564207265676973746572
+01730000000000000000000000000000
+18000000ffffffff0000000000000000
+190000005150030e0000000000000000
+180000040000001e0000000000000000
+19000004000000000000000000000000
+18000008ffffffff0000000000000000
+19000008000000000000000000000000
+1800000c000000a50000000000000000
+1900000c000000a50000000000000000
+1800001000005a5a0000000000000000
+1900001000005a5a0000000000000000
+180000140000015a0000000000000000
+190000140000015a0000000000000000
+18000018000000a50000000000000000
+19000018000000a50000000000000000
+18000020ffffffff0000000000000000
+19000020000000000000000000000000
+18000024ffffffff0000000000000000
+19000024000000000000000000000000
+18000028ffffffff0000000000000000
+19000028000000000000000000000000
+1800002cffffffff0000000000000000
+1900002c000000000000000000000000
+02756e6c697374656420616464726573
+01736573000000000000000000000000
+1800001cffffffff0000000200000000
+1900001c000000000000000200000000
+18000030ffffffff0000000200000000
+19000030000000000000000200000000
+18000800ffffffff0000000200000000
+19000800000000000000000200000000
+18000ffcffffffff0000000200000000
+19000ffc000000000000000200000000
+18000001ffffffff0000000200000000
+19000001000000000000000200000000
+18000002ffffffff0000000200000000
+19000002000000000000000200000000
+18000003ffffffff0000000200000000
+19000003000000000000000200000000
+18000005ffffffff0000000200000000
+19000005000000000000000200000000
+1800000dffffffff0000000200000000
+1900000d000000000000000200000000
+18000044ffffffff0000000200000000
+19000044000000000000000200000000
+1800008cffffffff0000000200000000
+1900008c000000000000000200000000
+18000110ffffffff0000000200000000
+19000110000000000000000200000000
+18000214ffffffff0000000200000000
+19000214000000000000000200000000
+18000418ffffffff0000000200000000
+19000418000000000000000200000000
+18000804ffffffff0000000200000000
+19000804000000000000000200000000
+1800080cffffffff0000000200000000
+1900080c000000000000000200000000
+1900000c000000a50000000000000000
+1900001000005a5a0000000000000000
+190000140000015a0000000000000000
+19000018000000a50000000000000000
+0a00000800000000ffffffff00000000
+01726573706f6e7365732068656c6400
+18000800ffffffff0000000200000008
+18000010000000330000000000000008
+18000030ffffffff0000000200000003
+19000ffc000000000000000200000008
+19000010000000330000000000000008
+1900001c000000000000000200000003
+190000005150030e0000000000000000
+13000030ffffffff0000000000000000
+19000010000000330000000000000000
+01666972737420616363657373657300
+0f000000000000000000000000000000
+030000000000000a0000000000000000
+0f000001000000000000000000000000
+1800001cffffffff0000000200000000
+19000010000000000000000000000000
+0f000000000000000000000000000000
+030000000000000a0000000000000000
+0f000001000000000000000000000000
+19000002000000000000000200000000
+18000014000001ff0000000000000000
+0272657365742077697468206572726f
+0172732077616974696e670000000000
+12000ffcffffffff0000000000000000
+12000030000000000000000100000000
+03000000000000100000000000000000
+0f000000000000000000000000000000
+030000000000000a0000000000000000
+0f000001000000000000000000000000
+030000000000000c0000000000000000
+190000005150030e0000000000000000
+1900000c000000000000000000000000
+19000010000000000000000000000000
+19000014000000000000000000000000
+19000018000000000000000000000000
+0a00000800000000ffffffff00000000
+00000000000000000000000000000000
diff -ruN a/tests/cases/responses/stream_in.hex b/tests/cases/responses/stream_in.hex
--- a/tests/cases/responses/stream_in.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/responses/stream_in.hex	2026-12-21 23:54:18.930277253 +0000
@@ -0,0 +1 @@
+// Generated by tb/make_cases.py. Do not edit. Run responses: stream input beats, tlast above tdata.
diff -ruN a/tests/cases/responses/stream_out.hex b/tests/cases/responses/stream_out.hex
--- a/tests/cases/responses/stream_out.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/responses/stream_out.hex	2026-12-21 23:54:18.930410272 +0000
@@ -0,0 +1 @@
+// Generated by tb/make_cases.py. Do not edit. Run responses: expected stream output beats, tlast above tdata.
diff -ruN a/tests/cases/reuse/script.hex b/tests/cases/reuse/script.hex
--- a/tests/cases/reuse/script.hex	2026-12-21 23:53:06.945126404 +0000
+++ b/tests/cases/reuse/script.hex	2026-12-21 23:54:17.693092391 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/spacing/script.hex b/tests/cases/spacing/script.hex
--- a/tests/cases/spacing/script.hex	2026-12-21 23:53:06.945708786 +0000
+++ b/tests/cases/spacing/script.hex	2026-12-21 23:54:19.030377446 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/start/script.hex b/tests/cases/start/script.hex
--- a/tests/cases/start/script.hex	2026-12-21 23:53:06.946084501 +0000
+++ b/tests/cases/start/script.hex	2026-12-21 23:54:18.302266769 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/cases/workload/script.hex b/tests/cases/workload/script.hex
--- a/tests/cases/workload/script.hex	2026-12-21 23:53:06.946421933 +0000
+++ b/tests/cases/workload/script.hex	2026-12-21 23:54:17.119636011 +0000
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150020effffffff00000000
+0a0000005150030effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff -ruN a/tests/model/run_tests.py b/tests/model/run_tests.py
--- a/tests/model/run_tests.py	2026-12-21 23:53:06.947004276 +0000
+++ b/tests/model/run_tests.py	2026-12-21 23:53:52.706443628 +0000
@@ -519,7 +519,7 @@
     array.configure(loop_last=2, broadcast_base=510, broadcast_stride=3)
     result = array.run(0, 0)
     expect(result.results, [value(3)] * 6 + [value(6)] * 6 + [value(9)] * 6, "offsets 510, 1, 4")
-    expect(array.read_register(qpa.ID), 0x51500206, "ID")
+    expect(array.read_register(qpa.ID), 0x51500306, "ID")
 
 
 @test
@@ -659,6 +659,30 @@
 
 
 @test
+def register_responses():
+    array = qpa.Array(elements=14)
+    for address in qpa.REGISTERS:
+        expect(qpa.response(address), qpa.OKAY, "listed 0x%03x" % address)
+    for address in (0x001, 0x002, 0x003, 0x005, 0x01C, 0x030, 0x040, 0x800, 0xFFC):
+        expect(qpa.response(address), qpa.SLVERR, "unlisted 0x%03x" % address)
+
+    # Unlisted writes change nothing and unlisted reads return 0
+    array.configure(program_last=0x12, loop_last=0x3456, broadcast_base=0x78, broadcast_stride=0x9A)
+    for address in (0x005, 0x00D, 0x01C, 0x80C, 0xFFC):
+        expect(array.write_register(address, 0xFFFFFFFF), qpa.SLVERR, "write 0x%03x" % address)
+        expect(array.read_register(address), 0, "read 0x%03x" % address)
+    expect([array.read_register(address) for address in qpa.CONFIG_MASKS], [0x12, 0x3456, 0x78, 0x9A],
+           "configuration after unlisted writes")
+    expect(array.status(), 0, "no start from an unlisted write")
+
+    # Read-only registers and COMMAND answer OKAY
+    expect(array.write_register(qpa.ID, 0), qpa.OKAY, "write ID")
+    expect(array.write_register(qpa.COMMAND, 0x1E), qpa.OKAY, "write COMMAND without start")
+    expect(array.read_register(qpa.COMMAND), 0, "read COMMAND")
+    expect(array.read_register(qpa.ID), 0x5150030E, "ID of 14 elements")
+
+
+@test
 def core_reset():
     array = loaded_array([word(op0="move", a_bc=1, wd0=0), *nops(7), word(rload=1, rc=0)], elements=6)
     expect(array.run(0, 0).results, [value(0)] * 6, "before reset")
