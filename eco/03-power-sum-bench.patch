diff --git a/tb/README.rst b/tb/README.rst
index b14b65d..e24e574 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,9 +5,10 @@ The testbench drives ``cubeb_trk`` as the chip around it would. It loads pilot
 codes and configuration through the register port on the host clock, streams
 sample blocks into the ingest on the core clock, starts updates and reads back
 the results. Every value it reads is compared with the test case files that the
-reference model writes to ``tests/cases``, or with the register map and the
-rules of the interface guide. The same runs serve the RTL, the netlists,
-coverage and mutants.
+reference model writes, or with the register map and the rules of the interface
+guide. This is the testbench of release 1.1, which adds the power sum
+``RESULT_SUM``. The same runs serve the RTL, the netlists, coverage and
+mutants.
 
 ====================== ====================================================================
 file                   contents
@@ -26,13 +27,17 @@ C++.
 Running the bench
 -----------------
 
-You run the bench from the repository root, because it opens the case files as
-``tests/cases/NAME.hex``. Build it with the RTL and with models of the clock
-gate cell and the SRAM macros::
+Release 1.1 is built as a patched copy of release 1.0 in ``build/eco1/source``
+(``make eco1-source``), which also writes its case files. You run the bench
+from the repository root, because it opens them as
+``build/eco1/source/tests/cases/NAME.hex``. Their format tag is 0xCB7B0002, and
+the bench refuses the case files of release 1.0. Build it with the patched RTL
+and with models of the clock gate cell and the SRAM macros::
 
-  verilator --binary --timing -j 2 -Wno-fatal --top-module cubeb_trk_tb -Mdir build/tb/obj \
-    tb/cubeb_trk_bus.sv tb/cubeb_trk_bench.sv tb/cubeb_trk_tb.sv rtl/*.sv MODELS
-  build/tb/obj/Vcubeb_trk_tb +test=short +seed=1 +period_ns=8.146
+  S=build/eco1/source
+  verilator --binary --timing -j 2 -Wno-fatal --top-module cubeb_trk_tb -Mdir build/eco1/tb/obj \
+    $S/tb/cubeb_trk_bus.sv $S/tb/cubeb_trk_bench.sv $S/tb/cubeb_trk_tb.sv $S/rtl/*.sv MODELS
+  build/eco1/tb/obj/Vcubeb_trk_tb +test=short +seed=1 +period_ns=8.146
 
 A run prints its progress and ends with ``BENCH PASS`` as its last line. At the
 first failed check it prints ``BENCH FAIL`` with the reason and stops.
@@ -52,8 +57,9 @@ plusarg             meaning
 Runs
 ----
 
-These are the sign-off runs. Together they simulate for about 25 seconds in the
-sign-off's build, and the workload run takes about 10 of them.
+These are the sign-off runs. Together they simulate for about 30 seconds in the
+sign-off's build (run eco1-h1b3), of which the workload run takes about 10 and
+the ``cases`` run about 4.
 
 ================================================== ======================================================
 plusargs                                           checks
@@ -63,9 +69,9 @@ plusargs                                           checks
                                                    of ``short`` with its results, status, surface probes
                                                    and capture state.
 ``+test=stall +case=rate +density=30 +seed=1``     An update under random stalls, with the configuration
-                                                   rewritten while it runs. The results are bit-exact,
-                                                   and the update's cycles less the stall requests fit
-                                                   the unstalled length.
+                                                   rewritten while it runs. The results and the power
+                                                   sum are bit-exact, and the update's cycles less the
+                                                   stall requests fit the unstalled length.
 ``+test=stall +case=groups +density=128 +seed=2``  The same at half density.
 ``+test=stall +density=250 +seed=3``               The same on ``short`` at the highest density.
 ``+test=workload``                                 The full grid of 32 passes with blocks captured at
@@ -90,21 +96,44 @@ plusargs                                           checks
                                                    which a start clears and a write of ones keeps.
 ``+test=cases +seed=7``                            ``groups`` on the newer of two complete halves,
                                                    ``bank1`` and ``rate`` waiting in the two halves with
-                                                   their codes in the two banks, ``noise``, and one pass
-                                                   with a uniform code.
+                                                   their codes in the two banks, and ``noise``. Then
+                                                   the power sum: held through a refused start and a
+                                                   refused write, read all through ``bound``, and
+                                                   cleared by a core reset. Last, one pass with a
+                                                   uniform code.
 ================================================== ======================================================
 
 Checks
 ------
 
-The results, the edge bits and the eight surface probes of each update are
-compared exactly with the case file. ``STATUS``, ``CAPTURE``, ``smp_armed``,
-``irq_done`` and ``irq_status`` are compared with a model of the two capture
-halves, which the bench keeps from its own strobes and requests. An unstalled
-update must end within P x 8,192 + 1,500 core cycles, counted from the rise of
-``reg_req`` for the ``START`` write to the rise of ``irq_done``. The core accepts
-the start between that request and its acknowledge, so the figure bounds the
-update from above by the few cycles of the register crossing.
+The results, the power sum, the edge bits and the eight surface probes of each
+update are compared exactly with the case file. ``STATUS``, ``CAPTURE``,
+``smp_armed``, ``irq_done`` and ``irq_status`` are compared with a model of the
+two capture halves, which the bench keeps from its own strobes and requests.
+An unstalled update must end within P x 8,192 + 1,500 core cycles, counted from
+the rise of ``reg_req`` for the ``START`` write to the rise of ``irq_done``. The
+core accepts the start between that request and its acknowledge, so the figure
+bounds the update from above by the few cycles of the register crossing.
+
+``RESULT_SUM`` must read 0 after every reset and the case's sum after each
+update. The updates of ``short``, ``edges`` and ``noise`` also read it twice
+while they run and once after ``DONE`` is cleared, and the stall runs read it
+once while they run. Each read during an update must be at least the one before
+it and at most the case's sum. Slot n is searched during pass n + 1, so a read
+answered within 8,192 core cycles of the ``START`` request must give 0.
+
+``bound`` reaches 204,472,320, the specification's bound on the sum without
+rounding. Its carrier, rate and code are all 0, so every pass forms the same
+lanes and every slot adds one 32nd of the sum, 6,389,760. The ``cases`` run reads the running
+sum of ``bound`` every 500 to 6,000 core cycles and bounds each read by whole
+slots. From above it counts the slots whose search can have begun, and from
+below the slots whose next pass has certainly ended. The lower count allows 64
+host cycles each for the start to be taken and for the read to be sampled,
+which is the port driver's limit for an answer. Before ``bound`` the sum of
+``noise`` must hold through a ``START`` refused for a rate count of 0 and
+through a refused write to ``RESULT_SUM``, and ``bound`` then starts on that
+sum, so its first read shows the clear at start. A core reset after ``bound``
+must clear its sum.
 
 With every chip of the code 0, each lane adds the same samples. The uniform
 code pass of ``cases`` therefore requires every lane of its surface slot to
@@ -161,7 +190,7 @@ plusargs                                                   failure
 ``+test=short +inject=status``                             ``STATUS after short: read 0x00000002, expected
                                                            0x00000012``
 ``+test=short +inject=probe``                              ``surface probe 3 (0x213c) of short``
-``+test=short +inject=bound``                              ``update of 2 passes took 16941 core cycles, over
+``+test=short +inject=bound``                              ``update of 2 passes took 16955 core cycles, over
                                                            16384``
 ``+test=short +inject=readback``                           ``RATE_BASE: read 0x7f653717, expected 0x7f653707``
 ``+test=short +inject=refusal``                            ``read of the running code bank was not refused``
@@ -177,9 +206,25 @@ plusargs                                                   failure
 ``+test=stall +case=rate +density=30 +inject=stall``       ``stalled update ... outside 24576 to 26076``, with
                                                            the stall requests counted at half the density
 ``+test=short +case=short_l8``                             ``case short_l8 holds for 8 lanes, the design has 12``
-``+test=short +case=nothere``                              ``case file tests/cases/nothere.hex is missing``
+``+test=short +case=nothere``                              ``case file build/eco1/source/tests/cases/nothere.hex
+                                                           is missing``
+``+test=short +inject=sum``                                ``RESULT_SUM of short: read 0x000048ae, expected
+                                                           0x000048af``
+``+test=cases +seed=7 +inject=partial``                    ``RESULT_SUM 11168 core cycles after the START
+                                                           request of bound: read 0x00618000, expected
+                                                           0x00000000``, with the first pass taken as two
+                                                           passes long
+``+test=cases +seed=7 +inject=searched``                   ``RESULT_SUM 22364160 at 33053 core cycles after the
+                                                           START request of bound, outside 4 to 4 slots of
+                                                           6389760``, with a slot taken as searched as soon as
+                                                           the pass after it begins
 ========================================================== =====================================================
 
+Run from a folder whose ``build/eco1/source/tests/cases`` holds the case files of
+release 1.0, ``+test=short`` ends with ``case file
+build/eco1/source/tests/cases/short.hex has the format tag 0xcb7b0001, not
+0xcb7b0002``.
+
 Not checked
 -----------
 
@@ -192,6 +237,12 @@ Not checked
   mutant runs such a pulse left the first stage of the reset synchroniser set,
   although the RTL in both simulators clears it, so every core reset in the
   bench spans at least one core edge.
+* The cycle in which each power enters ``RESULT_SUM``. The running sum is
+  bounded by whole slots, and only in ``bound``, where every slot adds the same.
+  In the other cases the bench knows only the final sum.
+* ``RESULT_SUM`` after the two updates whose results are in no case file, the
+  one at the limits of the pass settings in ``errors`` and the uniform code
+  pass of ``cases``.
 * Scan mode. ``scan_mode`` and ``scan_en`` stay 0, and ``scan_out`` is not read
   because it carries the chains once they are stitched.
 
@@ -199,10 +250,11 @@ Surviving mutants
 -----------------
 
 The sign-off draw leaves two mutants alive over all modules and one in the
-control logic, within its bars (28 of 30 and 19 of 20 caught, run bench-3 in
-runs/). By the reasoning below, none of them changes an output for any input
-sequence, so no test can reach them. The sign-off's proof left all three
-undecided, and no other tool was run on them.
+control logic, within its bars (28 of 30 and 19 of 20 caught). This holds for
+release 1.0 (run bench-3 in runs/) and for release 1.1 (run eco1-h1b3), whose
+draw differs only in line numbers. By the reasoning below, none of them changes
+an output for any input sequence, so no test can reach them. The sign-off's
+proof left all three undecided, and no other tool was run on them.
 
 * ``cubeb_fft``, the saturation of stage 4's -j rotation (``z.re == 16'h8000``
   stuck at 0). The rotated value is always a halved difference of two 16-bit
@@ -219,6 +271,13 @@ undecided, and no other tool was run on them.
   neighbour register, and every neighbour that the interpolation uses is loaded
   again in the update that uses it.
 
+No mutant of the draw lies in the logic of ``RESULT_SUM``. Four faults were
+therefore put by hand into a copy of the patched RTL, one at a time, and each
+failed a run: the clear at start removed (``edges``, ``errors`` and ``cases``),
+the reset removed (``cases``, at the core reset after ``bound``), a write to
+``RESULT_SUM`` taken (``errors`` and ``cases``), and bit 27 read as 0 (``cases``,
+by the running sum of ``bound``). ``short`` passed with each of them.
+
 The reset of the first stage of the core's reset synchroniser survived runs
 bench-1 and bench-2. Without it the core leaves reset one core edge early. It is
 caught in run bench-3 by the ready probes of the ``resets`` run, described
diff --git a/tb/cubeb_trk_bench.sv b/tb/cubeb_trk_bench.sv
index 195d5ac..da788e2 100644
--- a/tb/cubeb_trk_bench.sv
+++ b/tb/cubeb_trk_bench.sv
@@ -5,8 +5,9 @@
 package cubeb_trk_bench_pkg;
 
   // case file layout
-  localparam int CASE_WORDS = 2336;
-  localparam logic [31:0] CASE_TAG = 32'hCB7B0001;
+  localparam string CASE_DIR = "build/eco1/source/tests/cases/";
+  localparam int CASE_WORDS = 2337;
+  localparam logic [31:0] CASE_TAG = 32'hCB7B0002;
   localparam int CASE_LANES = 1;
   localparam int CASE_CONFIG = 2;
   localparam int CASE_RESULT = 10;
@@ -14,6 +15,7 @@ package cubeb_trk_bench_pkg;
   localparam int CASE_PROBE = 16;
   localparam int CASE_CODE = 32;
   localparam int CASE_SAMPLES = 288;
+  localparam int CASE_SUM = 2336;
   localparam logic [31:0] CASE_SENTINEL = 32'hDEC0DE5A;
 
   // register map
@@ -33,6 +35,7 @@ package cubeb_trk_bench_pkg;
   localparam logic [15:0] ADDR_RESULT_DELAY = 16'h0010;
   localparam logic [15:0] ADDR_RESULT_RATE = 16'h0012;
   localparam logic [15:0] ADDR_RESULT_PEAK = 16'h0014;
+  localparam logic [15:0] ADDR_RESULT_SUM = 16'h0015;
   localparam logic [15:0] ADDR_CODE = 16'h1000;
   localparam logic [15:0] ADDR_SURFACE = 16'h2000;
 
@@ -145,6 +148,7 @@ package cubeb_trk_bench_pkg;
         16'h0012: return "RESULT_RATE";
         16'h0013: return "RESULT_POWER";
         16'h0014: return "RESULT_PEAK";
+        16'h0015: return "RESULT_SUM";
         default: begin
           if (address >= 16'h1000 && address <= 16'h11FF)
             return $sformatf("CODE bank %0d word %0d", address[8], address[7:0]);
@@ -397,10 +401,12 @@ package cubeb_trk_bench_pkg;
 
     task load_case(string name);
       string path;
-      path = {"tests/cases/", name, ".hex"};
+      path = {CASE_DIR, name, ".hex"};
       for (int w = 0; w < CASE_WORDS; w++) case_words[w] = CASE_SENTINEL;
       $readmemh(path, case_words);
-      if (case_words[0] !== CASE_TAG) fail({"case file ", path, " is missing or has no format tag"});
+      if (case_words[0] === CASE_SENTINEL) fail({"case file ", path, " is missing"});
+      if (case_words[0] !== CASE_TAG)
+        fail($sformatf("case file %s has the format tag 0x%08h, not 0x%08h", path, case_words[0], CASE_TAG));
       if (case_words[CASE_WORDS - 1] === CASE_SENTINEL) fail({"case file ", path, " is short"});
       if (case_words[CASE_LANES] != lanes)
         fail($sformatf("case %s holds for %0d lanes, the design has %0d", name, case_words[CASE_LANES], lanes));
@@ -515,6 +521,10 @@ package cubeb_trk_bench_pkg;
     int longest_passes = 0;
     int stall_density = 0;
     int stall_seed = 0;
+    logic [31:0] partial_sum = 0;
+    longint slot_sum = 0;
+    int sum_reads = 0;
+    int first_pass_reads = 0;
 
     task start_update(string what);
       logic [31:0] data;
@@ -526,6 +536,9 @@ package cubeb_trk_bench_pkg;
       check(!refused, {"START refused: ", what});
       bus.start_pending = 1;
       model_start();
+      partial_sum = 0;
+      sum_reads = 0;
+      first_pass_reads = 0;
       if (inject == "irq") bus.start_pending = 0;
       note({"update started: ", what});
     endtask
@@ -597,6 +610,9 @@ package cubeb_trk_bench_pkg;
         if (inject == "result" && r == 0) expected ^= 32'h1;
         expect_register(ADDR_RESULT_DELAY + 16'(r), expected, $sformatf("%s of %s", register_name(ADDR_RESULT_DELAY + 16'(r)), what));
       end
+      expected = case_words[CASE_SUM];
+      if (inject == "sum") expected ^= 32'h1;
+      expect_register(ADDR_RESULT_SUM, expected, {"RESULT_SUM of ", what});
 
       if (inject == "status") model_edges ^= 2'b01;
       check_status({"after ", what});
@@ -607,7 +623,42 @@ package cubeb_trk_bench_pkg;
         read_register(case_words[CASE_PROBE + 2 * p][15:0], data);
         check_value(data, expected, $sformatf("surface probe %0d (0x%04h) of %s", p, case_words[CASE_PROBE + 2 * p][15:0], what));
       end
-      note({"results, status and surface probes match: ", what});
+      note({"results, power sum, status and surface probes match: ", what});
+    endtask
+
+    // Slot n is searched during pass n + 1, so a read answered within the first pass gives 0, and
+    // the sum only grows towards the case's sum. The start is taken, and a read sampled, within
+    // ACK_LIMIT host cycles of its request. With slot_sum set, every slot adds that much.
+    task check_partial_sum(string what);
+      logic [31:0] data;
+      longint cycles;
+      longint margin;
+      longint begun;
+      longint searched;
+
+      read_register(ADDR_RESULT_SUM, data);
+      cycles = bus.ack_rise_cycle - start_request_cycle;
+      margin = longint'(2 * ACK_LIMIT * 20.0 / core_period);
+      begun = cycles / (inject == "partial" ? 2 * PASS_CYCLES : PASS_CYCLES);
+      if (begun > passes) begun = passes;
+      searched = (cycles - margin) / PASS_CYCLES - 1;
+      if (inject == "searched") searched = cycles / PASS_CYCLES;
+      if (searched < 0) searched = 0;
+      if (searched > passes) searched = passes;
+      sum_reads++;
+
+      if (begun == 0) begin
+        first_pass_reads++;
+        check_value(data, 32'h0, $sformatf("RESULT_SUM %0d core cycles after the START request of %s", cycles, what));
+      end
+      check(data >= partial_sum && data <= case_words[CASE_SUM],
+            $sformatf("RESULT_SUM %0d while %s runs, after %0d and with %0d at the end", data, what, partial_sum,
+                      case_words[CASE_SUM]));
+      if (slot_sum > 0 && stall_density == 0)
+        check(data >= searched * slot_sum && data <= begun * slot_sum,
+              $sformatf("RESULT_SUM %0d at %0d core cycles after the START request of %s, outside %0d to %0d slots of %0d",
+                        data, cycles, what, searched, begun, slot_sum));
+      partial_sum = data;
     endtask
 
     task clear_done(logic [31:0] value = 32'h2);
@@ -629,12 +680,15 @@ package cubeb_trk_bench_pkg;
       check_capture("after ARM");
       capture_block(SOURCE_CASE, 1, gap_high);
       start_update(name);
+      check_partial_sum(name);
       check_status({"while ", name, " runs"});
       check_capture({"while ", name, " runs"});
       exercise_banks();
+      check_partial_sum(name);
       wait_done(name);
       check_results(name);
       clear_done();
+      expect_register(ADDR_RESULT_SUM, case_words[CASE_SUM], {"RESULT_SUM after DONE of ", name, " was cleared"});
       check_banks();
       check_capture({"after ", name});
     endtask
@@ -662,7 +716,7 @@ package cubeb_trk_bench_pkg;
       check_capture(what);
       expect_register(ADDR_STALL, 32'h0, {"STALL ", what});
       for (int r = 0; r < 8; r++) expect_register(ADDR_CARR_FREQ + 16'(r), 32'h0, {register_name(ADDR_CARR_FREQ + 16'(r)), " ", what});
-      for (int r = 0; r < 5; r++) expect_register(ADDR_RESULT_DELAY + 16'(r), 32'h0, {register_name(ADDR_RESULT_DELAY + 16'(r)), " ", what});
+      for (int r = 0; r < 6; r++) expect_register(ADDR_RESULT_DELAY + 16'(r), 32'h0, {register_name(ADDR_RESULT_DELAY + 16'(r)), " ", what});
       check(bus.smp_armed === 0 && bus.irq_done === 0 && bus.irq_status === 0, {"outputs not at reset values ", what});
     endtask
 
@@ -774,6 +828,7 @@ package cubeb_trk_bench_pkg;
         expect_register(ADDR_CARR_FREQ + 16'(r), data & register_mask(ADDR_CARR_FREQ + 16'(r)));
       end
       check_status("while the stalled update runs");
+      check_partial_sum({case_name, " with stalls"});
 
       wait_done(case_name);
       check_results({case_name, " with stalls"});
@@ -1124,14 +1179,14 @@ package cubeb_trk_bench_pkg;
       expect_refusal(1, ADDR_CONTROL, 32'h1, "START with no complete half");
       check_status("after START with no complete half");
 
-      unlisted = '{16'h0005, 16'h0006, 16'h0007, 16'h0015, 16'h001F, 16'h0040, 16'h0100, 16'h0103,
+      unlisted = '{16'h0005, 16'h0006, 16'h0007, 16'h0016, 16'h001F, 16'h0040, 16'h0100, 16'h0103,
                    16'h0FFF, 16'h1200, 16'h1FFF, 16'h2800, 16'h3000, 16'h4002, 16'h8000, 16'hFFFF};
       foreach (unlisted[a]) begin
         expect_refusal(0, unlisted[a], 0, $sformatf("read of unlisted 0x%04h", unlisted[a]));
         expect_refusal(1, unlisted[a], random32(), $sformatf("write to unlisted 0x%04h", unlisted[a]));
       end
       expect_refusal(1, ADDR_ID, 32'h0, "write to ID");
-      for (int r = 0; r < 5; r++)
+      for (int r = 0; r < 6; r++)
         expect_refusal(1, ADDR_RESULT_DELAY + 16'(r), random32(), {"write to ", register_name(ADDR_RESULT_DELAY + 16'(r))});
       expect_refusal(0, ADDR_CONTROL, 0, "read of CONTROL");
       expect_refusal(1, ADDR_SURFACE + 16'(random_range(0, 2047)), random32(), "SURFACE write while idle");
@@ -1373,9 +1428,60 @@ package cubeb_trk_bench_pkg;
       check_capture("after rate");
 
       run_case("noise");
+      power_sum();
+      arm();
       uniform_code();
     endtask
 
+    // The sum of an update holds until the next start, which clears it. bound runs up to the
+    // largest sum, which a core reset then clears.
+    task power_sum();
+      logic [31:0] held;
+      logic [31:0] passes_value;
+      logic [31:0] id;
+
+      // refuse a start and a write, and keep the sum of noise
+      held = case_words[CASE_SUM];
+      passes_value = case_words[CASE_CONFIG + 7];
+      write_register(ADDR_PASSES, passes_value & 32'hFFFF_FFF0);
+      expect_refusal(1, ADDR_CONTROL, 32'h1, "START with NR 0");
+      write_register(ADDR_PASSES, passes_value);
+      expect_register(ADDR_RESULT_SUM, held, {"RESULT_SUM of ", case_name, " after a refused START"});
+      expect_refusal(1, ADDR_RESULT_SUM, ~held, "write to RESULT_SUM");
+      expect_register(ADDR_RESULT_SUM, held, {"RESULT_SUM of ", case_name, " after a refused write"});
+
+      // Read the running sum all through bound. Carrier and rate are 0 and every chip is 0, so
+      // every pass sees the same lanes, and every slot adds the same share of the sum.
+      load_case("bound");
+      slot_sum = case_words[CASE_SUM] / passes;
+      check(slot_sum * passes == case_words[CASE_SUM], $sformatf("sum %0d of bound is not a multiple of its %0d passes",
+                                                                 case_words[CASE_SUM], passes));
+      load_code(code_bank, 0);
+      configure();
+      capture_block(SOURCE_CASE);
+      start_update("bound");
+      check_partial_sum("bound");
+      expect_refusal(1, ADDR_RESULT_SUM, random32(), "write to RESULT_SUM while an update runs");
+      while (bus.irq_done !== 1'b1) begin
+        check_partial_sum("bound");
+        skip_cycles(random_range(500, 6000));
+      end
+      wait_done("bound");
+      slot_sum = 0;
+      note($sformatf("read the running sum %0d times, %0d of them in the first pass", sum_reads, first_pass_reads));
+      check_results("bound");
+      expect_register(ADDR_RESULT_SUM, case_words[CASE_SUM], "RESULT_SUM of bound read again");
+      clear_done();
+      expect_register(ADDR_RESULT_SUM, case_words[CASE_SUM], "RESULT_SUM after DONE of bound was cleared");
+      note($sformatf("power sum: held, cleared at start, %0d after bound", case_words[CASE_SUM]));
+
+      // clear the largest sum by core reset
+      pulse_core_reset(random_range(2, 20));
+      wait_ready(id);
+      check_reset_values("after core reset with the sum of bound");
+      note("power sum cleared by core reset");
+    endtask
+
     // With every chip 0 each lane adds the same samples, so the lanes of a slot must be equal.
     // The peak then lies in the first main lane, and the results follow from the settings.
     task uniform_code();
