diff -ru a/rtl/rbf_aperture.sv b/rtl/rbf_aperture.sv
--- a/rtl/rbf_aperture.sv	2026-12-22 15:23:45.571734985 +0000
+++ b/rtl/rbf_aperture.sv	2026-12-22 15:23:45.720102616 +0000
@@ -513,6 +513,7 @@
   rbf_window_ram u_window_ram (
     .clk        (clk),
     .enable     (ram_enable),
+    .test_enable (test_enable),
     .write      (access_write),
     .address    (ram_address),
     .write_data (merged_word),
diff -ru a/rtl/rbf_bank_ram.sv b/rtl/rbf_bank_ram.sv
--- a/rtl/rbf_bank_ram.sv	2026-12-22 15:23:45.571838860 +0000
+++ b/rtl/rbf_bank_ram.sv	2026-12-22 15:23:45.719684405 +0000
@@ -2,14 +2,24 @@
 module rbf_bank_ram (
   input  logic        clk,
   input  logic        enable,
+  input  logic        test_enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [63:0] write_data,
   output logic [63:0] read_data
 );
 
+  logic gated_clk;
+
+  rbf_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ru a/rtl/rbf_lane.sv b/rtl/rbf_lane.sv
--- a/rtl/rbf_lane.sv	2026-12-22 15:23:45.572060158 +0000
+++ b/rtl/rbf_lane.sv	2026-12-22 15:23:45.719971522 +0000
@@ -346,6 +346,7 @@
   rbf_bank_ram u_bank (
     .clk        (clk),
     .enable     (bank_enable),
+    .test_enable (test_enable),
     .write      (bank_write),
     .address    (bank_address),
     .write_data ({4'b0000, bank_samples}),
diff -ru a/rtl/rbf_window_ram.sv b/rtl/rbf_window_ram.sv
--- a/rtl/rbf_window_ram.sv	2026-12-22 15:23:45.572355386 +0000
+++ b/rtl/rbf_window_ram.sv	2026-12-22 15:23:45.719853501 +0000
@@ -2,14 +2,24 @@
 module rbf_window_ram (
   input  logic        clk,
   input  logic        enable,
+  input  logic        test_enable,
   input  logic        write,
   input  logic [5:0]  address,
   input  logic [27:0] write_data,
   output logic [27:0] read_data
 );
 
+  logic gated_clk;
+
+  rbf_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_64x28 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
