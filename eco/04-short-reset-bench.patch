diff --git a/tb/README.rst b/tb/README.rst
index e24e574..6850839 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,7 +84,11 @@ plusargs                                           checks
                                                    write, each followed by an access in the first host
                                                    cycle after it. Four more core resets each end with
                                                    a request raised at the tenth core edge after the
-                                                   release, which must be refused.
+                                                   release, which must be refused. Two core resets of
+                                                   the shortest width in the interface guide (0.5 ns)
+                                                   cut updates between two core edges, one followed
+                                                   by a request in the first host cycle and one by a
+                                                   request at the tenth core edge.
 ``+test=errors +seed=5``                           Every refusal of the interface guide, the limits of
                                                    the pass settings, collisions with a running update,
                                                    short blocks in both halves and ``ARM`` cleared while
@@ -233,10 +237,11 @@ Not checked
 * ``START`` in the cycle that a half completes, whose order is free.
 * ``CAPTURE`` bit 7 while no half is complete. It names the newest complete
   half, and there is none, so the bench ignores it then.
-* A core reset shorter than one core cycle. In the netlist simulation of the
-  mutant runs such a pulse left the first stage of the reset synchroniser set,
-  although the RTL in both simulators clears it, so every core reset in the
-  bench spans at least one core edge.
+* A host reset of the shortest width in the interface guide. The host resets of
+  the ``resets`` run end at random times, the shortest after 0.893 ns with seed
+  4, and their delays allow one below that width with another seed. ``make
+  reset-pulse`` applies host resets of the shortest width to the RTL and the
+  routed netlist, outside the sign-off.
 * The cycle in which each power enters ``RESULT_SUM``. The running sum is
   bounded by whole slots, and only in ``bound``, where every slot adds the same.
   In the other cases the bench knows only the final sum.
diff --git a/tb/cubeb_trk_bench.sv b/tb/cubeb_trk_bench.sv
index da788e2..d85b7bf 100644
--- a/tb/cubeb_trk_bench.sv
+++ b/tb/cubeb_trk_bench.sv
@@ -48,6 +48,7 @@ package cubeb_trk_bench_pkg;
   localparam int REAL_RATE_GAP = 60;
   localparam int ACK_LIMIT = 64;
   localparam int READY_CORE_CYCLES = 10;
+  localparam int SHORTEST_RESET_PS = 500;
   localparam int HOST_RESET_QUIET = 8;
   localparam int STALL_TOLERANCE = 64;
 
@@ -1026,8 +1027,7 @@ package cubeb_trk_bench_pkg;
     // The ready state reaches the host side no sooner than the second host edge after the tenth
     // core edge from the rise of core_rst_n, so a request raised at that core edge must be refused.
     // The release puts a host edge between the ninth and tenth core edges, where a core released
-    // one edge early would already look ready. Every reset spans core edges, because a shorter
-    // pulse left the first synchroniser stage set in the netlist simulation of the mutant runs.
+    // one edge early would already look ready.
     task ready_probe(int trial);
       realtime period;
       realtime edge_time;
@@ -1086,6 +1086,91 @@ package cubeb_trk_bench_pkg;
       note($sformatf("ready probe %0d: request at the tenth core edge after core reset refused", trial));
     endtask
 
+    // The shortest core reset of the interface guide, in the middle of an update and between two
+    // core edges. Trial 0 is followed by a request in the first host cycle, trial 1 is released as
+    // the ready probes are and followed by a request at the tenth core edge. A first synchroniser
+    // stage that the pulse left set would let that request through.
+    task shortest_core_reset(int trial);
+      realtime period;
+      realtime edge_time;
+      logic [31:0] data;
+      logic [31:0] id;
+      bit refused;
+      bit placed;
+      longint released;
+      longint released_host;
+      int cycles;
+      string what;
+
+      period = core_period * 1ns;
+      what = $sformatf("the shortest core reset, trial %0d", trial);
+      configure();
+      arm();
+      capture_block(SOURCE_CASE);
+      start_update({"short, to be cut by ", what});
+      skip_cycles(random_range(1000, passes * PASS_CYCLES - 1000));
+
+      // place the pulse within one core cycle
+      placed = 0;
+      for (int tries = 0; tries < 64 && !placed; tries++) begin
+        @(posedge bus.core_clk);
+        edge_time = bus.host_rise_time;
+        while (edge_time < $realtime + 9 * period + 0.5ns) edge_time += 20ns;
+        placed = trial == 0 || edge_time < $realtime + 10 * period - 0.5ns;
+      end
+      check(placed, {"no core edge found for ", what});
+      if (trial == 0) #(random_range(0, int'(core_period * 1000) - SHORTEST_RESET_PS - 1) * 1ps);
+      else #(period / 4 - SHORTEST_RESET_PS * 1ps);
+      bus.core_reset_window = 1;
+      bus.core_rst_n = 0;
+      model_reset();
+      #(SHORTEST_RESET_PS * 1ps);
+      bus.core_rst_n = 1;
+      released = bus.core_cycle;
+      released_host = bus.host_cycle;
+
+      if (trial == 0) begin
+        fork
+          begin
+            repeat (3) @(posedge bus.core_clk);
+            bus.core_reset_window = 0;
+          end
+        join_none
+        access(0, ADDR_ID, 0, data, refused);
+        check(refused, {"request in the first host cycle after ", what, " was not refused"});
+        wait_ready(id);
+        check(bus.ack_rise_cycle - released >= READY_CORE_CYCLES && bus.ack_rise_host - released_host >= 2,
+              $sformatf("register port ready %0d core cycles after %s", bus.ack_rise_cycle - released, what));
+      end else begin
+        repeat (READY_CORE_CYCLES) @(posedge bus.core_clk);
+        bus.reg_req = 1;
+        bus.reg_write = 0;
+        bus.reg_addr = ADDR_ID;
+        bus.reg_wdata = random32();
+        cycles = 0;
+        while (bus.reg_ack !== 1'b1) begin
+          @(negedge bus.host_clk);
+          if (++cycles > ACK_LIMIT) fail({"no answer to the request at the tenth core edge after ", what});
+        end
+        check(bus.reg_err === 1'b1, {"request raised at the tenth core edge after ", what, " was not refused"});
+        check_value(bus.reg_rdata, 32'h0, {"reg_rdata of the request refused after ", what});
+        bus.reg_req = 0;
+        cycles = 0;
+        while (bus.reg_ack !== 1'b0) begin
+          @(negedge bus.host_clk);
+          if (++cycles > 3) fail("reg_ack held after reg_req fell");
+        end
+        bus.core_reset_window = 0;
+        wait_ready(id);
+      end
+
+      check_reset_values({"after ", what});
+      skip_cycles(passes * PASS_CYCLES / 4);
+      check(bus.irq_done === 1'b0, {"irq_done after the update was cut by ", what});
+      note($sformatf("shortest core reset trial %0d: %0d ps, update stopped, registers cleared, port refused until ready",
+                     trial, SHORTEST_RESET_PS));
+    endtask
+
     task test_resets();
       logic [31:0] data;
       logic [31:0] id;
@@ -1149,6 +1234,9 @@ package cubeb_trk_bench_pkg;
       // ready state after core reset
       for (int trial = 0; trial < 4; trial++) ready_probe(trial);
 
+      // the shortest core reset, during an update
+      for (int trial = 0; trial < 2; trial++) shortest_core_reset(trial);
+
       // code memory survives, and the next update is whole
       for (int w = 0; w < CODE_WORDS; w++) begin
         read_register(ADDR_CODE + 16'(256 * code_bank + w), data);
diff --git a/tb/cubeb_trk_tb.sv b/tb/cubeb_trk_tb.sv
index dc67c78..9e01c8d 100644
--- a/tb/cubeb_trk_tb.sv
+++ b/tb/cubeb_trk_tb.sv
@@ -10,15 +10,24 @@ module cubeb_trk_tb;
 
   logic [7:0] scan_out;
 
+  // Drive the resets through variables of this module. Under Verilator, the sign-off's mutant
+  // build evaluated the logic between an interface variable and a reset pin only at the start,
+  // so a reset pulse between two clock edges did not reach the first synchroniser stage.
+  logic core_rst_n = 1'b0;
+  logic host_rst_n = 1'b0;
+
+  always @(bus.core_rst_n) core_rst_n <= bus.core_rst_n;
+  always @(bus.host_rst_n) host_rst_n <= bus.host_rst_n;
+
   cubeb_trk dut (
     .core_clk   (bus.core_clk),
-    .core_rst_n (bus.core_rst_n),
+    .core_rst_n (core_rst_n),
     .smp_data   (bus.smp_data),
     .smp_strobe (bus.smp_strobe),
     .smp_epoch  (bus.smp_epoch),
     .smp_armed  (bus.smp_armed),
     .host_clk   (bus.host_clk),
-    .host_rst_n (bus.host_rst_n),
+    .host_rst_n (host_rst_n),
     .reg_req    (bus.reg_req),
     .reg_write  (bus.reg_write),
     .reg_addr   (bus.reg_addr),
