// Cubeb-TRK testbench tests

`timescale 1ns/1ps

package cubeb_trk_bench_pkg;

  // case file layout
  localparam int CASE_WORDS = 2336;
  localparam logic [31:0] CASE_TAG = 32'hCB7B0001;
  localparam int CASE_LANES = 1;
  localparam int CASE_CONFIG = 2;
  localparam int CASE_RESULT = 10;
  localparam int CASE_EDGES = 15;
  localparam int CASE_PROBE = 16;
  localparam int CASE_CODE = 32;
  localparam int CASE_SAMPLES = 288;
  localparam logic [31:0] CASE_SENTINEL = 32'hDEC0DE5A;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_STALL = 16'h0004;
  localparam logic [15:0] ADDR_CARR_FREQ = 16'h0008;
  localparam logic [15:0] ADDR_CARR_PHASE = 16'h0009;
  localparam logic [15:0] ADDR_RATE_BASE = 16'h000A;
  localparam logic [15:0] ADDR_RATE_STEP = 16'h000B;
  localparam logic [15:0] ADDR_CODE_CHIP = 16'h000C;
  localparam logic [15:0] ADDR_CODE_FRAC = 16'h000D;
  localparam logic [15:0] ADDR_CODE_RATE = 16'h000E;
  localparam logic [15:0] ADDR_PASSES = 16'h000F;
  localparam logic [15:0] ADDR_RESULT_DELAY = 16'h0010;
  localparam logic [15:0] ADDR_RESULT_RATE = 16'h0012;
  localparam logic [15:0] ADDR_RESULT_PEAK = 16'h0014;
  localparam logic [15:0] ADDR_CODE = 16'h1000;
  localparam logic [15:0] ADDR_SURFACE = 16'h2000;

  localparam logic [31:0] ID_BASE = 32'hCB7B0001;
  localparam int HYPOTHESES = 48;
  localparam int BLOCK = 8192;
  localparam int PASS_CYCLES = 8192;
  localparam int DRAIN_ALLOWANCE = 1500;
  localparam int CODE_WORDS = 256;
  localparam int REAL_RATE_GAP = 60;
  localparam int ACK_LIMIT = 64;
  localparam int READY_CORE_CYCLES = 10;
  localparam int HOST_RESET_QUIET = 8;
  localparam int STALL_TOLERANCE = 64;

  // sample sources
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_NOISE = 1;

  // half states
  localparam int EMPTY = 0;
  localparam int FILLING = 1;
  localparam int COMPLETE = 2;
  localparam int IN_USE = 3;

  class cubeb_trk_bench;

    virtual cubeb_trk_bus bus;

    // run options
    string test_name = "short";
    string case_option = "";
    string inject = "";
    int seed = 1;
    int density = 0;
    real core_period = 8.146;
    real host_phase = 0.0;

    longint watchdog_cycles = 3_000_000;
    int checks = 0;

    function new(virtual cubeb_trk_bus bus);
      this.bus = bus;
    endfunction

    // random numbers
    bit [31:0] random_state = 32'h1234_5678;

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    // Wait a number of core cycles and land on a falling edge. One delay costs far less
    // simulation time than an event for every cycle.
    task skip_cycles(longint count);
      if (count > 2) #((count - 1.5) * core_period * 1ns);
      @(negedge bus.core_clk);
    endtask

    // let about a number of core cycles pass between two looks at the model
    task poll_cycles(int count);
      #(count * core_period * 1ns);
    endtask

    // reporting
    function void note(string message);
      $display("[%9.2f us, core cycle %0d] %s", $realtime / 1us, bus.core_cycle, message);
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL: %s (test %s, at %.3f us, core cycle %0d)", reason, test_name, $realtime / 1us, bus.core_cycle);
      $error("%s", reason);
      $finish;
    endfunction

    function void check(bit ok, string what);
      checks++;
      if (!ok) fail(what);
    endfunction

    function void check_value(logic [31:0] got, logic [31:0] expected, string what);
      checks++;
      if (got !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
    endfunction

    function string register_name(logic [15:0] address);
      case (address)
        16'h0000: return "ID";
        16'h0001: return "CONTROL";
        16'h0002: return "CAPTURE";
        16'h0003: return "STATUS";
        16'h0004: return "STALL";
        16'h0008: return "CARR_FREQ";
        16'h0009: return "CARR_PHASE";
        16'h000A: return "RATE_BASE";
        16'h000B: return "RATE_STEP";
        16'h000C: return "CODE_CHIP";
        16'h000D: return "CODE_FRAC";
        16'h000E: return "CODE_RATE";
        16'h000F: return "PASSES";
        16'h0010: return "RESULT_DELAY";
        16'h0011: return "RESULT_DOPPLER";
        16'h0012: return "RESULT_RATE";
        16'h0013: return "RESULT_POWER";
        16'h0014: return "RESULT_PEAK";
        default: begin
          if (address >= 16'h1000 && address <= 16'h11FF)
            return $sformatf("CODE bank %0d word %0d", address[8], address[7:0]);
          if (address >= 16'h2000 && address <= 16'h27FF)
            return $sformatf("SURFACE 0x%04h", address);
          return $sformatf("address 0x%04h", address);
        end
      endcase
    endfunction

    // register port

    bit drop_early = 0;

    task access(input bit write, input logic [15:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit refused);
      int cycles;

      @(negedge bus.host_clk);
      cycles = 0;
      while (bus.reg_ack !== 1'b0) begin
        @(negedge bus.host_clk);
        if (++cycles > ACK_LIMIT) fail("reg_ack stays high with no request");
      end

      bus.reg_req = 1;
      bus.reg_write = write;
      bus.reg_addr = address;
      bus.reg_wdata = write ? data : random32();

      // raise the request and wait for its answer
      cycles = 0;
      do begin
        @(negedge bus.host_clk);
        cycles++;
        if (drop_early && cycles == 1) begin
          drop_early = 0;
          bus.reg_req = 0;
        end
        if (cycles > ACK_LIMIT)
          fail($sformatf("no reg_ack within %0d host cycles for %s %s", ACK_LIMIT,
                         write ? "write to" : "read of", register_name(address)));
      end while (bus.reg_ack !== 1'b1);

      refused = bus.reg_err;
      read_data = bus.reg_rdata;
      if ((write || refused) && read_data !== 32'h0)
        fail($sformatf("reg_rdata 0x%08h with a %s", read_data, refused ? "refusal" : "write"));

      // drop the request, then scramble the bus that the port must have captured
      bus.reg_req = 0;
      bus.reg_write = 1'(random32());
      bus.reg_addr = 16'(random32());
      bus.reg_wdata = random32();

      @(negedge bus.host_clk);
      if (bus.reg_ack !== 1'b1) fail("reg_ack fell in the cycle that reg_req fell");
      cycles = 1;
      while (bus.reg_ack !== 1'b0) begin
        @(negedge bus.host_clk);
        if (++cycles > 3) fail("reg_ack still high two host cycles after reg_req fell");
      end
    endtask

    task write_register(logic [15:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit refused;
      access(1, address, data, read_data, refused);
      model_write(address, data, refused);
      check(!refused, $sformatf("write of 0x%08h to %s refused", data, register_name(address)));
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      bit refused;
      access(0, address, 0, data, refused);
      check(!refused, $sformatf("read of %s refused", register_name(address)));
    endtask

    task expect_register(logic [15:0] address, logic [31:0] expected, string what = "");
      logic [31:0] data;
      read_register(address, data);
      check_value(data, expected, what == "" ? register_name(address) : what);
    endtask

    task expect_refusal(bit write, logic [15:0] address, logic [31:0] data, string what);
      logic [31:0] read_data;
      bit refused;
      access(write, address, data, read_data, refused);
      if (inject == "refusal") refused = !refused;
      check(refused, $sformatf("%s was not refused", what));
    endtask

    task wait_ready(output logic [31:0] id);
      logic [31:0] data;
      bit refused;
      int tries;
      tries = 0;
      do begin
        access(0, ADDR_ID, 0, data, refused);
        if (++tries > 40) fail("register port still refusing requests after reset");
      end while (refused);
      id = data;
    endtask

    // capture model

    int half_state[2];
    int half_stamp[2];
    int stamp = 0;
    int fill_half = -1;
    int fill_count = 0;
    bit model_arm = 0;
    bit model_running = 0;
    bit model_done = 0;
    bit model_overrun = 0;
    bit model_short = 0;
    bit [1:0] model_edges = 0;
    bit [1:0] case_edges = 0;

    function int newest_half();
      if (half_state[0] == COMPLETE && half_state[1] == COMPLETE)
        return half_stamp[1] > half_stamp[0] ? 1 : 0;
      if (half_state[0] == COMPLETE) return 0;
      if (half_state[1] == COMPLETE) return 1;
      return -1;
    endfunction

    function void model_reset();
      bus.start_pending = 0;
      bus.done_expected = 0;
      half_state[0] = EMPTY;
      half_state[1] = EMPTY;
      fill_half = -1;
      fill_count = 0;
      model_arm = 0;
      model_running = 0;
      model_done = 0;
      model_overrun = 0;
      model_short = 0;
      model_edges = 0;
    endfunction

    function void model_strobe(bit epoch);
      int target;
      if (!bus.core_rst_n) return;

      if (epoch) begin
        if (fill_half >= 0) begin
          half_state[fill_half] = EMPTY;
          fill_half = -1;
          model_short = 1;
        end
        if (model_arm) begin
          target = -1;
          if (half_state[0] == EMPTY) target = 0;
          else if (half_state[1] == EMPTY) target = 1;
          else if (half_state[0] == COMPLETE && half_state[1] == COMPLETE) target = 1 - newest_half();
          if (target < 0) begin
            model_overrun = 1;
          end else begin
            half_state[target] = FILLING;
            fill_half = target;
            fill_count = 0;
          end
        end
      end

      if (fill_half >= 0) begin
        fill_count++;
        if (fill_count == BLOCK) begin
          half_state[fill_half] = COMPLETE;
          half_stamp[fill_half] = ++stamp;
          fill_half = -1;
        end
      end
    endfunction

    function void model_write(logic [15:0] address, logic [31:0] data, bit refused);
      if (refused) return;
      if (address == ADDR_CAPTURE) model_arm = data[0];
      if (address == ADDR_STATUS) begin
        if (data[1]) model_done = 0;
        if (data[2]) model_overrun = 0;
        if (data[3]) model_short = 0;
      end
    endfunction

    function void model_start();
      int half;
      half = newest_half();
      if (half < 0) fail("bench capture model has no complete half at an accepted start");
      half_state[half] = IN_USE;
      model_running = 1;
      model_edges = 0;
    endfunction

    function void model_finish();
      for (int half = 0; half < 2; half++)
        if (half_state[half] == IN_USE) half_state[half] = EMPTY;
      model_running = 0;
      model_done = 1;
      model_edges = case_edges;
    endfunction

    function logic [31:0] expected_capture();
      logic [31:0] value;
      int newest;
      newest = newest_half();
      value = {24'h0, 1'b0, newest >= 0, 2'(half_state[1]), 2'(half_state[0]), 1'b0, model_arm};
      if (newest == 1) value[7] = 1;
      if (inject == "capture") value[3] = !value[3];
      return value;
    endfunction

    function logic [31:0] expected_status();
      return {26'h0, model_edges, model_short, model_overrun, model_done, model_running};
    endfunction

    task check_capture(string what);
      logic [31:0] data;
      read_register(ADDR_CAPTURE, data);

      // Ignore bit 7 with no complete half. It names the newest complete half, and there is none.
      if (newest_half() < 0) data[7] = 0;
      check_value(data, expected_capture(), {"CAPTURE ", what});
      check(bus.smp_armed === model_arm, {"smp_armed differs from CAPTURE.ARM ", what});
    endtask

    task check_status(string what);
      logic [31:0] data;
      read_register(ADDR_STATUS, data);
      check_value(data, expected_status(), {"STATUS ", what});
      @(negedge bus.core_clk);
      check(bus.irq_done === model_done, {"irq_done differs from STATUS.DONE ", what});
      check(bus.irq_status === expected_status()[5:2], {"irq_status differs from STATUS bits 5:2 ", what});
    endtask

    // test case files

    logic [31:0] case_words [CASE_WORDS];
    logic [7:0] samples [BLOCK];
    string case_name = "";
    int lanes = 12;
    int groups = 4;
    int rates = 1;
    int group_count = 1;
    int first_group = 0;
    int passes = 1;
    int code_bank = 0;

    task load_case(string name);
      string path;
      path = {"tests/cases/", name, ".hex"};
      for (int w = 0; w < CASE_WORDS; w++) case_words[w] = CASE_SENTINEL;
      $readmemh(path, case_words);
      if (case_words[0] !== CASE_TAG) fail({"case file ", path, " is missing or has no format tag"});
      if (case_words[CASE_WORDS - 1] === CASE_SENTINEL) fail({"case file ", path, " is short"});
      if (case_words[CASE_LANES] != lanes)
        fail($sformatf("case %s holds for %0d lanes, the design has %0d", name, case_words[CASE_LANES], lanes));

      for (int i = 0; i < BLOCK; i++) samples[i] = case_words[CASE_SAMPLES + i / 4][8 * (i % 4) +: 8];
      rates = int'(case_words[CASE_CONFIG + 7][3:0]);
      first_group = int'(case_words[CASE_CONFIG + 7][11:8]);
      group_count = int'(case_words[CASE_CONFIG + 7][19:16]);
      code_bank = int'(case_words[CASE_CONFIG + 7][24]);
      passes = rates * group_count;
      case_edges = case_words[CASE_EDGES][5:4];
      case_name = name;
      note($sformatf("case %s: %0d rates x %0d groups from group %0d = %0d passes, code bank %0d",
                     name, rates, group_count, first_group, passes, code_bank));
    endtask

    // sample ingest

    bit feeder_stop = 0;
    int feeder_gap_override = 0;

    function void idle_samples();
      bus.smp_strobe = 0;
      bus.smp_epoch = 1'(random32());
      bus.smp_data = 8'(random32());
    endfunction

    int feed_count = 0;
    int feed_gap_low = 1;
    int feed_gap_high = 1;
    bit feed_epoch = 0;
    int feed_source = SOURCE_CASE;

    // start a run of strobes in the feeder process
    task feed_start(int count, int gap_low, int gap_high, bit epoch, int source);
      wait (!bus.feeder_busy);
      feed_count = count;
      feed_gap_low = gap_low;
      feed_gap_high = gap_high;
      feed_epoch = epoch;
      feed_source = source;
      bus.feeder_busy = 1;
    endtask

    task feed(int count, int gap_low, int gap_high, bit epoch, int source);
      feed_start(count, gap_low, gap_high, epoch, source);
      wait (!bus.feeder_busy);
    endtask

    task feeder();
      int gap;
      forever begin
        wait (bus.feeder_busy);
        for (int i = 0; i < feed_count && !feeder_stop; i++) begin
          @(negedge bus.core_clk);
          bus.smp_strobe = 1;
          bus.smp_epoch = feed_epoch && i == 0;
          bus.smp_data = feed_source == SOURCE_CASE ? samples[i % BLOCK] : 8'(random32());
          model_strobe(bus.smp_epoch);

          gap = feeder_gap_override > 0 ? feeder_gap_override : random_range(feed_gap_low, feed_gap_high);
          if (gap > 1) begin
            @(negedge bus.core_clk);
            idle_samples();
          end
          if (gap > 2) skip_cycles(gap - 2);
        end
        @(negedge bus.core_clk);
        idle_samples();
        bus.feeder_busy = 0;
      end
    endtask

    // capture a block and check that its half is complete
    task capture_block(int source, int gap_low = 1, int gap_high = 1);
      feed(BLOCK, gap_low, gap_high, 1, source);
      repeat (4) @(negedge bus.core_clk);
      check_capture($sformatf("after a block from %s", source == SOURCE_CASE ? case_name : "noise"));
    endtask

    // code bank and configuration

    task load_code(int bank, bit read_back);
      logic [31:0] data;
      for (int w = 0; w < CODE_WORDS; w++)
        write_register(ADDR_CODE + 16'(256 * bank + w), {random32() & 32'hFFFF_0000} | case_words[CASE_CODE + w]);
      if (read_back)
        for (int w = 0; w < CODE_WORDS; w++) begin
          read_register(ADDR_CODE + 16'(256 * bank + w), data);
          check_value(data, {16'h0, case_words[CASE_CODE + w][15:0]}, $sformatf("code bank %0d word %0d", bank, w));
        end
      note($sformatf("code bank %0d loaded%s", bank, read_back ? " and read back" : ""));
    endtask

    task configure(int density_value = 0, int seed_value = 0);
      for (int r = 0; r < 8; r++) write_register(ADDR_CARR_FREQ + 16'(r), case_words[CASE_CONFIG + r]);
      write_register(ADDR_STALL, density_value > 0 ? {16'(seed_value), 8'(density_value), 8'h01} : 32'h0);
    endtask

    task arm();
      write_register(ADDR_CAPTURE, 32'h1);
      @(negedge bus.core_clk);
      check(bus.smp_armed === 1'b1, "smp_armed low after CAPTURE.ARM was set");
    endtask

    // updates

    longint start_request_cycle = 0;
    longint update_cycles = 0;
    longint stalled_work = 0;
    longint longest_update = 0;
    int longest_passes = 0;
    int stall_density = 0;
    int stall_seed = 0;

    task start_update(string what);
      logic [31:0] data;
      bit refused;
      // Count from the request, not the acknowledge, so that the figure
      // bounds the update from above: the core accepts the start in between.
      access(1, ADDR_CONTROL, 32'h1, data, refused);
      start_request_cycle = bus.req_rise_cycle;
      check(!refused, {"START refused: ", what});
      bus.start_pending = 1;
      model_start();
      if (inject == "irq") bus.start_pending = 0;
      note({"update started: ", what});
    endtask

    // the LFSR count of stall requests over the first cycles of an update
    function longint stall_requests(int unsigned seed_value, int density_value, longint cycles);
      logic [15:0] lfsr;
      longint count;
      lfsr = seed_value[15:0] == 0 ? 16'h1 : seed_value[15:0];
      count = 0;
      for (longint c = 0; c < cycles; c++) begin
        if (int'(lfsr[7:0]) < density_value) count++;
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
      end
      return count;
    endfunction

    task wait_done(string what);
      longint limit;
      longint began;
      longint bound;
      longint stalls;
      longint work;

      limit = longint'((passes * PASS_CYCLES + DRAIN_ALLOWANCE) * 256.0 / (256 - stall_density) * 1.25) + 4000;
      began = bus.core_cycle;
      while (bus.irq_done !== 1'b1) begin
        skip_cycles(32);
        if (bus.core_cycle - began > limit) fail($sformatf("no irq_done within %0d core cycles of %s", limit, what));
      end

      // let the irq_done assertion see the start first
      skip_cycles(2);
      bus.start_pending = 0;
      bus.done_expected = 1;
      model_finish();

      update_cycles = bus.done_rise_cycle - start_request_cycle;
      bound = longint'(passes) * PASS_CYCLES + (inject == "bound" ? 0 : DRAIN_ALLOWANCE);
      if (stall_density == 0) begin
        note($sformatf("update done: %s, %0d core cycles for %0d passes", what, update_cycles, passes));
        check(update_cycles <= bound,
              $sformatf("update of %0d passes took %0d core cycles, over %0d", passes, update_cycles, bound));
        if (update_cycles > longest_update) begin
          longest_update = update_cycles;
          longest_passes = passes;
        end
      end else begin
        // A stalled cycle adds exactly one cycle, so the cycles left after the LFSR's requests
        // must still fit the unstalled length. The tolerance covers the few cycles of the update
        // that precede the START acknowledge.
        stalls = stall_requests(stall_seed, inject == "stall" ? stall_density / 2 : stall_density, update_cycles);
        work = update_cycles - stalls;
        stalled_work = work;
        note($sformatf("update done: %s, %0d core cycles, %0d stall requests at density %0d, %0d working cycles",
                       what, update_cycles, stalls, stall_density, work));
        check(work >= longint'(passes) * PASS_CYCLES - STALL_TOLERANCE && work <= bound + STALL_TOLERANCE,
              $sformatf("stalled update: %0d cycles less %0d stall requests is %0d, outside %0d to %0d",
                        update_cycles, stalls, work, passes * PASS_CYCLES, bound));
      end
    endtask

    task check_results(string what);
      logic [31:0] data;
      logic [31:0] expected;

      for (int r = 0; r < 5; r++) begin
        expected = case_words[CASE_RESULT + r];
        if (inject == "result" && r == 0) expected ^= 32'h1;
        expect_register(ADDR_RESULT_DELAY + 16'(r), expected, $sformatf("%s of %s", register_name(ADDR_RESULT_DELAY + 16'(r)), what));
      end

      if (inject == "status") model_edges ^= 2'b01;
      check_status({"after ", what});

      for (int p = 0; p < 8; p++) begin
        expected = case_words[CASE_PROBE + 2 * p + 1];
        if (inject == "probe" && p == 3) expected ^= 32'h100;
        read_register(case_words[CASE_PROBE + 2 * p][15:0], data);
        check_value(data, expected, $sformatf("surface probe %0d (0x%04h) of %s", p, case_words[CASE_PROBE + 2 * p][15:0], what));
      end
      note({"results, status and surface probes match: ", what});
    endtask

    task clear_done(logic [31:0] value = 32'h2);
      bus.clear_pending = 1;
      bus.done_expected = 0;
      write_register(ADDR_STATUS, value);
      @(negedge bus.core_clk);
      check(bus.irq_done === 1'b0, "irq_done still high after STATUS.DONE was cleared");
      @(negedge bus.core_clk);
      bus.clear_pending = 0;
    endtask

    // one whole update on the block of the loaded case
    task run_case(string name, bit read_back = 0, int gap_high = 1);
      load_case(name);
      load_code(code_bank, read_back);
      configure(stall_density, stall_seed);
      arm();
      check_capture("after ARM");
      capture_block(SOURCE_CASE, 1, gap_high);
      start_update(name);
      check_status({"while ", name, " runs"});
      check_capture({"while ", name, " runs"});
      exercise_banks();
      wait_done(name);
      check_results(name);
      clear_done();
      check_banks();
      check_capture({"after ", name});
    endtask

    // resets

    task pulse_core_reset(int cycles);
      #(random_range(0, int'(core_period * 1000) - 1) * 1ps);
      bus.core_reset_window = 1;
      bus.core_rst_n = 0;
      model_reset();
      repeat (cycles) @(posedge bus.core_clk);
      #(random_range(0, int'(core_period * 1000) - 1) * 1ps);
      bus.core_rst_n = 1;
      fork
        begin
          repeat (3) @(posedge bus.core_clk);
          bus.core_reset_window = 0;
        end
      join_none
    endtask

    task check_reset_values(string what);
      expect_register(ADDR_STATUS, 32'h0, {"STATUS ", what});
      check_capture(what);
      expect_register(ADDR_STALL, 32'h0, {"STALL ", what});
      for (int r = 0; r < 8; r++) expect_register(ADDR_CARR_FREQ + 16'(r), 32'h0, {register_name(ADDR_CARR_FREQ + 16'(r)), " ", what});
      for (int r = 0; r < 5; r++) expect_register(ADDR_RESULT_DELAY + 16'(r), 32'h0, {register_name(ADDR_RESULT_DELAY + 16'(r)), " ", what});
      check(bus.smp_armed === 0 && bus.irq_done === 0 && bus.irq_status === 0, {"outputs not at reset values ", what});
    endtask

    task bring_up();
      logic [31:0] id;

      // hold both resets from time zero
      repeat (4) @(posedge bus.host_clk);
      repeat (4) @(posedge bus.core_clk);
      bus.checking = 1;
      model_reset();

      // release them in random order and phase
      if (random32() % 2 == 1) begin
        #(random_range(0, 19999) * 1ps) bus.core_rst_n = 1;
        #(random_range(0, 19999) * 1ps) bus.host_rst_n = 1;
      end else begin
        #(random_range(0, 19999) * 1ps) bus.host_rst_n = 1;
        #(random_range(0, 19999) * 1ps) bus.core_rst_n = 1;
      end

      wait_ready(id);
      check(id[31:16] == 16'hCB7B && id[7:0] == 8'h01 && (id[15:8] == 8 || id[15:8] == 12),
            $sformatf("ID reads 0x%08h", id));
      lanes = int'(id[15:8]);
      groups = HYPOTHESES / lanes;
      check_value(id, ID_BASE + 32'(256 * lanes), "ID");
      note($sformatf("out of reset, ID 0x%08h, %0d lanes, %0d delay groups", id, lanes, groups));
      check_reset_values("after power-up reset");
    endtask

    // register file

    function logic [31:0] register_mask(logic [15:0] address);
      case (address)
        ADDR_STALL: return 32'hFFFF_FF01;
        ADDR_CODE_CHIP: return 32'h0000_0FFF;
        ADDR_CODE_FRAC: return 32'h00FF_FFFF;
        ADDR_CODE_RATE: return 32'h00FF_FFFF;
        ADDR_PASSES: return 32'h010F_0F0F;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    task check_register_file();
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] pattern [3];

      pattern[0] = 32'hFFFF_FFFF;
      pattern[1] = 32'hA5C3_5A3C;
      pattern[2] = random32();

      // write every configuration register, then read them all back
      for (int p = 0; p < 3; p++) begin
        for (int r = 0; r < 9; r++) begin
          address = r == 0 ? ADDR_STALL : ADDR_CARR_FREQ + 16'(r - 1);
          write_register(address, pattern[p] ^ (32'h9E37_79B9 * r));
        end
        for (int r = 0; r < 9; r++) begin
          address = r == 0 ? ADDR_STALL : ADDR_CARR_FREQ + 16'(r - 1);
          value = (pattern[p] ^ (32'h9E37_79B9 * r)) & register_mask(address);
          if (inject == "readback" && p == 1 && r == 3) value ^= 32'h10;
          expect_register(address, value);
        end
      end
      for (int r = 0; r < 9; r++) write_register(r == 0 ? ADDR_STALL : ADDR_CARR_FREQ + 16'(r - 1), 32'h0);

      // ARM alone is writable in CAPTURE, and STATUS has nothing to clear
      write_register(ADDR_CAPTURE, 32'hFFFF_FFFF);
      check_capture("with ARM set");
      write_register(ADDR_CAPTURE, 32'hFFFF_FFFE);
      check_capture("with ARM clear");
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_register(ADDR_STATUS, 32'h0);
      note("register file reads back with its masks");
    endtask

    // tests

    task test_short();
      bring_up();
      drop_early = inject == "ack";
      check_register_file();
      if (case_option == "") case_option = "short";
      run_case(case_option, 1, 2);
    endtask

    task test_stall();
      logic [31:0] data;

      bring_up();
      stall_density = density;
      stall_seed = random_range(0, 65535);
      if (case_option == "") case_option = "short";
      load_case(case_option);
      watchdog_cycles = bus.core_cycle + longint'((passes * PASS_CYCLES + DRAIN_ALLOWANCE) * 256.0 / (256 - stall_density) * 1.5) + 400_000;
      load_code(code_bank, 0);
      configure(stall_density, stall_seed);
      expect_register(ADDR_STALL, {16'(stall_seed), 8'(stall_density), 8'h01});
      arm();
      capture_block(SOURCE_CASE, 1, 3);
      start_update($sformatf("%s with stalls at density %0d, seed %0d", case_name, stall_density, stall_seed));

      // change the configuration under the running update, which must keep its copy
      for (int r = 0; r < 8; r++) begin
        data = random32();
        write_register(ADDR_CARR_FREQ + 16'(r), data);
        expect_register(ADDR_CARR_FREQ + 16'(r), data & register_mask(ADDR_CARR_FREQ + 16'(r)));
      end
      check_status("while the stalled update runs");

      wait_done(case_name);
      check_results({case_name, " with stalls"});
      clear_done();
    endtask

    task test_workload();
      longint began;

      bring_up();
      if (case_option == "") case_option = "full";
      load_case(case_option);
      load_code(code_bank, 0);
      configure();
      arm();

      // stream blocks at the real sample rate from here on
      fork
        begin
          feed(BLOCK, REAL_RATE_GAP, REAL_RATE_GAP, 1, SOURCE_CASE);
          feed(BLOCK, REAL_RATE_GAP, REAL_RATE_GAP, 1, SOURCE_CASE);
          feed(BLOCK, REAL_RATE_GAP, REAL_RATE_GAP, 1, SOURCE_CASE);
        end
      join_none

      note("capturing the first block at one sample every 60 core cycles");
      while (half_state[0] != COMPLETE) poll_cycles(64);
      skip_cycles(8);
      check_capture("after the first block");
      start_update({case_name, ", first block"});

      // watch the port while the update runs and the next block fills
      began = bus.core_cycle;
      while (bus.irq_done !== 1'b1 && bus.core_cycle - began < passes * PASS_CYCLES - 20000) begin
        skip_cycles(20000);
        check_status("while the first update runs");
        check_capture("while the second block fills");
      end
      wait_done({case_name, ", first block"});
      check_results({case_name, ", first block"});
      clear_done();
      check_capture("after the first update");

      // finish the second block quickly, then go back to the real rate for the third
      feeder_gap_override = 1;
      while (half_state[1] != COMPLETE) poll_cycles(16);
      feeder_gap_override = 0;
      skip_cycles(8);
      start_update({case_name, ", second block, captured during the first update"});
      wait_done({case_name, ", second block"});
      check_results({case_name, ", second block"});
      clear_done();

      feeder_stop = 1;
      wait (!bus.feeder_busy);
      feeder_stop = 0;

      $display("FIGURE update_cycles %0d", longest_update);
      $display("FIGURE update_passes %0d", longest_passes);
      check(longest_update <= longint'(longest_passes) * PASS_CYCLES + DRAIN_ALLOWANCE,
            $sformatf("sustained workload: %0d core cycles for %0d passes, over %0d", longest_update,
                      longest_passes, longest_passes * PASS_CYCLES + DRAIN_ALLOWANCE));
    endtask

    // host reset around a request: the core performs it exactly as taken or not at all
    task host_reset_trial(int trial, int fixed_delay = -1, int fixed_offset_ps = -1);
      logic [31:0] old_frequency;
      logic [31:0] new_frequency;
      logic [31:0] phase;
      logic [31:0] data;
      int variant;
      int delay;
      int cycles;
      bit hold;

      variant = trial % 3;
      old_frequency = random32();
      new_frequency = ~old_frequency;
      phase = random32();
      write_register(ADDR_CARR_FREQ, old_frequency);
      write_register(ADDR_CARR_PHASE, phase);
      write_register(ADDR_CODE_FRAC, 32'h00C0_FFEE);

      // raise the request that the reset will meet
      @(negedge bus.host_clk);
      bus.reg_req = 1;
      bus.reg_write = variant != 1;
      bus.reg_addr = variant != 1 ? ADDR_CARR_FREQ : ADDR_ID;
      bus.reg_wdata = new_frequency;
      delay = fixed_delay >= 0 ? fixed_delay : random_range(0, 10);
      for (cycles = 0; cycles < delay && bus.reg_ack !== 1'b1; cycles++) @(negedge bus.host_clk);
      #((fixed_offset_ps >= 0 ? fixed_offset_ps : random_range(0, 19999)) * 1ps);
      bus.host_reset_window = 1;
      bus.host_rst_n = 0;

      // the bus changes to the next request while the host side is in reset
      hold = variant == 2;
      bus.reg_req = hold;
      bus.reg_write = variant == 2;
      bus.reg_addr = ADDR_CARR_PHASE;
      bus.reg_wdata = variant == 2 ? ~phase : random32();
      if (variant == 2) phase = ~phase;
      repeat (random_range(1, 4)) begin
        @(negedge bus.host_clk);
        check(bus.reg_ack === 0 && bus.reg_err === 0 && bus.reg_rdata === 0, "register port outputs not idle in host reset");
      end
      #(random_range(0, 9999) * 1ps);
      bus.host_rst_n = 1;

      // the next request goes up in the first host cycle out of reset
      @(negedge bus.host_clk);
      bus.reg_req = 1;
      cycles = 1;
      while (bus.reg_ack !== 1'b1) begin
        @(negedge bus.host_clk);
        if (++cycles > ACK_LIMIT) fail("no answer to the first request after host reset");
      end
      check(cycles > HOST_RESET_QUIET, $sformatf("request answered %0d host cycles after host reset", cycles));
      check(bus.reg_err === 0, "first request after host reset refused");
      data = bus.reg_rdata;
      if (variant == 2) check_value(data, 32'h0, "reg_rdata of the write after host reset");
      else check_value(data, phase, "read of CARR_PHASE after host reset");
      bus.reg_req = 0;
      cycles = 0;
      while (bus.reg_ack !== 1'b0) begin
        @(negedge bus.host_clk);
        if (++cycles > 3) fail("reg_ack held after reg_req fell");
      end
      bus.host_reset_window = 0;

      // the request that met the reset was performed whole or not at all
      read_register(ADDR_CARR_FREQ, data);
      if (variant == 1) check_value(data, old_frequency, "CARR_FREQ after a read met host reset");
      else check(data === old_frequency || data === new_frequency,
                 $sformatf("CARR_FREQ 0x%08h after host reset, neither 0x%08h nor 0x%08h", data, old_frequency, new_frequency));
      expect_register(ADDR_CARR_PHASE, phase, "CARR_PHASE after host reset");
      expect_register(ADDR_CODE_FRAC, 32'h00C0_FFEE, "CODE_FRAC after host reset");
      note($sformatf("host reset trial %0d: %s met after %0d host cycles, CARR_FREQ %s", trial,
                     variant == 1 ? "read" : "write", delay, data === new_frequency ? "written" : "kept"));
    endtask

    // core reset while a write is pending: refused, and never performed
    task core_reset_write_trial(int trial);
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] id;
      int cycles;

      case (trial % 3)
        0: begin address = ADDR_CAPTURE; value = 32'h1; old_value = 32'h0; end
        1: begin address = ADDR_CARR_FREQ; value = random32(); old_value = 32'h0; end
        default: begin
          address = ADDR_CODE + 16'(256 * code_bank + random_range(0, 255));
          old_value = {16'h0, case_words[CASE_CODE + int'(address[7:0])][15:0]};
          value = ~old_value & 32'hFFFF;
        end
      endcase

      @(negedge bus.host_clk);
      bus.reg_req = 1;
      bus.reg_write = 1;
      bus.reg_addr = address;
      bus.reg_wdata = value;
      #(random_range(0, 9999) * 1ps);
      bus.core_reset_window = 1;
      bus.core_rst_n = 0;
      model_reset();
      repeat (random_range(2, 20)) @(posedge bus.core_clk);
      #(random_range(0, int'(core_period * 1000) - 1) * 1ps);
      bus.core_rst_n = 1;
      repeat (3) @(posedge bus.core_clk);
      bus.core_reset_window = 0;

      cycles = 0;
      while (bus.reg_ack !== 1'b1) begin
        @(negedge bus.host_clk);
        if (++cycles > ACK_LIMIT) fail("no answer to a write that met core reset");
      end
      check(bus.reg_err === 1'b1, $sformatf("write to %s that met core reset was not refused", register_name(address)));
      check_value(bus.reg_rdata, 32'h0, "reg_rdata of a refused write");
      bus.reg_req = 0;
      cycles = 0;
      while (bus.reg_ack !== 1'b0) begin
        @(negedge bus.host_clk);
        if (++cycles > 3) fail("reg_ack held after reg_req fell");
      end

      wait_ready(id);
      if (address == ADDR_CAPTURE) check_capture("after a write met core reset");
      else expect_register(address, old_value, {register_name(address), " after a write met core reset"});
      note($sformatf("core reset trial %0d: write to %s refused and not performed", trial, register_name(address)));
    endtask

    // The ready state reaches the host side no sooner than the second host edge after the tenth
    // core edge from the rise of core_rst_n, so a request raised at that core edge must be refused.
    // The release puts a host edge between the ninth and tenth core edges, where a core released
    // one edge early would already look ready. Every reset spans core edges, because a shorter
    // pulse left the first synchroniser stage set in the netlist simulation of the mutant runs.
    task ready_probe(int trial);
      realtime period;
      realtime edge_time;
      logic [31:0] id;
      bit placed;
      int cycles;

      period = core_period * 1ns;
      @(negedge bus.host_clk);
      bus.core_reset_window = 1;
      bus.core_rst_n = 0;
      model_reset();
      repeat (random_range(6, 12)) @(posedge bus.core_clk);

      // find a core edge whose tenth successor follows a host edge by half a nanosecond or more
      placed = 0;
      for (int tries = 0; tries < 64 && !placed; tries++) begin
        @(posedge bus.core_clk);
        edge_time = bus.host_rise_time;
        while (edge_time < $realtime + 9 * period + 0.5ns) edge_time += 20ns;
        placed = edge_time < $realtime + 10 * period - 0.5ns;
      end
      check(placed, "no core edge found for the ready probe");
      #(period / 4);
      bus.core_rst_n = 1;

      // raise the request at the tenth core edge
      repeat (10) @(posedge bus.core_clk);
      if (inject == "ready") begin
        @(posedge bus.host_clk);
        #1ns;
      end
      bus.reg_req = 1;
      bus.reg_write = 0;
      bus.reg_addr = ADDR_ID;
      bus.reg_wdata = random32();

      // take the answer and end the handshake
      cycles = 0;
      while (bus.reg_ack !== 1'b1) begin
        @(negedge bus.host_clk);
        if (++cycles > ACK_LIMIT) fail("no answer to the ready probe");
      end
      check(bus.reg_err === 1'b1,
            $sformatf("request raised at the tenth core edge after core reset was not refused (probe %0d)", trial));
      check_value(bus.reg_rdata, 32'h0, "reg_rdata of the refused ready probe");
      bus.reg_req = 0;
      cycles = 0;
      while (bus.reg_ack !== 1'b0) begin
        @(negedge bus.host_clk);
        if (++cycles > 3) fail("reg_ack held after reg_req fell");
      end
      bus.core_reset_window = 0;

      wait_ready(id);
      note($sformatf("ready probe %0d: request at the tenth core edge after core reset refused", trial));
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] id;
      bit refused;
      longint released;
      longint released_host;
      int length;

      bring_up();
      load_case("short");
      load_code(code_bank, 0);
      configure();
      arm();
      capture_block(SOURCE_CASE);
      start_update("short, host resets while it runs");

      // host resets do not touch the running update
      for (int trial = 0; trial < 9; trial++) host_reset_trial(trial);

      // Hit the few nanoseconds after the port forwards a write, while the
      // request is still in the core's synchroniser and the bus already moves.
      for (int offset = 0; offset < 24; offset++) host_reset_trial(0, 1, 13200 + 280 * offset);
      check_status("after host resets");
      check_capture("after host resets");
      wait_done("short after host resets");
      check_results("short after host resets");
      clear_done();

      // core reset in the middle of an update
      configure();
      arm();
      capture_block(SOURCE_CASE);
      start_update("short, to be cut by core reset");
      skip_cycles(random_range(1000, passes * PASS_CYCLES - 1000));
      note("core reset during the update");
      length = random_range(20, 40);
      fork
        pulse_core_reset(length);
        begin
          // strobes in core reset are ignored
          @(negedge bus.core_clk);
          @(negedge bus.core_clk);
          feed(length - 8, 1, 1, 1, SOURCE_NOISE);
        end
      join
      released = bus.core_cycle;
      released_host = bus.host_cycle;
      access(0, ADDR_ID, 0, data, refused);
      check(refused, "request in the first host cycle after core reset was not refused");
      wait_ready(id);
      check(bus.ack_rise_cycle - released >= READY_CORE_CYCLES && bus.ack_rise_host - released_host >= 2,
            $sformatf("register port ready %0d core cycles after core reset", bus.ack_rise_cycle - released));
      check_reset_values("after core reset during an update");
      skip_cycles(passes * PASS_CYCLES / 4);
      check(bus.irq_done === 1'b0, "irq_done after the update was cut by core reset");
      note("update stopped and registers cleared by core reset");

      // core reset while a write crosses
      for (int trial = 0; trial < 6; trial++) core_reset_write_trial(trial);

      // ready state after core reset
      for (int trial = 0; trial < 4; trial++) ready_probe(trial);

      // code memory survives, and the next update is whole
      for (int w = 0; w < CODE_WORDS; w++) begin
        read_register(ADDR_CODE + 16'(256 * code_bank + w), data);
        check_value(data, {16'h0, case_words[CASE_CODE + w][15:0]}, $sformatf("code word %0d after core resets", w));
      end
      configure();
      arm();
      capture_block(SOURCE_CASE);
      start_update("short after core resets");
      wait_done("short after core resets");
      check_results("short after core resets");
      clear_done();
    endtask

    task test_errors();
      logic [31:0] base_passes;
      logic [31:0] data;
      logic [15:0] unlisted [16];
      int short_length;

      bring_up();
      load_case("short");
      load_code(code_bank, 0);
      configure();
      base_passes = case_words[CASE_CONFIG + 7];

      // refusals with nothing captured
      expect_refusal(1, ADDR_CONTROL, 32'h1, "START with no complete half");
      check_status("after START with no complete half");

      unlisted = '{16'h0005, 16'h0006, 16'h0007, 16'h0015, 16'h001F, 16'h0040, 16'h0100, 16'h0103,
                   16'h0FFF, 16'h1200, 16'h1FFF, 16'h2800, 16'h3000, 16'h4002, 16'h8000, 16'hFFFF};
      foreach (unlisted[a]) begin
        expect_refusal(0, unlisted[a], 0, $sformatf("read of unlisted 0x%04h", unlisted[a]));
        expect_refusal(1, unlisted[a], random32(), $sformatf("write to unlisted 0x%04h", unlisted[a]));
      end
      expect_refusal(1, ADDR_ID, 32'h0, "write to ID");
      for (int r = 0; r < 5; r++)
        expect_refusal(1, ADDR_RESULT_DELAY + 16'(r), random32(), {"write to ", register_name(ADDR_RESULT_DELAY + 16'(r))});
      expect_refusal(0, ADDR_CONTROL, 0, "read of CONTROL");
      expect_refusal(1, ADDR_SURFACE + 16'(random_range(0, 2047)), random32(), "SURFACE write while idle");
      expect_register(ADDR_ID, ID_BASE + 32'(256 * lanes), "ID after a refused write");
      for (int r = 0; r < 8; r++)
        expect_register(ADDR_CARR_FREQ + 16'(r), case_words[CASE_CONFIG + r] & register_mask(ADDR_CARR_FREQ + 16'(r)),
                        {register_name(ADDR_CARR_FREQ + 16'(r)), " after refusals"});
      note("unlisted, read-only and write-only accesses refused");

      // pass settings out of range, each with a complete half waiting
      arm();
      capture_block(SOURCE_CASE, 1, 2);
      write_register(ADDR_CONTROL, 32'h0);
      check_status("after a CONTROL write without START");
      begin
        logic [31:0] bad [7];
        bad[0] = {base_passes[31:4], 4'd0};
        bad[1] = {base_passes[31:4], 4'd9};
        bad[2] = {base_passes[31:4], 4'd15};
        bad[3] = {base_passes[31:20], 4'd0, base_passes[15:0]};
        bad[4] = {base_passes[31:20], 4'd1, base_passes[15:12], 4'(groups), base_passes[7:0]};
        bad[5] = {base_passes[31:20], 4'd2, base_passes[15:12], 4'(groups - 1), base_passes[7:0]};
        bad[6] = {base_passes[31:20], 4'(groups + 1), base_passes[15:12], 4'd0, base_passes[7:0]};
        for (int b = 0; b < 7; b++) begin
          write_register(ADDR_PASSES, bad[b]);
          expect_refusal(1, ADDR_CONTROL, 32'h1, $sformatf("START with PASSES 0x%08h", bad[b]));
        end
      end
      write_register(ADDR_PASSES, base_passes);
      write_register(ADDR_CODE_CHIP, 32'd4092);
      expect_refusal(1, ADDR_CONTROL, 32'h1, "START with CODE_CHIP 4092");
      write_register(ADDR_CODE_CHIP, 32'hFFF);
      expect_refusal(1, ADDR_CONTROL, 32'h1, "START with CODE_CHIP 4095");
      check_status("after refused starts");
      check_capture("after refused starts");
      note("starts with pass settings out of range refused, block kept");

      // the limits themselves are accepted
      write_register(ADDR_CODE_CHIP, 32'd4091);
      write_register(ADDR_PASSES, {base_passes[31:20], 4'd1, base_passes[15:12], 4'(groups - 1), base_passes[7:4], 4'd1});
      passes = 1;
      start_update("one pass in the last group at CODE_CHIP 4091");
      wait_done("the update at the limits");

      // its results are not in the case, so only the edge bits are taken from the design
      read_register(ADDR_STATUS, data);
      model_edges = data[5:4];
      check_value(data & 32'hF, expected_status() & 32'hF, "STATUS after the update at the limits");
      clear_done();

      // collisions with a running update
      passes = rates * group_count;
      configure();
      capture_block(SOURCE_CASE, 1, 2);
      read_register(ADDR_SURFACE + 16'(random_range(0, 2047)), data);
      start_update("short, with colliding requests");
      expect_refusal(1, ADDR_CONTROL, 32'h1, "START while an update runs");
      expect_refusal(1, ADDR_SURFACE + 16'(random_range(0, 2047)), random32(), "SURFACE write while an update runs");
      exercise_banks();
      write_register(ADDR_CARR_FREQ, ~case_words[CASE_CONFIG]);
      write_register(ADDR_PASSES, 32'h0);
      write_register(ADDR_STATUS, 32'hE);
      check_status("after colliding requests");
      wait_done("short, with colliding requests");
      check_results("short, with colliding requests");
      clear_done();
      check_banks();
      note("collisions refused or taken as listed, running update whole");

      // an epoch cuts a block short in either half, and the next block takes that half
      configure();
      for (int half = 0; half < 2; half++) begin
        if (half == 1) capture_block(SOURCE_NOISE);
        short_length = random_range(100, BLOCK - 100);
        feed(short_length, 1, 1, 1, SOURCE_NOISE);
        check_capture($sformatf("after %0d samples of a block in half %0d", short_length, half));
        capture_block(SOURCE_CASE, 1, 2);
        check_status($sformatf("after a short block in half %0d", half));
        start_update($sformatf("short, after a short block in half %0d", half));
        wait_done("short, after a short block");
        check_results("short, after a short block");
        write_register(ADDR_STATUS, 32'h8);
        check_status("after SHORT_BLOCK was cleared");
        clear_done();
      end
      note("short blocks discarded and flagged");

      // clearing ARM lets the filling block complete and starts no other
      feed_start(BLOCK, 2, 2, 1, SOURCE_NOISE);
      while (fill_count <= 1000) poll_cycles(16);
      write_register(ADDR_CAPTURE, 32'h0);
      @(negedge bus.core_clk);
      check(bus.smp_armed === 1'b0, "smp_armed high after ARM was cleared");
      check_capture("after ARM was cleared while a block fills");
      wait (!bus.feeder_busy);
      repeat (4) @(negedge bus.core_clk);
      check_capture("after the block completed with ARM clear");
      feed(200, 1, 1, 1, SOURCE_NOISE);
      repeat (4) @(negedge bus.core_clk);
      check_capture("after an epoch with ARM clear");
      check_status("after an epoch with ARM clear");

      // an epoch still cuts short a block that fills with ARM clear, and starts none
      arm();
      feed_start(BLOCK, 2, 2, 1, SOURCE_NOISE);
      while (fill_count <= 1000) poll_cycles(16);
      write_register(ADDR_CAPTURE, 32'h0);
      feeder_stop = 1;
      wait (!bus.feeder_busy);
      feeder_stop = 0;
      feed(200, 1, 1, 1, SOURCE_NOISE);
      repeat (4) @(negedge bus.core_clk);
      check_capture("after an epoch cut a block filling with ARM clear");
      check_status("after an epoch cut a block filling with ARM clear");
      write_register(ADDR_STATUS, 32'h8);
      check_status("after SHORT_BLOCK was cleared");
      note("ARM cleared during a block: the block completed, later epochs cut a block or were ignored");
    endtask

    // code banks: the running bank is refused, the other one is open
    logic [15:0] running_word;
    logic [15:0] other_word;

    task exercise_banks();
      logic [31:0] kept;
      logic [31:0] value;
      running_word = ADDR_CODE + 16'(256 * code_bank + random_range(0, 255));
      other_word = ADDR_CODE + 16'(256 * (1 - code_bank) + random_range(0, 255));
      value = random32();
      expect_refusal(0, running_word, 0, "read of the running code bank");
      expect_refusal(1, running_word, ~case_words[CASE_CODE + int'(running_word[7:0])], "write to the running code bank");

      // the other bank may hold the next case's code, so its word is put back
      read_register(other_word, kept);
      write_register(other_word, value);
      expect_register(other_word, value & 32'hFFFF, "the code bank that no update uses");
      write_register(other_word, kept);
      expect_refusal(0, ADDR_SURFACE + 16'(random_range(0, 2047)), 0, "SURFACE read while an update runs");
    endtask

    task check_banks();
      expect_register(running_word, {16'h0, case_words[CASE_CODE + int'(running_word[7:0])][15:0]},
                      "code word after a refused write");
    endtask

    task test_overrun();
      stall_density = 240;
      stall_seed = random_range(0, 65535);
      bring_up();
      if (case_option == "") case_option = "short";
      load_case(case_option);
      watchdog_cycles = bus.core_cycle + 3 * (passes * PASS_CYCLES + DRAIN_ALLOWANCE) * 16 + 600_000;
      load_code(code_bank, 0);
      configure(stall_density, stall_seed);
      arm();
      capture_block(SOURCE_CASE);
      start_update($sformatf("%s with stalls at density %0d", case_name, stall_density));

      // the next block fills the other half, and the one after finds no free half
      capture_block(SOURCE_CASE, 1, 2);
      check_status("after the second block");
      feed(BLOCK, 1, 1, 1, SOURCE_NOISE);
      repeat (4) @(negedge bus.core_clk);
      check_status("after a block with no free half");
      check_capture("after a block with no free half");
      feed(random_range(10, 3000), 1, 1, 1, SOURCE_NOISE);
      repeat (4) @(negedge bus.core_clk);
      check_status("after a second skipped block");
      check_capture("after a second skipped block");

      wait_done("the stalled update under overrun");
      check_results("the stalled update under overrun");
      write_register(ADDR_STATUS, 32'h4);
      check_status("after OVERRUN was cleared");
      clear_done();

      // the block that stayed complete is whole, and its update is as long as the stalled one's work
      stall_density = 0;
      write_register(ADDR_STALL, 32'h0);
      start_update("the block captured during the stalled update");
      wait_done("the block captured during the stalled update");
      check(stalled_work - update_cycles <= STALL_TOLERANCE && update_cycles - stalled_work <= STALL_TOLERANCE,
            $sformatf("stalled update worked %0d cycles, the same update without stalls took %0d", stalled_work, update_cycles));
      check_results("the block captured during the stalled update");
      clear_done();
      check_capture("after both updates");
    endtask

    task test_edges();
      bring_up();
      run_case("edge_low");

      // writing 1 to the edge bits leaves them
      write_register(ADDR_STATUS, 32'h3F);
      check_status("after writing ones to every STATUS bit");
      run_case("edge_high");
      check_status("after edge_high");
    endtask

    task test_cases();
      bring_up();

      // a new block replaces the older of two complete halves, and a start takes the newest
      load_case("groups");
      load_code(code_bank, 0);
      configure();
      arm();
      capture_block(SOURCE_NOISE);
      capture_block(SOURCE_NOISE);
      capture_block(SOURCE_CASE, 1, 2);
      start_update("groups, on the newest of two complete halves");
      exercise_banks();
      wait_done("groups");
      check_results("groups");
      clear_done();
      check_banks();
      check_capture("after groups");

      // two cases wait in the two halves, with their codes in the two banks
      load_case("rate");
      load_code(code_bank, 0);
      capture_block(SOURCE_CASE);
      load_case("bank1");
      load_code(code_bank, 1);
      capture_block(SOURCE_CASE, 1, 2);
      configure();
      start_update("bank1, on the newer half");
      exercise_banks();
      wait_done("bank1");
      check_results("bank1");
      clear_done();
      check_capture("after bank1");
      load_case("rate");
      configure();
      start_update("rate, on the half that waited");
      wait_done("rate");
      check_results("rate");
      clear_done();
      check_capture("after rate");

      run_case("noise");
      uniform_code();
    endtask

    // With every chip 0 each lane adds the same samples, so the lanes of a slot must be equal.
    // The peak then lies in the first main lane, and the results follow from the settings.
    task uniform_code();
      logic [31:0] first [32];
      logic [31:0] data;
      logic [15:0] address;

      note("uniform code: every lane of the slot must match the first");
      for (int w = 0; w < CODE_WORDS; w++) write_register(ADDR_CODE + 16'(w), 32'h0);
      for (int r = 0; r < 7; r++) write_register(ADDR_CARR_FREQ + 16'(r), 32'h0);
      write_register(ADDR_PASSES, 32'h0001_0001);
      passes = 1;
      case_edges = 0;
      capture_block(SOURCE_NOISE);
      start_update("one pass with a uniform code");
      wait_done("one pass with a uniform code");

      // with the code phase at 0, run centre c2 is 3 for hypothesis 0
      expect_register(ADDR_RESULT_DELAY, 32'd384, "RESULT_DELAY with a uniform code");
      expect_register(ADDR_RESULT_RATE, 32'd0, "RESULT_RATE with a uniform code");
      read_register(ADDR_RESULT_PEAK, data);
      check_value(data & 32'hFFFF_FF00, 32'h0, "RESULT_PEAK lane, rate and group with a uniform code");
      check_status("after the uniform code");

      for (int lane = 0; lane < lanes + 2; lane++)
        for (int u = 0; u < 32; u++) begin
          address = ADDR_SURFACE + 16'(2 * (16 * lane + u / 2) + u % 2);
          read_register(address, data);
          if (lane == 0) first[u] = data;
          else check_value(data, first[u], $sformatf("lane %0d word %0d with a uniform code", lane, u));
        end
      clear_done();
      note("uniform code: every lane equal, results as set");
    endtask

    // plusargs and the random start
    function void setup();
      string name;

      if ($value$plusargs("test=%s", name)) test_name = name;
      if ($value$plusargs("case=%s", name)) case_option = name;
      if ($value$plusargs("inject=%s", name)) inject = name;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("density=%d", density));
      void'($value$plusargs("period_ns=%f", core_period));
      if (core_period < 1.0 || core_period > 100.0) fail($sformatf("core clock period %f ns out of range", core_period));

      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (random_state == 0) random_state = 1;
      void'(random32());
      host_phase = random_range(0, 19999) / 1000.0;
    endfunction

    task run();
      note($sformatf("test %s, seed %0d, core clock %.3f ns, host clock 20 ns from %.3f ns%s", test_name, seed,
                     core_period, host_phase, inject == "" ? "" : {", injecting ", inject}));
      fork
        feeder();
        watchdog();
      join_none

      case (test_name)
        "short": test_short();
        "stall": test_stall();
        "workload": test_workload();
        "resets": test_resets();
        "errors": test_errors();
        "overrun": test_overrun();
        "edges": test_edges();
        "cases": test_cases();
        default: fail({"unknown test ", test_name});
      endcase

      note($sformatf("%0d checks passed", checks));
      $display("BENCH PASS");
      $finish;
    endtask

    task watchdog();
      forever begin
        poll_cycles(1000);
        if (inject == "hang") watchdog_cycles = 30_000;
        if (bus.core_cycle > watchdog_cycles)
          fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      end
    endtask

  endclass

endpackage
