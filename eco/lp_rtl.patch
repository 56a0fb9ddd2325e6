diff -ruN a/rtl/pipe/lpm_chunk_level.sv b/rtl/pipe/lpm_chunk_level.sv
--- a/rtl/pipe/lpm_chunk_level.sv	2026-12-24 09:40:03.251063867 +0000
+++ b/rtl/pipe/lpm_chunk_level.sv	2026-12-24 10:04:35.642906984 +0000
@@ -54,8 +54,36 @@
   logic [127:0] high_data;
   logic [63:0]  bitmap_data;
 
+  // SRAM clock gates
+  // As for the tenant directory and level 16: each macro's 2.69 mW of clock
+  // power is spent only in cycles with its chip enable high.
+  logic low_clk;
+  logic high_clk;
+  logic bitmap_clk;
+
+  lpm_clock_gate u_low_clock_gate (
+    .clk         (clk),
+    .enable      (low_enable),
+    .test_enable (scan_en),
+    .gated_clk   (low_clk)
+  );
+
+  lpm_clock_gate u_high_clock_gate (
+    .clk         (clk),
+    .enable      (high_enable),
+    .test_enable (scan_en),
+    .gated_clk   (high_clk)
+  );
+
+  lpm_clock_gate u_bitmap_clock_gate (
+    .clk         (clk),
+    .enable      (bitmap_enable),
+    .test_enable (scan_en),
+    .gated_clk   (bitmap_clk)
+  );
+
   lpm_sram_256x128 u_entries_low (
-    .clk   (clk),
+    .clk   (low_clk),
     .ce    (low_enable),
     .we    (slot_write && !slot_address[0]),
     .addr  (entry_address),
@@ -64,7 +92,7 @@
   );
 
   lpm_sram_256x128 u_entries_high (
-    .clk   (clk),
+    .clk   (high_clk),
     .ce    (high_enable),
     .we    (slot_write && slot_address[0]),
     .addr  (entry_address),
@@ -73,7 +101,7 @@
   );
 
   lpm_sram_128x64 u_bitmap (
-    .clk   (clk),
+    .clk   (bitmap_clk),
     .ce    (bitmap_enable),
     .we    (slot_bitmap_write),
     .addr  (bitmap_address),
diff -ruN a/rtl/pipe/lpm_pipe.sv b/rtl/pipe/lpm_pipe.sv
--- a/rtl/pipe/lpm_pipe.sv	2026-12-24 09:40:03.251571339 +0000
+++ b/rtl/pipe/lpm_pipe.sv	2026-12-24 10:04:35.642641155 +0000
@@ -174,8 +174,31 @@
   logic [127:0] level16_data;
   // verilator lint_on UNUSEDSIGNAL
 
+  // SRAM clock gates
+  // A fakeram macro draws 2.69 mW of internal power at 1 GHz, one charge on
+  // every clock edge whether its chip enable is high or not, so each macro's
+  // clock now runs only in cycles with its chip enable high. A macro with the
+  // enable low neither reads nor writes and keeps its output, so nothing
+  // changes at the ports.
+  logic tenant_clk;
+  logic level16_clk;
+
+  lpm_clock_gate u_tenant_clock_gate (
+    .clk         (clk),
+    .enable      (tenant_enable),
+    .test_enable (scan_en),
+    .gated_clk   (tenant_clk)
+  );
+
+  lpm_clock_gate u_level16_clock_gate (
+    .clk         (clk),
+    .enable      (level16_enable),
+    .test_enable (scan_en),
+    .gated_clk   (level16_clk)
+  );
+
   lpm_sram_256x64 u_tenant_dir (
-    .clk   (clk),
+    .clk   (tenant_clk),
     .ce    (tenant_enable),
     .we    (upd0_write_tenant),
     .addr  (tenant_address),
@@ -184,7 +207,7 @@
   );
 
   lpm_sram_256x128 u_level16 (
-    .clk   (clk),
+    .clk   (level16_clk),
     .ce    (level16_enable),
     .we    (upd0_write_level16),
     .addr  (level16_address),
