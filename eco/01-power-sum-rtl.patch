diff --git a/rtl/cubeb_peak.sv b/rtl/cubeb_peak.sv
index b0bfc2a..919ae8a 100644
--- a/rtl/cubeb_peak.sv
+++ b/rtl/cubeb_peak.sv
@@ -40,7 +40,10 @@ module cubeb_peak (
   output logic [23:0] doppler_minus,
   output logic [23:0] doppler_plus,
   output logic [23:0] rate_minus,
-  output logic [23:0] rate_plus
+  output logic [23:0] rate_plus,
+
+  // sum of the searched powers
+  output logic [27:0] power_sum
 );
 
   // cross items in read order
@@ -203,6 +206,18 @@ module cubeb_peak (
     end
   end
 
+  // Add every searched power of the update. The sum is cleared at start and
+  // holds after the last slot until the next start.
+  always_ff @(posedge search_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      power_sum <= '0;
+    end else if (start) begin
+      power_sum <= '0;
+    end else if (power_search) begin
+      power_sum <= power_sum + 28'(power);
+    end
+  end
+
   // store each neighbour of the update maximum
   always_ff @(posedge search_clk) begin
     if (power_cross) begin
diff --git a/rtl/cubeb_registers.sv b/rtl/cubeb_registers.sv
index d315f80..52d2059 100644
--- a/rtl/cubeb_registers.sv
+++ b/rtl/cubeb_registers.sv
@@ -50,6 +50,7 @@ module cubeb_registers #(
   input  logic [4:0]  result_lane,
   input  logic [2:0]  result_rate_index,
   input  logic [3:0]  result_group,
+  input  logic [27:0] result_sum,
   input  logic        edge_low,
   input  logic        edge_high,
 
@@ -90,6 +91,7 @@ module cubeb_registers #(
   localparam logic [15:0] ADDR_RATE        = 16'h0012;
   localparam logic [15:0] ADDR_POWER       = 16'h0013;
   localparam logic [15:0] ADDR_PEAK        = 16'h0014;
+  localparam logic [15:0] ADDR_SUM         = 16'h0015;
 
   typedef enum logic [1:0] {IDLE, CODE_WAIT, SURFACE_WAIT} state_t;
 
@@ -176,6 +178,10 @@ module cubeb_registers #(
                         3'd0, result_bin};
         reg_writable = 1'b0;
       end
+      ADDR_SUM: begin
+        reg_value    = {4'd0, result_sum};
+        reg_writable = 1'b0;
+      end
       default: begin
         reg_readable = 1'b0;
         reg_writable = 1'b0;
diff --git a/rtl/cubeb_trk.sv b/rtl/cubeb_trk.sv
index 8812a3f..5dc0414 100644
--- a/rtl/cubeb_trk.sv
+++ b/rtl/cubeb_trk.sv
@@ -93,6 +93,7 @@ module cubeb_trk #(
   logic [15:0] result_doppler;
   logic [15:0] result_rate;
   logic [23:0] result_power;
+  logic [27:0] power_sum;
   logic [4:0]  result_bin;
   logic [4:0]  result_lane;
   logic [2:0]  result_rate_index;
@@ -178,6 +179,7 @@ module cubeb_trk #(
     .result_lane       (result_lane),
     .result_rate_index (result_rate_index),
     .result_group      (result_group),
+    .result_sum        (power_sum),
     .edge_low          (edge_low),
     .edge_high         (edge_high),
     .code_read         (host_code_read),
@@ -504,7 +506,8 @@ module cubeb_trk #(
     .doppler_minus (doppler_minus),
     .doppler_plus  (doppler_plus),
     .rate_minus    (rate_minus),
-    .rate_plus     (rate_plus)
+    .rate_plus     (rate_plus),
+    .power_sum     (power_sum)
   );
 
   cubeb_interp #(
