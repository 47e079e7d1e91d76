diff --git a/rtl/cubeb_sram_256x16.sv b/rtl/cubeb_sram_256x16.sv
--- a/rtl/cubeb_sram_256x16.sv
+++ b/rtl/cubeb_sram_256x16.sv
@@ -3,6 +3,7 @@
 module cubeb_sram_256x16 (
   input  logic        clk,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        hold,
   input  logic        read,
   input  logic        write,
@@ -13,6 +14,9 @@
 
   logic        enable;
   logic [15:0] dout;
+  logic        read_waiting;
+  logic        load;
+  logic        read_clk;
 
   assign enable = (read | write) & ~scan_mode;
 
@@ -38,9 +42,25 @@
 
   // Register the read data at the pins
   // The macro output holds until its next read, so a read result kept back
-  // by hold is still there on the first free cycle.
+  // by hold is still there on the first free cycle. No read is issued in a
+  // held cycle, so the register loads only in the first cycle without hold
+  // after a read, and its clock runs only then; in every other cycle it
+  // already holds the macro's output.
   always_ff @(posedge clk) begin
-    if (!hold) begin
+    read_waiting <= read | (read_waiting & hold);
+  end
+
+  assign load = read_waiting & ~hold;
+
+  cubeb_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (load),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    if (load) begin
       rdata <= dout;
     end
   end
diff --git a/rtl/cubeb_sram_512x64.sv b/rtl/cubeb_sram_512x64.sv
--- a/rtl/cubeb_sram_512x64.sv
+++ b/rtl/cubeb_sram_512x64.sv
@@ -3,6 +3,7 @@
 module cubeb_sram_512x64 (
   input  logic        clk,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        hold,
   input  logic        read,
   input  logic        write,
@@ -14,6 +15,9 @@
 
   logic        enable;
   logic [63:0] dout;
+  logic        read_waiting;
+  logic        load;
+  logic        read_clk;
 
   assign enable = (read | write) & ~scan_mode;
 
@@ -39,9 +43,25 @@
 
   // Register the read data at the pins
   // The macro output holds until its next read, so a read result kept back
-  // by hold is still there on the first free cycle.
+  // by hold is still there on the first free cycle. No read is issued in a
+  // held cycle, so the register loads only in the first cycle without hold
+  // after a read, and its clock runs only then; in every other cycle it
+  // already holds the macro's output.
   always_ff @(posedge clk) begin
-    if (!hold) begin
+    read_waiting <= read | (read_waiting & hold);
+  end
+
+  assign load = read_waiting & ~hold;
+
+  cubeb_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (load),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    if (load) begin
       rdata <= dout;
     end
   end
diff --git a/rtl/cubeb_trk.sv b/rtl/cubeb_trk.sv
--- a/rtl/cubeb_trk.sv
+++ b/rtl/cubeb_trk.sv
@@ -568,6 +568,7 @@
   cubeb_sram_512x64 u_sample_ram0 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (stall_replay),
     .read      (sample_read[0]),
     .write     (sample_write[0]),
@@ -580,6 +581,7 @@
   cubeb_sram_512x64 u_sample_ram1 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (stall_replay),
     .read      (sample_read[1]),
     .write     (sample_write[1]),
@@ -592,6 +594,7 @@
   cubeb_sram_512x64 u_sample_ram2 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (stall_replay),
     .read      (sample_read[2]),
     .write     (sample_write[2]),
@@ -604,6 +607,7 @@
   cubeb_sram_512x64 u_sample_ram3 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (stall_replay),
     .read      (sample_read[3]),
     .write     (sample_write[3]),
@@ -642,6 +646,7 @@
   cubeb_sram_256x16 u_code_ram0 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (replay_owns[0] && stall_replay),
     .read      (code_read[0]),
     .write     (code_write[0]),
@@ -653,6 +658,7 @@
   cubeb_sram_256x16 u_code_ram1 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (replay_owns[1] && stall_replay),
     .read      (code_read[1]),
     .write     (code_write[1]),
@@ -666,6 +672,7 @@
   cubeb_sram_512x64 u_surface_ram0 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (surf_hold[0]),
     .read      (surf_read[0]),
     .write     (surf_write[0]),
@@ -678,6 +685,7 @@
   cubeb_sram_512x64 u_surface_ram1 (
     .clk       (core_clk),
     .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .hold      (surf_hold[1]),
     .read      (surf_read[1]),
     .write     (surf_write[1]),
