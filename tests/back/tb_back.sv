// Back-end testbench

module tb_back;

  parameter int LANES = 12;

  localparam int FRAMES       = LANES + 2;
  localparam int PASS_TABLE   = 16;
  localparam int SUMS         = PASS_TABLE + 4 * 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] case_words [65536];
  string       case_file;
  int          density;
  int          seed;
  int          active;
  int          unload_delay;
  int          jitter;
  int          jitter_seed;
  int          passes;
  int          surface_base;
  int          errors;
  int          checks;

  // configuration as the register file presents it
  logic        start;
  logic [31:0] cfg_carr_freq;
  logic [31:0] cfg_carr_phase;
  logic [31:0] cfg_rate_base;
  logic [31:0] cfg_rate_step;
  logic [11:0] cfg_code_chip;
  logic [23:0] cfg_code_frac;
  logic [23:0] cfg_code_rate;
  logic [31:0] cfg_passes;
  logic        cfg_stall_enable;
  logic [7:0]  cfg_stall_density;
  logic [15:0] cfg_stall_seed;
  logic        active_half;

  // sequencer outputs
  logic        running;
  logic        done;
  logic        active_code_bank;
  logic        pass_start;
  logic        half;
  logic        code_bank;
  logic [11:0] code_chip;
  logic [23:0] code_frac;
  logic [23:0] code_rate;
  logic [2:0]  group;
  logic [31:0] carr_phase;
  logic [31:0] carr_freq;
  logic [35:0] rate_s;
  logic [1:0]  pass_slot;
  logic [2:0]  rate_last;
  logic [2:0]  group_first;
  logic [2:0]  group_last;
  logic [2:0]  chip_eighth;
  logic        stall_replay;
  logic        stall_lanes;
  logic        stall_fft;
  logic        stall_search;
  logic        stall_surface;

  // unload stream
  logic        unload_valid;
  logic [4:0]  unload_lane;
  logic [4:0]  unload_sub;
  logic [1:0]  unload_slot;
  logic [31:0] unload_value;

  // surface SRAMs
  logic        surf0_read;
  logic        surf0_write;
  logic [8:0]  surf0_addr;
  logic [63:0] surf0_wdata;
  logic [63:0] surf0_wmask;
  logic        surf0_hold;
  logic [63:0] surf0_rdata;
  logic        surf1_read;
  logic        surf1_write;
  logic [8:0]  surf1_addr;
  logic [63:0] surf1_wdata;
  logic [63:0] surf1_wmask;
  logic        surf1_hold;
  logic [63:0] surf1_rdata;

  // host read-back
  logic        host_surf_read;
  logic [10:0] host_surf_addr;
  logic        host_surf_ack;
  logic [31:0] host_surf_data;

  // between surface, search and interpolation
  logic        cross_read;
  logic        cross_sram;
  logic [8:0]  cross_addr;
  logic        cross_grant;
  logic [63:0] read_data;
  logic        search_valid;
  logic [3:0]  search_lane;
  logic [4:0]  search_pos;
  logic [11:0] search_re;
  logic [11:0] search_im;
  logic        fft_done;
  logic [1:0]  fft_slot;
  logic        interp_start;
  logic [23:0] peak_power;
  logic [3:0]  peak_lane;
  logic [4:0]  peak_bin;
  logic [2:0]  peak_rate;
  logic [2:0]  peak_group;
  logic [23:0] delay_minus;
  logic [23:0] delay_plus;
  logic [23:0] doppler_minus;
  logic [23:0] doppler_plus;
  logic [23:0] rate_minus;
  logic [23:0] rate_plus;
  logic        posted;

  // results
  logic [15:0] result_delay;
  logic [15:0] result_doppler;
  logic [15:0] result_rate;
  logic [23:0] result_power;
  logic [4:0]  result_bin;
  logic [4:0]  result_lane;
  logic [2:0]  result_rate_index;
  logic [3:0]  result_group;
  logic        edge_low;
  logic        edge_high;

  longint      wall = 0;

  always #4 clk = ~clk;

  // count every cycle
  always @(posedge clk) begin
    wall <= wall + 1;
  end

  cubeb_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .cfg_carr_freq     (cfg_carr_freq),
    .cfg_carr_phase    (cfg_carr_phase),
    .cfg_rate_base     (cfg_rate_base),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_code_chip     (cfg_code_chip),
    .cfg_code_frac     (cfg_code_frac),
    .cfg_code_rate     (cfg_code_rate),
    .cfg_rate_count    (cfg_passes[3:0]),
    .cfg_group_first   (cfg_passes[11:8]),
    .cfg_group_count   (cfg_passes[19:16]),
    .cfg_code_bank     (cfg_passes[24]),
    .cfg_stall_enable  (cfg_stall_enable),
    .cfg_stall_density (cfg_stall_density),
    .cfg_stall_seed    (cfg_stall_seed),
    .active_half       (active_half),
    .posted            (posted),
    .running           (running),
    .done              (done),
    .active_code_bank  (active_code_bank),
    .pass_start        (pass_start),
    .half              (half),
    .code_bank         (code_bank),
    .code_chip         (code_chip),
    .code_frac         (code_frac),
    .code_rate         (code_rate),
    .group             (group),
    .carr_phase        (carr_phase),
    .carr_freq         (carr_freq),
    .rate_s            (rate_s),
    .pass_slot         (pass_slot),
    .rate_last         (rate_last),
    .group_first       (group_first),
    .group_last        (group_last),
    .chip_eighth       (chip_eighth),
    .stall_replay      (stall_replay),
    .stall_lanes       (stall_lanes),
    .stall_fft         (stall_fft),
    .stall_search      (stall_search),
    .stall_surface     (stall_surface)
  );

  cubeb_surface #(
    .LANES (LANES)
  ) u_surface (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stall_surface  (stall_surface),
    .stall_fft      (stall_fft),
    .unload_valid   (unload_valid),
    .unload_lane    (unload_lane),
    .unload_sub     (unload_sub),
    .unload_slot    (unload_slot),
    .unload_value   (unload_value),
    .surf0_read     (surf0_read),
    .surf0_write    (surf0_write),
    .surf0_addr     (surf0_addr),
    .surf0_wdata    (surf0_wdata),
    .surf0_wmask    (surf0_wmask),
    .surf0_hold     (surf0_hold),
    .surf0_rdata    (surf0_rdata),
    .surf1_read     (surf1_read),
    .surf1_write    (surf1_write),
    .surf1_addr     (surf1_addr),
    .surf1_wdata    (surf1_wdata),
    .surf1_wmask    (surf1_wmask),
    .surf1_hold     (surf1_hold),
    .surf1_rdata    (surf1_rdata),
    .host_surf_read (host_surf_read),
    .host_surf_addr (host_surf_addr),
    .host_surf_ack  (host_surf_ack),
    .host_surf_data (host_surf_data),
    .cross_read     (cross_read),
    .cross_sram     (cross_sram),
    .cross_addr     (cross_addr),
    .cross_grant    (cross_grant),
    .read_data      (read_data),
    .search_valid   (search_valid),
    .search_lane    (search_lane),
    .search_pos     (search_pos),
    .search_re      (search_re),
    .search_im      (search_im),
    .fft_done       (fft_done),
    .fft_slot       (fft_slot)
  );

  cubeb_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall_search  (stall_search),
    .start         (start),
    .rate_last     (rate_last),
    .group_first   (group_first),
    .group_last    (group_last),
    .search_valid  (search_valid),
    .search_lane   (search_lane),
    .search_pos    (search_pos),
    .search_re     (search_re),
    .search_im     (search_im),
    .fft_done      (fft_done),
    .fft_slot      (fft_slot),
    .cross_read    (cross_read),
    .cross_sram    (cross_sram),
    .cross_addr    (cross_addr),
    .cross_grant   (cross_grant),
    .read_data     (read_data),
    .interp_start  (interp_start),
    .peak_power    (peak_power),
    .peak_lane     (peak_lane),
    .peak_bin      (peak_bin),
    .peak_rate     (peak_rate),
    .peak_group    (peak_group),
    .delay_minus   (delay_minus),
    .delay_plus    (delay_plus),
    .doppler_minus (doppler_minus),
    .doppler_plus  (doppler_plus),
    .rate_minus    (rate_minus),
    .rate_plus     (rate_plus)
  );

  cubeb_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .stall_search      (stall_search),
    .start             (start),
    .interp_start      (interp_start),
    .rate_last         (rate_last),
    .chip_eighth       (chip_eighth),
    .peak_power        (peak_power),
    .peak_lane         (peak_lane),
    .peak_bin          (peak_bin),
    .peak_rate         (peak_rate),
    .peak_group        (peak_group),
    .delay_minus       (delay_minus),
    .delay_plus        (delay_plus),
    .doppler_minus     (doppler_minus),
    .doppler_plus      (doppler_plus),
    .rate_minus        (rate_minus),
    .rate_plus         (rate_plus),
    .posted            (posted),
    .result_delay      (result_delay),
    .result_doppler    (result_doppler),
    .result_rate       (result_rate),
    .result_power      (result_power),
    .result_bin        (result_bin),
    .result_lane       (result_lane),
    .result_rate_index (result_rate_index),
    .result_group      (result_group),
    .edge_low          (edge_low),
    .edge_high         (edge_high)
  );

  cubeb_sram_512x64 u_surface_ram0 (
    .clk       (clk),
    .scan_mode (1'b0),
    .hold      (surf0_hold),
    .read      (surf0_read),
    .write     (surf0_write),
    .addr      (surf0_addr),
    .wdata     (surf0_wdata),
    .wmask     (surf0_wmask),
    .rdata     (surf0_rdata)
  );

  cubeb_sram_512x64 u_surface_ram1 (
    .clk       (clk),
    .scan_mode (1'b0),
    .hold      (surf1_hold),
    .read      (surf1_read),
    .write     (surf1_write),
    .addr      (surf1_addr),
    .wdata     (surf1_wdata),
    .wmask     (surf1_wmask),
    .rdata     (surf1_rdata)
  );

  // report one check
  task automatic check(input string name, input logic ok, input string detail);
    checks++;
    if (!ok) begin
      errors++;
      $display("  FAIL %s: %s", name, detail);
    end
  endtask

  // front stand-in: unload each sub-block L + 2 cycles after it ends
  longint front_cycle;
  longint pass_time [64];
  int     pass_count;
  longint last_pass_wall;

  function automatic logic [31:0] sum_word(int n, int k, int m);
    return case_words[SUMS + (n * FRAMES + k) * 32 + m];
  endfunction

  // Move a sub-block's unload later by up to `jitter` cycles, so that unload
  // writes meet the cross reads, which they never do at a fixed delay.
  function automatic int unload_extra(int n, int m);
    int unsigned mixed;
    if (jitter == 0) begin
      return 0;
    end
    mixed = 32'(n * 32 + m + 1) ^ (32'(jitter_seed) * 32'd2654435761);
    mixed = (mixed ^ (mixed >> 16)) * 32'h85EBCA6B;
    mixed = (mixed ^ (mixed >> 13)) * 32'hC2B2AE35;
    mixed = mixed ^ (mixed >> 16);
    return int'(mixed % 32'(jitter));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      front_cycle  <= 0;
      pass_count   = 0;
      unload_valid <= 1'b0;
    end else if (!stall_lanes) begin
      logic        valid;
      logic [4:0]  lane;
      logic [4:0]  sub;
      logic [1:0]  slot;
      logic [31:0] value;
      valid = 1'b0;
      lane  = '0;
      sub   = '0;
      slot  = '0;
      value = '0;
      if (pass_start) begin
        if (pass_count > 0) begin
          check("pass spacing", front_cycle - pass_time[pass_count - 1] == 8192,
                $sformatf("pass %0d after %0d cycles", pass_count,
                          front_cycle - pass_time[pass_count - 1]));
        end
        check_pass(pass_count);
        pass_time[pass_count] = front_cycle;
        last_pass_wall = wall;
        pass_count = pass_count + 1;
      end
      for (int n = 0; n < pass_count; n++) begin
        for (int m = 0; m < 32; m++) begin
          longint relative;
          relative = front_cycle + 1 - pass_time[n] - unload_delay - 256 * (m + 1) -
                     unload_extra(n, m);
          if (relative >= 0 && relative < FRAMES) begin
            valid = 1'b1;
            lane  = 5'(relative);
            sub   = 5'(m);
            slot  = 2'(n % 4);
            value = sum_word(n, int'(relative), m);
          end
        end
      end
      front_cycle  <= front_cycle + 1;
      unload_valid <= valid;
      unload_lane  <= lane;
      unload_sub   <= sub;
      unload_slot  <= slot;
      unload_value <= value;
    end
  end

  // check the pass parameters against the case's pass table
  task automatic check_pass(input int n);
    logic [35:0] expected_s;
    expected_s = {case_words[PASS_TABLE + 4 * n + 3][3:0], case_words[PASS_TABLE + 4 * n + 2]};
    check("pass count", n < passes, $sformatf("pass %0d of %0d", n, passes));
    check("pass group", 32'(group) == case_words[PASS_TABLE + 4 * n],
          $sformatf("pass %0d group %0d", n, group));
    check("pass rate", rate_s == expected_s,
          $sformatf("pass %0d s %09x, expected %09x", n, rate_s, expected_s));
    check("pass slot", 32'(pass_slot) == n % 4, $sformatf("pass %0d slot %0d", n, pass_slot));
    check("pass settings", (half == active_half) & (code_bank == cfg_passes[24]) &
          (code_chip == cfg_code_chip) & (code_frac == cfg_code_frac) &
          (code_rate == cfg_code_rate) & (carr_phase == cfg_carr_phase) &
          (carr_freq == cfg_carr_freq), $sformatf("pass %0d", n));
  endtask

  // watch the SRAM ports in every cycle
  int done_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall_surface & (surf0_read | surf0_write | surf1_read | surf1_write)) begin
        check("no access in a stall", 1'b0, "SRAM enabled in a stalled cycle");
      end
      if ((surf0_read & surf0_write) | (surf1_read & surf1_write)) begin
        check("read or write", 1'b0, "read and write in one cycle");
      end
      if (!stall_surface & u_surface.fft_busy & (u_surface.fft_read | u_surface.fft_write) &
          u_surface.store_hit[u_surface.fft_slot[0]]) begin
        check("FFT access", 1'b0, "unload write met an FFT access");
      end
      if (done) begin
        done_cycles++;
      end
    end
  end

  // follow the stall LFSR independently: a request in cycle t stalls t + 1
  logic [15:0] lfsr_model;
  logic        request_model;
  int          stall_cycles;
  int          cross_waits;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall_replay != stall_fft || stall_lanes != stall_fft || stall_search != stall_fft ||
          stall_surface != stall_fft) begin
        check("stall copies", 1'b0, "the five stall copies differ");
      end
      if (stall_fft) begin
        stall_cycles++;
      end
      if (!stall_search & cross_read & !cross_grant) begin
        cross_waits++;
      end
      if (!done) begin
        check("stall sequence", stall_fft == request_model,
              $sformatf("stall %0d, LFSR model %0d at cycle %0d", stall_fft, request_model, wall));
      end
      request_model <= running & cfg_stall_enable & (lfsr_model[7:0] < cfg_stall_density);
      if (start) begin
        lfsr_model <= (cfg_stall_seed == 16'd0) ? 16'd1 : cfg_stall_seed;
      end else if (running) begin
        lfsr_model <= {1'b0, lfsr_model[15:1]} ^ (lfsr_model[0] ? 16'hB400 : 16'h0000);
      end
    end else begin
      request_model <= 1'b0;
      lfsr_model    <= 16'd1;
    end
  end

  // read one surface word half through the host port
  task automatic host_read(input int address, output logic [31:0] value);
    @(negedge clk);
    host_surf_read = 1'b1;
    host_surf_addr = 11'(address);
    @(negedge clk);
    host_surf_read = 1'b0;
    while (!host_surf_ack) begin
      @(negedge clk);
    end
    value = host_surf_data;
  endtask

  int     timeout;
  longint start_cycle;
  longint done_cycle;

  initial begin
    logic [31:0] value;
    int          compared;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("no case given");
      $finish;
    end
    if (!$value$plusargs("density=%d", density)) begin
      density = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("half=%d", active)) begin
      active = 0;
    end
    if (!$value$plusargs("unload_delay=%d", unload_delay)) begin
      unload_delay = 8;
    end
    if (!$value$plusargs("jitter=%d", jitter)) begin
      jitter = 0;
    end
    if (!$value$plusargs("jitter_seed=%d", jitter_seed)) begin
      jitter_seed = 0;
    end
    $readmemh(case_file, case_words);
    if (case_words[0] != 32'(LANES)) begin
      $display("  FAIL case: written for LANES=%0d", case_words[0]);
      $display("TB RESULT checks=1 errors=1");
      $finish;
    end

    passes         = int'(case_words[1]);
    surface_base   = SUMS + passes * FRAMES * 32;
    cfg_carr_freq  = case_words[2];
    cfg_carr_phase = case_words[3];
    cfg_rate_base  = case_words[4];
    cfg_rate_step  = case_words[5];
    cfg_code_chip  = case_words[6][11:0];
    cfg_code_frac  = case_words[7][23:0];
    cfg_code_rate  = case_words[8][23:0];
    cfg_passes     = case_words[9];
    cfg_stall_enable  = density != 0;
    cfg_stall_density = 8'(density);
    cfg_stall_seed    = 16'(seed);
    active_half    = 1'(active);
    start          = 1'b0;
    host_surf_read = 1'b0;
    host_surf_addr = '0;
    errors         = 0;
    checks         = 0;
    done_cycles    = 0;
    stall_cycles   = 0;
    cross_waits    = 0;

    check("FFT latency", u_surface.u_fft.LATENCY == u_surface.FFT_LATENCY,
          $sformatf("FFT %0d, surface schedule %0d", u_surface.u_fft.LATENCY,
                    u_surface.FFT_LATENCY));

    // release reset and start the update
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    start = 1'b1;
    start_cycle = wall;
    @(negedge clk);
    start = 1'b0;
    check("running", running, "not running after start");

    // wait for the results
    timeout = (passes * 8192 + 4000) * (density + 1) * 2;
    while (!done && timeout > 0) begin
      @(negedge clk);
      timeout--;
    end
    done_cycle = wall;
    check("done", done, "no done before the time-out");
    @(negedge clk);
    check("done pulse", !done & !running, "done or running after the pulse");
    check("pass total", pass_count == passes, $sformatf("%0d passes of %0d", pass_count, passes));

    // compare the results with the model
    check("RESULT_DELAY", {{16{result_delay[15]}}, result_delay} == case_words[10],
          $sformatf("%0d, model %0d", $signed(result_delay), $signed(case_words[10])));
    check("RESULT_DOPPLER", {{16{result_doppler[15]}}, result_doppler} == case_words[11],
          $sformatf("%0d, model %0d", $signed(result_doppler), $signed(case_words[11])));
    check("RESULT_RATE", {{16{result_rate[15]}}, result_rate} == case_words[12],
          $sformatf("%0d, model %0d", $signed(result_rate), $signed(case_words[12])));
    check("RESULT_POWER", {8'd0, result_power} == case_words[13],
          $sformatf("%0d, model %0d", result_power, case_words[13]));
    check("RESULT_PEAK", {4'd0, result_group, 5'd0, result_rate_index, 3'd0, result_lane,
                          3'd0, result_bin} == case_words[14],
          $sformatf("f %0d j %0d r %0d g %0d, model %08x", result_bin, result_lane,
                    result_rate_index, result_group, case_words[14]));
    check("edge bits", {26'd0, edge_high, edge_low, 4'd0} == case_words[15],
          $sformatf("high %0d low %0d, model %02x", edge_high, edge_low, case_words[15]));

    // read back every word the update left in the surface
    compared = 0;
    for (int ram = 0; ram < 2; ram++) begin
      for (int word = 0; word < 512; word++) begin
        int entry;
        entry = surface_base + 3 * (512 * ram + word);
        if (case_words[entry] != 0) begin
          for (int upper = 0; upper < 2; upper++) begin
            host_read(1024 * ram + 2 * word + upper, value);
            compared++;
            check("surface word", value == case_words[entry + 1 + upper],
                  $sformatf("ram %0d word %0d half %0d: %08x, model %08x", ram, word, upper,
                            value, case_words[entry + 1 + upper]));
          end
        end
      end
    end

    $display("  %0d surface halves compared, %0d stalled cycles", compared, stall_cycles);
    $display("TB CROSS waits=%0d", cross_waits);
    $display("TB CYCLES update=%0d overhead=%0d drain=%0d", done_cycle - start_cycle,
             done_cycle - start_cycle - 8192 * passes, done_cycle - last_pass_wall - 8192);
    check("done cycles", done_cycles == 1, $sformatf("done high for %0d cycles", done_cycles));
    $display("TB RESULT checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
