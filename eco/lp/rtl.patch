diff -ruN a/rtl/pe_tile.sv b/rtl/pe_tile.sv
--- a/rtl/pe_tile.sv	2026-12-22 20:24:09.699876427 +0000
+++ b/rtl/pe_tile.sv	2026-12-22 20:24:09.869586456 +0000
@@ -301,6 +301,7 @@
 
   sram_256x64 u_cmem0 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (cmem_enable[0]),
     .write     (cmem_write),
     .address   (cmem_address),
@@ -310,6 +311,7 @@
 
   sram_256x64 u_cmem1 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (cmem_enable[1]),
     .write     (cmem_write),
     .address   (cmem_address),
@@ -408,6 +410,7 @@
 
   sram_256x32 u_omem0 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (omem_enable[0]),
     .write     (omem_write[0]),
     .address   (omem_address[0]),
@@ -417,6 +420,7 @@
 
   sram_256x32 u_omem1 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (omem_enable[1]),
     .write     (omem_write[1]),
     .address   (omem_address[1]),
@@ -426,6 +430,7 @@
 
   sram_256x32 u_omem2 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (omem_enable[2]),
     .write     (omem_write[2]),
     .address   (omem_address[2]),
@@ -435,6 +440,7 @@
 
   sram_256x32 u_omem3 (
     .clk       (clk),
+    .test_enable(scan_en),
     .enable    (omem_enable[3]),
     .write     (omem_write[3]),
     .address   (omem_address[3]),
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv	2026-12-22 20:24:09.699736374 +0000
+++ b/rtl/sram_256x32.sv	2026-12-22 20:24:09.868496191 +0000
@@ -1,6 +1,10 @@
 // Operand bank macro wrapper
+// The macro's clock runs only in the cycles that access it: its clock gate
+// opens on the access enable of the cycle, and on the test enable in scan
+// shift. Between accesses the macro sees no edge and its read data hold.
 module sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +12,17 @@
   output logic [31:0] read_data
 );
 
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clk  (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
diff -ruN a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv	2026-12-22 20:24:09.699814230 +0000
+++ b/rtl/sram_256x64.sv	2026-12-22 20:24:09.868715783 +0000
@@ -1,6 +1,10 @@
 // Control store macro wrapper
+// The macro's clock runs only in the cycles that access it: its clock gate
+// opens on the access enable of the cycle, and on the test enable in scan
+// shift. Between accesses the macro sees no edge and its read data hold.
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +12,17 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clk  (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
