diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=errors +seed=5",
       "+test=overrun +seed=6",
       "+test=edges",
-      "+test=cases +seed=7"
+      "+test=cases +seed=7",
+      "+test=status +seed=8"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/cubeb_trk_bench.sv b/tb/cubeb_trk_bench.sv
--- a/tb/cubeb_trk_bench.sv
+++ b/tb/cubeb_trk_bench.sv
@@ -39,7 +39,7 @@
   localparam logic [15:0] ADDR_CODE = 16'h1000;
   localparam logic [15:0] ADDR_SURFACE = 16'h2000;
 
-  localparam logic [31:0] ID_BASE = 32'hCB7B0001;
+  localparam logic [31:0] ID_BASE = 32'hCB7B0002;
   localparam int HYPOTHESES = 48;
   localparam int BLOCK = 8192;
   localparam int PASS_CYCLES = 8192;
@@ -51,6 +51,8 @@
   localparam int SHORTEST_RESET_PS = 500;
   localparam int HOST_RESET_QUIET = 8;
   localparam int STALL_TOLERANCE = 64;
+  localparam real HOST_PERIOD = 20.0;
+  localparam int STATUS_SPACING = 14;
 
   // sample sources
   localparam int SOURCE_CASE = 0;
@@ -163,6 +165,9 @@
     // register port
 
     bit drop_early = 0;
+    realtime request_time = 0;
+    realtime request_host_rise = 0;
+    realtime request_core_rise = 0;
 
     task access(input bit write, input logic [15:0] address, input logic [31:0] data,
                 output logic [31:0] read_data, output bit refused);
@@ -179,6 +184,9 @@
       bus.reg_write = write;
       bus.reg_addr = address;
       bus.reg_wdata = write ? data : random32();
+      request_time = $realtime;
+      request_host_rise = bus.host_rise_time;
+      request_core_rise = bus.core_rise_time;
 
       // raise the request and wait for its answer
       cycles = 0;
@@ -740,7 +748,7 @@
       end
 
       wait_ready(id);
-      check(id[31:16] == 16'hCB7B && id[7:0] == 8'h01 && (id[15:8] == 8 || id[15:8] == 12),
+      check(id[31:16] == 16'hCB7B && id[7:0] == ID_BASE[7:0] && (id[15:8] == 8 || id[15:8] == 12),
             $sformatf("ID reads 0x%08h", id));
       lanes = int'(id[15:8]);
       groups = HYPOTHESES / lanes;
@@ -1605,6 +1613,178 @@
       note("uniform code: every lane equal, results as set");
     endtask
 
+    // STATUS across the end of an update
+
+    // The port forwards a request at the second rising host edge after reg_req rises, and the core
+    // takes it at the third core edge after the next one, behind two synchroniser stages and the
+    // request register. taken_edge gives the time of that core edge from the last host and core
+    // edges before the request, or 0 with exact set where a core edge lies within half a
+    // nanosecond of the forwarding host edge, because the edge taken is then not certain.
+    function realtime taken_edge(realtime host_edge, realtime core_edge, bit exact = 0);
+      realtime period;
+      realtime forward;
+      realtime edge_time;
+      period = core_period * 1ns;
+      forward = host_edge + 2 * HOST_PERIOD * 1ns;
+      edge_time = core_edge + $ceil((forward - core_edge) / period) * period;
+      if (exact && (edge_time - forward < 0.5ns || forward - (edge_time - period) < 0.5ns)) return 0;
+      return edge_time + 3 * period;
+    endfunction
+
+    // find the falling host edge from which a read is taken at a given core edge
+    function bit aim_read(realtime host_edge, realtime aimed_edge, output realtime read_time);
+      longint first;
+      realtime edge_time;
+      first = longint'($floor((aimed_edge - host_edge) / (HOST_PERIOD * 1ns))) - 7;
+      for (longint k = first; k <= first + 8; k++) begin
+        edge_time = taken_edge(host_edge + k * HOST_PERIOD * 1ns, bus.core_rise_time, 1);
+        if (edge_time != 0 && edge_time - aimed_edge < 0.01ns && aimed_edge - edge_time < 0.01ns) begin
+          read_time = host_edge + (k + 0.5) * HOST_PERIOD * 1ns;
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // wait for the falling host edge before a request time
+    task request_at(realtime when);
+      while ($realtime < when - HOST_PERIOD * 1ns - 1ns) @(negedge bus.host_clk);
+    endtask
+
+    realtime update_start_time = 0;
+    int done_pulse_reads = 0;
+
+    // Read STATUS and judge RUNNING and DONE by the core edge that took the read, counted from the
+    // edge at which DONE rises. Before that edge RUNNING is set, in it (the cycle of the done pulse)
+    // RUNNING is still set and DONE clear, and after it DONE is set. A read whose edge is not
+    // certain must only show one of the two.
+    task status_read(string what, output bit done_seen, output longint offset);
+      logic [31:0] data;
+      realtime taken;
+      string place;
+
+      read_register(ADDR_STATUS, data);
+      taken = taken_edge(request_host_rise, request_core_rise, 1);
+      offset = -(longint'(1) << 40);
+      place = "before the rise of DONE";
+      if (taken == 0) begin
+        place = "at an uncertain core edge";
+      end else if (bus.done_rise_time > update_start_time) begin
+        offset = longint'($floor((taken - bus.done_rise_time) / (core_period * 1ns) + 0.5));
+        place = $sformatf("taken %0d core cycles from the rise of DONE", offset);
+      end
+      if (taken != 0 && offset == 0) begin
+        done_pulse_reads++;
+        place = "taken in the cycle of the done pulse";
+      end
+      done_seen = data[1];
+
+      check(data[1:0] != 2'b00, $sformatf("STATUS 0x%08h %s, %s: RUNNING and DONE both clear", data, what, place));
+      if (taken != 0)
+        check(data[1:0] == (offset > 0 ? 2'b10 : 2'b01),
+              $sformatf("STATUS 0x%08h %s, %s: expected %s", data, what, place, offset > 0 ? "DONE alone" : "RUNNING alone"));
+      check(data[3:2] == 2'b00, $sformatf("STATUS 0x%08h %s: OVERRUN or SHORT_BLOCK set", data, what));
+    endtask
+
+    // One-pass updates with STATUS read back to back across each end. The first update measures
+    // the core cycles from the edge that takes START to the rise of DONE. Each later one raises
+    // START at a host edge from which one read lands on a chosen core edge of the end, one cycle
+    // later from update to update, up to the cycle of the done pulse and the one after it. Both
+    // requests go up at host edges, so some core edges can't be reached and are left out.
+    task test_status();
+      realtime period;
+      realtime host_edge;
+      realtime start_edge;
+      realtime aimed_time;
+      realtime next_time;
+      longint length;
+      longint offset;
+      longint aimed_offset;
+      int reads;
+      int updates;
+      bit done_seen;
+      bit placed;
+      bit aimed;
+      logic [31:0] data;
+      string what;
+
+      period = core_period * 1ns;
+      bring_up();
+      load_case("short");
+      load_code(0, 0);
+      configure();
+      write_register(ADDR_PASSES, 32'h0001_0001);
+      passes = 1;
+      arm();
+      length = 0;
+      updates = 0;
+
+      for (int target = -3; target <= 1; target++) begin
+        if (newest_half() < 0) capture_block(SOURCE_NOISE);
+
+        // place START, and after the first update the aimed read
+        @(negedge bus.host_clk);
+        placed = 0;
+        for (int j = 1; j <= 64 && !placed; j++) begin
+          host_edge = bus.host_rise_time + j * HOST_PERIOD * 1ns;
+          start_edge = taken_edge(host_edge, bus.core_rise_time, 1);
+          if (start_edge != 0)
+            placed = updates == 0 || aim_read(host_edge, start_edge + real'(length + longint'(target)) * period, aimed_time);
+        end
+        if (!placed) begin
+          note($sformatf("no host edge reaches core cycle %0d from the rise of DONE, left out", target));
+          continue;
+        end
+
+        // start the update
+        request_at(host_edge + HOST_PERIOD * 0.5ns);
+        what = updates == 0 ? "one pass, measured" : $sformatf("one pass, read aimed at core cycle %0d from the rise of DONE", target);
+        start_update(what);
+        update_start_time = request_time;
+        check(request_time - host_edge < HOST_PERIOD * 0.5ns + 0.01ns, {"START raised late: ", what});
+        status_read("after START", done_seen, offset);
+
+        // read back to back from ahead of the aimed read, or of the end in the first update, until DONE
+        if (updates == 0)
+          next_time = host_edge + ($floor((PASS_CYCLES - 200) * period / (HOST_PERIOD * 1ns)) + 0.5) * HOST_PERIOD * 1ns;
+        else
+          next_time = aimed_time - 3 * STATUS_SPACING * HOST_PERIOD * 1ns;
+        reads = 0;
+        aimed = 0;
+        done_seen = 0;
+        while (!done_seen) begin
+          request_at(next_time);
+          status_read({"in the update of ", what}, done_seen, offset);
+          if (updates > 0 && request_time - aimed_time < 0.01ns && aimed_time - request_time < 0.01ns) begin
+            aimed = 1;
+            aimed_offset = offset;
+          end
+          next_time += STATUS_SPACING * HOST_PERIOD * 1ns;
+          if (++reads > 40) fail({"DONE not seen in 40 reads of STATUS: ", what});
+        end
+
+        // end the update and clear DONE
+        wait_done(what);
+        clear_done();
+        read_register(ADDR_STATUS, data);
+        check(data[1:0] == 2'b00, $sformatf("STATUS 0x%08h after DONE was cleared: %s", data, what));
+
+        if (updates == 0) begin
+          length = longint'($floor((bus.done_rise_time - start_edge) / period + 0.5));
+          note($sformatf("DONE rises %0d core cycles after the edge that takes START", length));
+          target--;
+        end else begin
+          check(aimed, {"the aimed read was not raised at its host edge: ", what});
+          note($sformatf("%0d reads of STATUS, the aimed one taken %0d core cycles from the rise of DONE", reads, aimed_offset));
+        end
+        updates++;
+      end
+
+      note($sformatf("%0d one-pass updates, %0d reads of STATUS taken in the cycle of the done pulse", updates, done_pulse_reads));
+      check(done_pulse_reads > 0, "no read of STATUS was taken in the cycle of the done pulse");
+      check_capture("after the one-pass updates");
+    endtask
+
     // plusargs and the random start
     function void setup();
       string name;
@@ -1640,6 +1820,7 @@
         "overrun": test_overrun();
         "edges": test_edges();
         "cases": test_cases();
+        "status": test_status();
         default: fail({"unknown test ", test_name});
       endcase
 
diff -ruN a/tb/cubeb_trk_bus.sv b/tb/cubeb_trk_bus.sv
--- a/tb/cubeb_trk_bus.sv
+++ b/tb/cubeb_trk_bus.sv
@@ -45,6 +45,11 @@
   realtime host_rise_time = 0;
   always @(posedge host_clk) host_rise_time = $realtime;
 
+  realtime core_rise_time = 0;
+  realtime done_rise_time = 0;
+  always @(posedge core_clk) core_rise_time = $realtime;
+  always @(posedge irq_done) done_rise_time = $realtime;
+
   // state that the rules below depend on, kept by the bench
   bit checking = 0;
   bit start_pending = 0;
