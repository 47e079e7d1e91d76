diff -ruN a/rtl/cubeb_registers.sv b/rtl/cubeb_registers.sv
--- a/rtl/cubeb_registers.sv
+++ b/rtl/cubeb_registers.sv
@@ -76,7 +76,7 @@
 
   // Bits 7:0 of ID, the revision, each from its own pair of tie cells, so that
   // a metal-only change can set them
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam logic [15:0] ADDR_ID          = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
@@ -122,6 +122,7 @@
   logic reg_writable;
   logic [31:0] reg_value;
   logic [7:0]  revision;
+  logic        status_running;
 
   cubeb_revision #(
     .REVISION (REVISION)
@@ -145,6 +146,10 @@
   assign start_request = creq && creq_write && (creq_addr == ADDR_CONTROL) && creq_wdata[0];
   assign status_clear  = creq && creq_write && (creq_addr == ADDR_STATUS);
 
+  // Keep RUNNING set in the cycle between the fall of running and the rise of
+  // DONE, where the done pulse stands
+  assign status_running = running | done;
+
   always_comb begin
     reg_readable = 1'b1;
     reg_writable = 1'b1;
@@ -160,7 +165,7 @@
         reg_value = {24'd0, newest_half, complete_avail, half1_state, half0_state, 1'b0, arm};
       ADDR_STATUS:
         reg_value = {26'd0, status_edge_high, status_edge_low, status_short, status_overrun,
-                     status_done, running};
+                     status_done, status_running};
       ADDR_STALL:
         reg_value = {stall_seed, stall_density, 7'd0, stall_enable};
       ADDR_CARR_FREQ:  reg_value = carr_freq;
