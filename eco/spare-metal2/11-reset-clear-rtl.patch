diff -ru a/rtl/cubeb_registers.sv b/rtl/cubeb_registers.sv
--- a/rtl/cubeb_registers.sv
+++ b/rtl/cubeb_registers.sv
@@ -214,8 +214,6 @@
     if (!rst_n) begin
       state           <= IDLE;
       code_wait_count <= '0;
-      code_read       <= '0;
-      code_write      <= '0;
       host_surf_read  <= 1'b0;
       cack            <= 1'b0;
       cack_err        <= 1'b0;
@@ -226,8 +224,6 @@
       cack           <= 1'b0;
       cack_err       <= 1'b0;
       cack_rdata     <= '0;
-      code_read      <= '0;
-      code_write     <= '0;
       host_surf_read <= 1'b0;
       start          <= 1'b0;
       take           <= 1'b0;
@@ -240,12 +236,10 @@
                 cack     <= 1'b1;
                 cack_err <= 1'b1;
               end else if (creq_write) begin
-                code_write[creq_addr[8]] <= 1'b1;
-                cack                     <= 1'b1;
+                cack <= 1'b1;
               end else begin
-                code_read[creq_addr[8]] <= 1'b1;
-                code_wait_count         <= '0;
-                state                   <= CODE_WAIT;
+                code_wait_count <= '0;
+                state           <= CODE_WAIT;
               end
             end else if (in_surface_window) begin
               if (creq_write || running) begin
@@ -292,6 +286,22 @@
     end
   end
 
+  // Pulse the code SRAM enables
+  // No reset on the enables, address and data of the code SRAMs: a core reset
+  // clearing them just after the edge that commits a write would change the
+  // address and data inside the SRAM's hold window and write another word. In
+  // reset creq is 0, so the first clock edge ends a pulse.
+  always_ff @(posedge clk) begin
+    code_read  <= '0;
+    code_write <= '0;
+    if ((state == IDLE) && creq && in_code_window && !code_bank_busy) begin
+      if (creq_write)
+        code_write[creq_addr[8]] <= 1'b1;
+      else
+        code_read[creq_addr[8]] <= 1'b1;
+    end
+  end
+
   // Take the address and data of a code or surface request, with a clock
   // that runs only while a request is in
   cubeb_clock_gate u_request_gate (
@@ -301,21 +311,22 @@
     .gclk        (request_clk)
   );
 
+  always_ff @(posedge request_clk) begin
+    if ((state == IDLE) && creq && in_code_window && !code_bank_busy) begin
+      code_addr <= creq_addr[7:0];
+      if (creq_write)
+        code_wdata <= creq_wdata[15:0];
+    end
+  end
+
   always_ff @(posedge request_clk or negedge rst_n) begin
     if (!rst_n) begin
       code_read_bank <= 1'b0;
-      code_addr      <= '0;
-      code_wdata     <= '0;
       host_surf_addr <= '0;
     end else if ((state == IDLE) && creq) begin
       if (in_code_window) begin
-        if (!code_bank_busy) begin
-          code_addr <= creq_addr[7:0];
-          if (creq_write) begin
-            code_wdata <= creq_wdata[15:0];
-          end else begin
-            code_read_bank <= creq_addr[8];
-          end
+        if (!code_bank_busy && !creq_write) begin
+          code_read_bank <= creq_addr[8];
         end
       end else if (in_surface_window) begin
         if (!(creq_write || running)) begin
diff -ru a/rtl/cubeb_regport.sv b/rtl/cubeb_regport.sv
--- a/rtl/cubeb_regport.sv
+++ b/rtl/cubeb_regport.sv
@@ -57,17 +57,20 @@
 
   // Register the east pins
   always_ff @(posedge host_clk or negedge host_rst_n) begin
-    if (!host_rst_n) begin
-      host_req_q   <= 1'b0;
-      host_write_q <= 1'b0;
-      host_addr_q  <= '0;
-      host_wdata_q <= '0;
-    end else begin
-      host_req_q   <= reg_req;
-      host_write_q <= reg_write;
-      host_addr_q  <= reg_addr;
-      host_wdata_q <= reg_wdata;
-    end
+    if (!host_rst_n)
+      host_req_q <= 1'b0;
+    else
+      host_req_q <= reg_req;
+  end
+
+  // No reset on the request's write flag, address and data: the hold
+  // registers load from them in the edge that takes a request, and a host
+  // reset clearing them at that edge would hand the core a changed request.
+  // They are read only through accept, which the reset blocks.
+  always_ff @(posedge host_clk) begin
+    host_write_q <= reg_write;
+    host_addr_q  <= reg_addr;
+    host_wdata_q <= reg_wdata;
   end
 
   // Wait out answers in flight after reset
diff -ru a/rtl/cubeb_sequencer.sv b/rtl/cubeb_sequencer.sv
--- a/rtl/cubeb_sequencer.sv
+++ b/rtl/cubeb_sequencer.sv
@@ -111,7 +111,6 @@
       rate_last     <= '0;
       group_first   <= '0;
       group_last    <= '0;
-      code_bank     <= 1'b0;
       half          <= 1'b0;
       stall_enable  <= 1'b0;
       stall_density <= '0;
@@ -126,13 +125,20 @@
       rate_last     <= 3'(cfg_rate_count - 4'd1);
       group_first   <= cfg_group_first[2:0];
       group_last    <= 3'(cfg_group_first + cfg_group_count - 4'd1);
-      code_bank     <= cfg_code_bank;
       half          <= active_half;
       stall_enable  <= cfg_stall_enable;
       stall_density <= cfg_stall_density;
     end
   end
 
+  // Copy the code bank without reset: a core reset clearing it before running
+  // would hand the host's bank to replay for a moment and change that SRAM's
+  // address inside its hold window after a host write
+  always_ff @(posedge copy_clk) begin
+    if (start)
+      code_bank <= cfg_code_bank;
+  end
+
   assign active_code_bank = code_bank;
 
   // run from start until the results are posted
