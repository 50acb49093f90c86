Release 1.1: the model, the testbench's case folder and the cases for ID revision 1

The cases are written by tb/make_cases.py from the patched model.

diff --git a/model/array.py b/model/array.py
index d2aac8b..33fb398 100644
--- a/model/array.py
+++ b/model/array.py
@@ -16,6 +16,9 @@ MASK_64 = (1 << 64) - 1
 MASK_128 = (1 << 128) - 1
 COUNTER_MAX = (1 << 32) - 1
 
+# Revision in ID bits 15:8, 1 for release 1.1
+REVISION = 0x01
+
 # Control register addresses
 ID = 0x000
 COMMAND = 0x004
@@ -162,7 +165,7 @@ class Array:
     def read_register(self, address):
         """Register value, or None for the cycle counters, which depend on timing."""
         if address == ID:
-            return 0x51500000 | self.elements
+            return 0x51500000 | REVISION << 8 | self.elements
         if address == STATUS:
             return self.status()
         if address in CONFIG_MASKS:
diff --git a/tests/cases/backpressure_3/script.hex b/tests/cases/backpressure_3/script.hex
index 0d5a520..b6b1507 100644
--- a/tests/cases/backpressure_3/script.hex
+++ b/tests/cases/backpressure_3/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/cfg_reset/script.hex b/tests/cases/cfg_reset/script.hex
index c67d415..843c023 100644
--- a/tests/cases/cfg_reset/script.hex
+++ b/tests/cases/cfg_reset/script.hex
@@ -6,7 +6,7 @@
 030000000000001e0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -78,7 +78,7 @@
 0f000000000000000000000000000000
 030000000000000a0000000000000000
 0f000001000000000000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0900000c0000004f0000000000000000
 09000010000000010000000000000000
 09000014000000090000000000000000
diff --git a/tests/cases/core_reset/script.hex b/tests/cases/core_reset/script.hex
index 2d5bfe5..446dcd0 100644
--- a/tests/cases/core_reset/script.hex
+++ b/tests/cases/core_reset/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -50,7 +50,7 @@
 0e000000000001e3000000d200000000
 03000000000000060000000000000000
 0a00000800000008ffffffff00000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000c0000002dffffffff00000000
 0a00002000000000ffffffff00000000
 0a00002400000000ffffffff00000000
diff --git a/tests/cases/corners/script.hex b/tests/cases/corners/script.hex
index 2bbd96b..c2ee262 100644
--- a/tests/cases/corners/script.hex
+++ b/tests/cases/corners/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/counters/script.hex b/tests/cases/counters/script.hex
index d3710f0..0246940 100644
--- a/tests/cases/counters/script.hex
+++ b/tests/cases/counters/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
@@ -46,7 +46,7 @@
 09000ffcffffffff0000000000000000
 0a000ffc00000000ffffffff00000000
 0900000000000ff00000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0900000800000ff00000000000000000
 0a00000800000000ffffffff00000000
 0900002000000ff00000000000000000
@@ -74,7 +74,7 @@
 0a00000c000000a5ffffffff00000000
 0a00001400000155ffffffff00000000
 0a000018000001ffffffffff00000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
diff --git a/tests/cases/random_1/script.hex b/tests/cases/random_1/script.hex
index 36fd2f0..4052f8c 100644
--- a/tests/cases/random_1/script.hex
+++ b/tests/cases/random_1/script.hex
@@ -6,7 +6,7 @@
 03000000000000080000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/random_2/script.hex b/tests/cases/random_2/script.hex
index f097b90..decd1f8 100644
--- a/tests/cases/random_2/script.hex
+++ b/tests/cases/random_2/script.hex
@@ -6,7 +6,7 @@
 03000000000000090000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/reset_order/script.hex b/tests/cases/reset_order/script.hex
index 7fd15fe..6384666 100644
--- a/tests/cases/reset_order/script.hex
+++ b/tests/cases/reset_order/script.hex
@@ -10,7 +10,7 @@
 0f000001000000000000000000000000
 04000000000000520000000000000000
 09000014000000000000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 05000000000000520000000000000000
 03000000000000080000000000000000
 0a00000800005500ffffffff00000000
@@ -96,7 +96,7 @@
 03000000000000060000000000000000
 04000000000002460000000000000000
 0e000003000000000000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 05000000000002460000000000000000
 03000000000000080000000000000000
 0a00000800001100ffffffff00000000
diff --git a/tests/cases/reuse/script.hex b/tests/cases/reuse/script.hex
index a721bdd..d86c355 100644
--- a/tests/cases/reuse/script.hex
+++ b/tests/cases/reuse/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/spacing/script.hex b/tests/cases/spacing/script.hex
index 5ce72fa..d94b0f5 100644
--- a/tests/cases/spacing/script.hex
+++ b/tests/cases/spacing/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0e000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/start/script.hex b/tests/cases/start/script.hex
index 41d66d3..3debca0 100644
--- a/tests/cases/start/script.hex
+++ b/tests/cases/start/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/cases/workload/script.hex b/tests/cases/workload/script.hex
index e1d12ee..2e3bd8e 100644
--- a/tests/cases/workload/script.hex
+++ b/tests/cases/workload/script.hex
@@ -6,7 +6,7 @@
 030000000000000c0000000000000000
 0f000001000000000000000000000000
 030000000000000c0000000000000000
-0a0000005150000effffffff00000000
+0a0000005150010effffffff00000000
 0a00000800000000ffffffff00000000
 0a00000c00000000ffffffff00000000
 0a00001000000000ffffffff00000000
diff --git a/tests/model/run_tests.py b/tests/model/run_tests.py
index 886de61..391a5b4 100644
--- a/tests/model/run_tests.py
+++ b/tests/model/run_tests.py
@@ -519,7 +519,7 @@ def passes_and_broadcast_offsets():
     array.configure(loop_last=2, broadcast_base=510, broadcast_stride=3)
     result = array.run(0, 0)
     expect(result.results, [value(3)] * 6 + [value(6)] * 6 + [value(9)] * 6, "offsets 510, 1, 4")
-    expect(array.read_register(qpa.ID), 0x51500006, "ID")
+    expect(array.read_register(qpa.ID), 0x51500106, "ID")
 
 
 @test
diff --git a/tb/qpa_array_tb.sv b/tb/qpa_array_tb.sv
index 0851ea4..16fbe07 100644
--- a/tb/qpa_array_tb.sv
+++ b/tb/qpa_array_tb.sv
@@ -810,9 +810,9 @@ module qpa_array_tb;
       test_name = "";
     end
     if ($value$plusargs("seed=%d", seed)) begin
-      case_folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
+      case_folder = $sformatf("build/qpa_array_eco/src/tests/cases/%s_%0d", test_name, seed);
     end else begin
-      case_folder = $sformatf("tests/cases/%s", test_name);
+      case_folder = $sformatf("build/qpa_array_eco/src/tests/cases/%s", test_name);
     end
     void'($value$plusargs("phase=%d", start_phase));
     void'($value$plusargs("period_ns=%f", period_ns));
