diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "cubeb_trk",
   "files": [
     "rtl/cubeb_clock_gate.sv",
+    "rtl/cubeb_revision.sv",
     "rtl/cubeb_sync.sv",
     "rtl/cubeb_reset_sync.sv",
     "rtl/cubeb_sram_512x64.sv",
diff -ruN a/rtl/cubeb_registers.sv b/rtl/cubeb_registers.sv
--- a/rtl/cubeb_registers.sv
+++ b/rtl/cubeb_registers.sv
@@ -74,6 +74,10 @@
   localparam int GROUPS = 48 / LANES;
   localparam logic [31:0] ID_VALUE = 32'hCB7B_0000 + 32'(256 * LANES) + 32'd1;
 
+  // Bits 7:0 of ID, the revision, each from its own pair of tie cells, so that
+  // a metal-only change can set them
+  localparam logic [7:0] REVISION = 8'h01;
+
   localparam logic [15:0] ADDR_ID          = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
   localparam logic [15:0] ADDR_CAPTURE     = 16'h0002;
@@ -117,6 +121,14 @@
   logic reg_readable;
   logic reg_writable;
   logic [31:0] reg_value;
+  logic [7:0]  revision;
+
+  cubeb_revision #(
+    .REVISION (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   logic        request_clk;
   logic        config_clk;
 
@@ -139,7 +151,7 @@
     reg_value    = '0;
     case (creq_addr)
       ADDR_ID: begin
-        reg_value    = ID_VALUE;
+        reg_value    = {ID_VALUE[31:8], revision};
         reg_writable = 1'b0;
       end
       ADDR_CONTROL:
diff -ruN a/rtl/cubeb_revision.sv b/rtl/cubeb_revision.sv
--- a/rtl/cubeb_revision.sv
+++ b/rtl/cubeb_revision.sv
@@ -0,0 +1,25 @@
+// Metal-programmable revision field
+//
+// Each bit of the revision comes from its own pair of kit tie cells. The bit's
+// value is taken from one cell of the pair and the other cell drives nothing,
+// so that a later revision moves the bit's one connection from one cell of the
+// pair to the other in metal alone. Synthesis and layout keep both cells of
+// every pair and the eight nets.
+
+module cubeb_revision #(
+  parameter logic [7:0] REVISION = 8'h01
+) (
+  output logic [7:0] revision
+);
+
+  for (genvar b = 0; b < 8; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) sg13g2_tiehi u_high (.L_HI (high));
+    (* keep *) sg13g2_tielo u_low  (.L_LO (low));
+
+    assign revision[b] = REVISION[b] ? high : low;
+  end
+
+endmodule
