diff --git a/rtl/cubeb_capture.sv b/rtl/cubeb_capture.sv
--- a/rtl/cubeb_capture.sv
+++ b/rtl/cubeb_capture.sv
@@ -3,6 +3,7 @@
 module cubeb_capture (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // west pins
   input  logic [7:0]  smp_data,
@@ -61,6 +62,9 @@
   logic        accept;
   logic [2:0]  byte_lane;
   logic        last_sample;
+  logic        count_clk;
+  logic        word_clk;
+  logic        address_clk;
 
   // Register the pins with no logic ahead
   always_ff @(posedge clk) begin
@@ -111,7 +115,30 @@
   assign byte_lane = epoch_q ? 3'd0 : count_q[2:0];
   assign last_sample = strobe_q & ~epoch_q & active_q & (count_q == 13'd8191);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Clock the sample count only on a strobe, the word only as a sample is
+  // placed and the write address only as a word completes
+  cubeb_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (strobe_q),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  cubeb_clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gclk        (word_clk)
+  );
+
+  cubeb_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (accept & (byte_lane == 3'd7)),
+    .test_enable (scan_en),
+    .gclk        (address_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       active_q <= 1'b0;
       fill_half_q <= 1'b0;
@@ -129,7 +156,7 @@
   end
 
   // Pack eight samples into a word
-  always_ff @(posedge clk) begin
+  always_ff @(posedge word_clk) begin
     for (int b = 0; b < 8; b++) begin
       if (accept & (byte_lane == b[2:0])) begin
         wr_data[8 * b +: 8] <= data_q;
@@ -145,7 +172,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge address_clk) begin
     if (accept & (byte_lane == 3'd7)) begin
       wr_ram <= {fill_half_q, count_q[12]};
       wr_addr <= count_q[11:3];
diff --git a/rtl/cubeb_interp.sv b/rtl/cubeb_interp.sv
--- a/rtl/cubeb_interp.sv
+++ b/rtl/cubeb_interp.sv
@@ -55,6 +55,8 @@
   localparam logic [1:0] AXIS_RATE    = 2'd2;
 
   logic        search_clk;
+  logic        divide_clk;
+  logic        result_clk;
 
   state_t      state;
   logic [1:0]  axis;
@@ -91,6 +93,23 @@
     .gclk        (search_clk)
   );
 
+  // Clock the divider only in its set-up and divide steps, and the results
+  // only at start and in the finishing step, each in a cycle that the
+  // interpolation gate lets through
+  cubeb_clock_gate u_divide_gate (
+    .clk         (clk),
+    .enable      (((state == SETUP) | (state == DIVIDE)) & ~stall_search),
+    .test_enable (scan_en),
+    .gclk        (divide_clk)
+  );
+
+  cubeb_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      ((start | (state == FINISH)) & ~stall_search),
+    .test_enable (scan_en),
+    .gclk        (result_clk)
+  );
+
   // choose the neighbours of the axis
   always_comb begin
     case (axis)
@@ -120,7 +139,7 @@
   assign trial        = {1'b0, remainder} - {2'b00, divisor};
   assign quotient_bit = ~trial[26];
 
-  always_ff @(posedge search_clk) begin
+  always_ff @(posedge divide_clk) begin
     case (state)
       SETUP: begin
         remainder            <= {1'b0, numerator_size};
@@ -179,17 +198,8 @@
       axis           <= AXIS_DELAY;
       count          <= '0;
       posted         <= 1'b0;
-      result_delay   <= '0;
-      result_doppler <= '0;
-      result_rate    <= '0;
-      edge_low       <= 1'b0;
-      edge_high      <= 1'b0;
     end else begin
       posted <= 1'b0;
-      if (start) begin
-        edge_low  <= 1'b0;
-        edge_high <= 1'b0;
-      end
       case (state)
         IDLE: begin
           axis <= AXIS_DELAY;
@@ -208,19 +218,6 @@
           end
         end
         default: begin
-          case (axis)
-            AXIS_DELAY: begin
-              result_delay <= {centre2, 7'd0} + 16'(GROUPS) * offset;
-              edge_low     <= below;
-              edge_high    <= ~below & above;
-            end
-            AXIS_DOPPLER: begin
-              result_doppler <= {{3{peak_bin[4]}}, peak_bin, 8'd0} + offset;
-            end
-            default: begin
-              result_rate <= {5'd0, peak_rate, 8'd0} + offset;
-            end
-          endcase
           axis <= axis + 2'd1;
           if (axis == AXIS_RATE) begin
             posted <= 1'b1;
@@ -233,6 +230,37 @@
     end
   end
 
+  // write each axis's result in its finishing step
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_delay   <= '0;
+      result_doppler <= '0;
+      result_rate    <= '0;
+      edge_low       <= 1'b0;
+      edge_high      <= 1'b0;
+    end else begin
+      if (start) begin
+        edge_low  <= 1'b0;
+        edge_high <= 1'b0;
+      end
+      if (state == FINISH) begin
+        case (axis)
+          AXIS_DELAY: begin
+            result_delay <= {centre2, 7'd0} + 16'(GROUPS) * offset;
+            edge_low     <= below;
+            edge_high    <= ~below & above;
+          end
+          AXIS_DOPPLER: begin
+            result_doppler <= {{3{peak_bin[4]}}, peak_bin, 8'd0} + offset;
+          end
+          default: begin
+            result_rate <= {5'd0, peak_rate, 8'd0} + offset;
+          end
+        endcase
+      end
+    end
+  end
+
   // hold the winner's bin, lane, rate and group as results
   assign result_power      = peak_power;
   assign result_bin        = peak_bin;
diff --git a/rtl/cubeb_peak.sv b/rtl/cubeb_peak.sv
--- a/rtl/cubeb_peak.sv
+++ b/rtl/cubeb_peak.sv
@@ -62,6 +62,9 @@
   } state_t;
 
   logic        search_clk;
+  logic        maximum_clk;
+  logic        cross_clk;
+  logic        peak_clk;
 
   state_t      state;
   logic [2:0]  rate_index;
@@ -122,6 +125,31 @@
     .gclk        (search_clk)
   );
 
+  // Clock the slot maximum and the power sum only at start and while powers
+  // are searched, the neighbours only as cross powers arrive and the update
+  // maximum only in its compare step, each in a cycle that the search gate
+  // lets through
+  cubeb_clock_gate u_maximum_gate (
+    .clk         (clk),
+    .enable      ((start | power_search) & ~stall_search),
+    .test_enable (scan_en),
+    .gclk        (maximum_clk)
+  );
+
+  cubeb_clock_gate u_cross_gate (
+    .clk         (clk),
+    .enable      (power_cross & ~stall_search),
+    .test_enable (scan_en),
+    .gclk        (cross_clk)
+  );
+
+  cubeb_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      ((state == COMPARE) & ~stall_search),
+    .test_enable (scan_en),
+    .gclk        (peak_clk)
+  );
+
   // track the cross reads to the read register
   always_ff @(posedge search_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -194,7 +222,7 @@
   assign pipe_busy = fetch_valid | data_valid | square_cross | power_cross;
 
   // keep the first strict maximum of the slot
-  always_ff @(posedge search_clk or negedge rst_n) begin
+  always_ff @(posedge maximum_clk or negedge rst_n) begin
     if (!rst_n) begin
       max_power <= '0;
       max_lane  <= '0;
@@ -208,7 +236,7 @@
 
   // Add every searched power of the update. The sum is cleared at start and
   // holds after the last slot until the next start.
-  always_ff @(posedge search_clk or negedge rst_n) begin
+  always_ff @(posedge maximum_clk or negedge rst_n) begin
     if (!rst_n) begin
       power_sum <= '0;
     end else if (start) begin
@@ -219,7 +247,7 @@
   end
 
   // store each neighbour of the update maximum
-  always_ff @(posedge search_clk) begin
+  always_ff @(posedge cross_clk) begin
     if (power_cross) begin
       case (power_item)
         ITEM_DELAY_MINUS:   delay_minus   <= power;
@@ -237,7 +265,7 @@
   // and that neighbour is read after the next slot if the winner still holds.
   assign winner = ~peak_set | (max_power > peak_power);
 
-  always_ff @(posedge search_clk or negedge rst_n) begin
+  always_ff @(posedge peak_clk or negedge rst_n) begin
     if (!rst_n) begin
       peak_power <= '0;
       peak_lane  <= '0;
diff --git a/rtl/cubeb_registers.sv b/rtl/cubeb_registers.sv
--- a/rtl/cubeb_registers.sv
+++ b/rtl/cubeb_registers.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        creq,
   input  logic        creq_write,
@@ -116,6 +117,8 @@
   logic reg_readable;
   logic reg_writable;
   logic [31:0] reg_value;
+  logic        request_clk;
+  logic        config_clk;
 
   assign in_code_window    = (creq_addr[15:9] == 7'b0001_000);
   assign in_surface_window = (creq_addr[15:11] == 5'b00100);
@@ -194,13 +197,9 @@
     if (!rst_n) begin
       state           <= IDLE;
       code_wait_count <= '0;
-      code_read_bank  <= 1'b0;
       code_read       <= '0;
       code_write      <= '0;
-      code_addr       <= '0;
-      code_wdata      <= '0;
       host_surf_read  <= 1'b0;
-      host_surf_addr  <= '0;
       cack            <= 1'b0;
       cack_err        <= 1'b0;
       cack_rdata      <= '0;
@@ -225,13 +224,9 @@
                 cack_err <= 1'b1;
               end else if (creq_write) begin
                 code_write[creq_addr[8]] <= 1'b1;
-                code_addr                <= creq_addr[7:0];
-                code_wdata               <= creq_wdata[15:0];
                 cack                     <= 1'b1;
               end else begin
                 code_read[creq_addr[8]] <= 1'b1;
-                code_addr               <= creq_addr[7:0];
-                code_read_bank          <= creq_addr[8];
                 code_wait_count         <= '0;
                 state                   <= CODE_WAIT;
               end
@@ -241,7 +236,6 @@
                 cack_err <= 1'b1;
               end else begin
                 host_surf_read <= 1'b1;
-                host_surf_addr <= creq_addr[10:0];
                 state          <= SURFACE_WAIT;
               end
             end else if (start_request) begin
@@ -281,8 +275,48 @@
     end
   end
 
-  // Write the configuration
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Take the address and data of a code or surface request, with a clock
+  // that runs only while a request is in
+  cubeb_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (creq),
+    .test_enable (scan_en),
+    .gclk        (request_clk)
+  );
+
+  always_ff @(posedge request_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      code_read_bank <= 1'b0;
+      code_addr      <= '0;
+      code_wdata     <= '0;
+      host_surf_addr <= '0;
+    end else if ((state == IDLE) && creq) begin
+      if (in_code_window) begin
+        if (!code_bank_busy) begin
+          code_addr <= creq_addr[7:0];
+          if (creq_write) begin
+            code_wdata <= creq_wdata[15:0];
+          end else begin
+            code_read_bank <= creq_addr[8];
+          end
+        end
+      end else if (in_surface_window) begin
+        if (!(creq_write || running)) begin
+          host_surf_addr <= creq_addr[10:0];
+        end
+      end
+    end
+  end
+
+  // Write the configuration, with a clock that runs only in a write cycle
+  cubeb_clock_gate u_config_gate (
+    .clk         (clk),
+    .enable      (creq && creq_write),
+    .test_enable (scan_en),
+    .gclk        (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       arm           <= 1'b0;
       stall_enable  <= 1'b0;
diff --git a/rtl/cubeb_regport.sv b/rtl/cubeb_regport.sv
--- a/rtl/cubeb_regport.sv
+++ b/rtl/cubeb_regport.sv
@@ -5,6 +5,7 @@
   input  logic        host_rst_n,
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        scan_en,
 
   input  logic        reg_req,
   input  logic        reg_write,
@@ -102,8 +103,18 @@
 
   // Hold the taken request for the core
   // No reset on purpose: a request already forwarded must reach the core
-  // unchanged even when the host side is reset under it.
-  always_ff @(posedge host_clk) begin
+  // unchanged even when the host side is reset under it. Its clock runs only
+  // in the cycle that takes a request.
+  logic hold_clk;
+
+  cubeb_clock_gate u_hold_gate (
+    .clk         (host_clk),
+    .enable      (accept && ready_seen),
+    .test_enable (scan_en),
+    .gclk        (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (accept && ready_seen) begin
       hold_write <= host_write_q;
       hold_addr  <= host_addr_q;
@@ -204,8 +215,19 @@
     end
   end
 
-  // Take the request from the hold registers
-  always_ff @(posedge core_clk) begin
+  // Take the request from the hold registers, with a clock that runs only in
+  // the cycle that takes it
+  logic take_clk;
+  logic answer_clk;
+
+  cubeb_clock_gate u_take_gate (
+    .clk         (core_clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gclk        (take_clk)
+  );
+
+  always_ff @(posedge take_clk) begin
     if (take) begin
       creq_write <= hold_write;
       creq_addr  <= hold_addr;
@@ -215,8 +237,15 @@
 
   // Keep the answer until the next one
   // No reset, so that a core reset cannot change the answer while the host
-  // side samples it.
-  always_ff @(posedge core_clk) begin
+  // side samples it. Its clock runs only in the cycle that takes an answer.
+  cubeb_clock_gate u_answer_gate (
+    .clk         (core_clk),
+    .enable      (pending && cack),
+    .test_enable (scan_en),
+    .gclk        (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
     if (pending && cack) begin
       answer_err   <= cack_err;
       answer_rdata <= cack_rdata;
diff --git a/rtl/cubeb_sequencer.sv b/rtl/cubeb_sequencer.sv
--- a/rtl/cubeb_sequencer.sv
+++ b/rtl/cubeb_sequencer.sv
@@ -60,6 +60,8 @@
 
   logic        stall_pass;
   logic        pass_clk;
+  logic        copy_clk;
+  logic        step_clk;
   logic [15:0] lfsr;
   logic        stall_enable;
   logic [7:0]  stall_density;
@@ -80,8 +82,24 @@
     .gclk        (pass_clk)
   );
 
+  // Clock the configuration copy only at start, and the pass steps only at
+  // start and pass start, each in a cycle that the pass gate lets through
+  cubeb_clock_gate u_copy_gate (
+    .clk         (clk),
+    .enable      (start & ~stall_pass),
+    .test_enable (scan_en),
+    .gclk        (copy_clk)
+  );
+
+  cubeb_clock_gate u_step_gate (
+    .clk         (clk),
+    .enable      ((start | pass_start) & ~stall_pass),
+    .test_enable (scan_en),
+    .gclk        (step_clk)
+  );
+
   // copy the configuration at start
-  always_ff @(posedge pass_clk or negedge rst_n) begin
+  always_ff @(posedge copy_clk or negedge rst_n) begin
     if (!rst_n) begin
       carr_freq     <= '0;
       carr_phase    <= '0;
@@ -151,7 +169,7 @@
   end
 
   // step group, rate and slot with each pass
-  always_ff @(posedge pass_clk or negedge rst_n) begin
+  always_ff @(posedge step_clk or negedge rst_n) begin
     if (!rst_n) begin
       rate_index <= '0;
       group      <= '0;
diff --git a/rtl/cubeb_surface.sv b/rtl/cubeb_surface.sv
--- a/rtl/cubeb_surface.sv
+++ b/rtl/cubeb_surface.sv
@@ -71,6 +71,7 @@
   logic                 surface_clk;
   logic                 fft_control_clk;
   logic                 fft_clk;
+  logic                 store_clk;
 
   logic                 store_valid;
   logic [3:0]           store_lane;
@@ -130,6 +131,15 @@
     .gclk        (fft_clk)
   );
 
+  // Clock the write register only as sums arrive, in a cycle that the port
+  // gate lets through
+  cubeb_clock_gate u_store_gate (
+    .clk         (clk),
+    .enable      (unload_valid & ~stall_surface),
+    .test_enable (scan_en),
+    .gclk        (store_clk)
+  );
+
   // take each unloaded sum into the write register
   always_ff @(posedge surface_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -139,7 +149,7 @@
     end
   end
 
-  always_ff @(posedge surface_clk) begin
+  always_ff @(posedge store_clk) begin
     if (unload_valid) begin
       store_lane  <= unload_lane[3:0];
       store_sub   <= unload_sub;
diff --git a/rtl/cubeb_trk.sv b/rtl/cubeb_trk.sv
--- a/rtl/cubeb_trk.sv
+++ b/rtl/cubeb_trk.sv
@@ -117,6 +117,7 @@
     .host_rst_n (host_rst_sync_n),
     .core_clk   (core_clk),
     .core_rst_n (core_rst_sync_n),
+    .scan_en    (scan_en),
     .reg_req    (reg_req),
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
@@ -138,6 +139,7 @@
   ) u_registers (
     .clk               (core_clk),
     .rst_n             (core_rst_sync_n),
+    .scan_en           (scan_en),
     .creq              (creq),
     .creq_write        (creq_write),
     .creq_addr         (creq_addr),
@@ -206,6 +208,7 @@
   cubeb_capture u_capture (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
+    .scan_en        (scan_en),
     .smp_data       (smp_data),
     .smp_strobe     (smp_strobe),
     .smp_epoch      (smp_epoch),
