// Register port testbench

`timescale 1ps / 1ps

module tb_port;

  localparam int  LANES          = 12;
  localparam time CORE_HALF      = 4073;
  localparam time HOST_HALF      = 10000;
  localparam time HOST_SKEW      = 2000;
  localparam int  HOST_TIMEOUT   = 200;
  localparam int  CACK_LIMIT     = 10;
  localparam time CORE_SETTLE    = 250000;

  // Clocks at their real periods and a random phase

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  int   core_phase = $urandom_range(2 * CORE_HALF - 1, 0);
  int   host_phase = $urandom_range(2 * HOST_HALF - 1, 0);

  initial begin
    #(core_phase);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(host_phase);
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // Resets and pins

  logic core_rst_pin_n = 1'b0;
  logic host_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic host_rst_n;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  cubeb_reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n_in  (host_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  cubeb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Device under test

  logic        creq;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cack;
  logic        cack_err;
  logic [31:0] cack_rdata;

  logic        arm;
  logic        take;
  logic        complete_avail = 1'b0;
  logic        newest_half    = 1'b0;
  logic [1:0]  half0_state    = '0;
  logic [1:0]  half1_state    = '0;
  logic        overrun_pulse  = 1'b0;
  logic        short_pulse    = 1'b0;

  logic        start;
  logic [31:0] carr_freq;
  logic [31:0] carr_phase;
  logic [31:0] rate_base;
  logic [31:0] rate_step;
  logic [11:0] code_chip;
  logic [23:0] code_frac;
  logic [23:0] code_rate;
  logic [3:0]  rate_count;
  logic [3:0]  group_first;
  logic [3:0]  group_count;
  logic        code_bank;
  logic        stall_enable;
  logic [7:0]  stall_density;
  logic [15:0] stall_seed;
  logic        running;
  logic        done = 1'b0;
  logic        active_code_bank;

  logic [15:0] result_delay      = 16'h8123;
  logic [15:0] result_doppler    = 16'h0456;
  logic [15:0] result_rate       = 16'hff80;
  logic [23:0] result_power      = 24'h7a5c3e;
  logic [4:0]  result_bin        = 5'd19;
  logic [4:0]  result_lane       = 5'd7;
  logic [2:0]  result_rate_index = 3'd5;
  logic [3:0]  result_group      = 4'd3;
  logic        edge_low          = 1'b0;
  logic        edge_high         = 1'b0;

  logic [1:0]  code_read;
  logic [1:0]  code_write;
  logic [7:0]  code_addr;
  logic [15:0] code_wdata;
  logic [15:0] code_rdata0;
  logic [15:0] code_rdata1;

  logic        host_surf_read;
  logic [10:0] host_surf_addr;
  logic        host_surf_ack;
  logic [31:0] host_surf_data;

  logic        irq_done;
  logic [3:0]  irq_status;

  cubeb_regport u_port (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .creq       (creq),
    .creq_write (creq_write),
    .creq_addr  (creq_addr),
    .creq_wdata (creq_wdata),
    .cack       (cack),
    .cack_err   (cack_err),
    .cack_rdata (cack_rdata)
  );

  cubeb_registers #(.LANES(LANES)) u_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .creq              (creq),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .cack              (cack),
    .cack_err          (cack_err),
    .cack_rdata        (cack_rdata),
    .arm               (arm),
    .take              (take),
    .complete_avail    (complete_avail),
    .newest_half       (newest_half),
    .half0_state       (half0_state),
    .half1_state       (half1_state),
    .overrun_pulse     (overrun_pulse),
    .short_pulse       (short_pulse),
    .start             (start),
    .carr_freq         (carr_freq),
    .carr_phase        (carr_phase),
    .rate_base         (rate_base),
    .rate_step         (rate_step),
    .code_chip         (code_chip),
    .code_frac         (code_frac),
    .code_rate         (code_rate),
    .rate_count        (rate_count),
    .group_first       (group_first),
    .group_count       (group_count),
    .code_bank         (code_bank),
    .stall_enable      (stall_enable),
    .stall_density     (stall_density),
    .stall_seed        (stall_seed),
    .running           (running),
    .done              (done),
    .active_code_bank  (active_code_bank),
    .result_delay      (result_delay),
    .result_doppler    (result_doppler),
    .result_rate       (result_rate),
    .result_power      (result_power),
    .result_bin        (result_bin),
    .result_lane       (result_lane),
    .result_rate_index (result_rate_index),
    .result_group      (result_group),
    .edge_low          (edge_low),
    .edge_high         (edge_high),
    .code_read         (code_read),
    .code_write        (code_write),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_rdata0       (code_rdata0),
    .code_rdata1       (code_rdata1),
    .host_surf_read    (host_surf_read),
    .host_surf_addr    (host_surf_addr),
    .host_surf_ack     (host_surf_ack),
    .host_surf_data    (host_surf_data),
    .irq_done          (irq_done),
    .irq_status        (irq_status)
  );

  // Sequencer model

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running          <= 1'b0;
      active_code_bank <= 1'b0;
    end else if (start) begin
      running          <= 1'b1;
      active_code_bank <= code_bank;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  // Code SRAM model with the wrapper's read register
  // Contents survive a core reset, as the macro's do.

  logic [15:0] code_memory [2][256];
  logic [15:0] code_dout [2];
  logic [15:0] code_rdata_q [2];
  int          code_violations = 0;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (code_read[bank] && code_write[bank])
        code_violations++;
      if ((code_read[bank] || code_write[bank]) && running && active_code_bank == bank[0])
        code_violations++;
      if (code_write[bank])
        code_memory[bank][code_addr] <= code_wdata;
      if (code_read[bank])
        code_dout[bank] <= code_memory[bank][code_addr];
      code_rdata_q[bank] <= code_dout[bank];
    end
  end

  assign code_rdata0 = code_rdata_q[0];
  assign code_rdata1 = code_rdata_q[1];

  // Surface port model

  function automatic logic [31:0] surface_word(input logic [10:0] address);
    return 32'h5a00_0000 ^ (32'(address) * 32'h9e37_79b1);
  endfunction

  logic        surf_busy;
  int          surf_wait;
  logic [10:0] surf_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      surf_busy      <= 1'b0;
      surf_wait      <= 0;
      surf_addr      <= '0;
      host_surf_ack  <= 1'b0;
      host_surf_data <= '0;
    end else begin
      host_surf_ack <= 1'b0;
      if (host_surf_read) begin
        surf_busy <= 1'b1;
        surf_wait <= $urandom_range(6, 0);
        surf_addr <= host_surf_addr;
      end else if (surf_busy) begin
        if (surf_wait == 0) begin
          surf_busy      <= 1'b0;
          host_surf_ack  <= 1'b1;
          host_surf_data <= surface_word(surf_addr);
        end else begin
          surf_wait <= surf_wait - 1;
        end
      end
    end
  end

  // Check accounting

  int pass_count = 0;
  int fail_count = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) begin
      pass_count++;
      $display("PASS %s", name);
    end else begin
      fail_count++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // Core-side log of taken requests and their answers

  typedef struct {
    logic [48:0] key;
    time         taken;
    bit          answered;
    logic        err;
    logic [31:0] rdata;
  } core_entry_t;

  core_entry_t core_log[$];
  int          cack_wait = 0;
  bit          core_waiting = 1'b0;
  int          outstanding_violations = 0;
  int          latency_violations = 0;
  int          start_take_violations = 0;
  int          start_count = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (creq) begin
        core_entry_t entry;
        if (core_waiting)
          outstanding_violations++;
        entry.key      = {creq_write, creq_addr, creq_wdata};
        entry.taken    = $time;
        entry.answered = 1'b0;
        entry.err      = 1'b0;
        entry.rdata    = '0;
        core_log.push_back(entry);
        core_waiting = 1'b1;
        cack_wait    = 0;
      end
      if (cack && core_log.size() > 0) begin
        core_log[core_log.size() - 1].answered = 1'b1;
        core_log[core_log.size() - 1].err      = cack_err;
        core_log[core_log.size() - 1].rdata    = cack_rdata;
        core_waiting = 1'b0;
      end else if (core_waiting) begin
        cack_wait++;
        if (cack_wait > CACK_LIMIT)
          latency_violations++;
      end
      if (start != take)
        start_take_violations++;
      if (start)
        start_count++;
    end else begin
      core_waiting = 1'b0;
    end
  end

  // Host-side protocol watch

  int  ack_early_violations = 0;
  int  idle_output_violations = 0;
  int  reset_output_violations = 0;
  bit  req_seen_1 = 1'b0;
  bit  ack_prev = 1'b0;

  always @(posedge host_clk) begin
    #1;
    if (!host_rst_n) begin
      if (reg_ack || reg_err || reg_rdata != 0)
        reset_output_violations++;
    end else begin
      if (!reg_ack && (reg_err || reg_rdata != 0))
        idle_output_violations++;
      if (ack_prev && !reg_ack && req_seen_1)
        ack_early_violations++;
    end
    req_seen_1 = reg_req && host_rst_pin_n;
    ack_prev   = reg_ack && host_rst_n;
  end

  // Core reset history

  time core_reset_from[$];
  time core_reset_to[$];

  initial core_reset_from.push_back(0);
  always @(negedge core_rst_pin_n) core_reset_from.push_back($time);
  always @(posedge core_rst_pin_n) core_reset_to.push_back($time);

  function automatic bit core_unavailable(input time from_time, input time to_time);
    time release_time;
    for (int i = 0; i < core_reset_from.size(); i++) begin
      release_time = (i < core_reset_to.size()) ? core_reset_to[i] : to_time;
      if (core_reset_from[i] <= to_time && release_time + CORE_SETTLE >= from_time)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Host bus model

  typedef enum int {OK, ERR, ABORTED, TIMEOUT} outcome_t;

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    time         raised;
    time         reported;
    outcome_t    outcome;
    logic [31:0] rdata;
    int          cycles;
    int          fall_cycles;
  } request_t;

  request_t requests[$];
  int       host_reset_count = 0;
  logic [23:0] tag = 24'h000001;

  always @(negedge host_rst_pin_n) begin
    host_reset_count++;
    reg_req   <= 1'b0;
    reg_write <= 1'b0;
    reg_addr  <= '0;
    reg_wdata <= '0;
  end

  task automatic host_align();
    @(posedge host_clk);
    #(HOST_SKEW);
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output request_t request);
    int resets_before = host_reset_count;

    request.write       = write;
    request.addr        = addr;
    request.wdata       = wdata;
    request.raised      = $time;
    request.outcome     = TIMEOUT;
    request.rdata       = '0;
    request.cycles      = 0;
    request.fall_cycles = 0;

    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;

    while (request.cycles < HOST_TIMEOUT) begin
      @(posedge host_clk);
      #1;
      request.cycles++;
      if (host_reset_count != resets_before) begin
        request.outcome = ABORTED;
        break;
      end
      if (reg_ack) begin
        request.outcome = reg_err ? ERR : OK;
        request.rdata   = reg_rdata;
        break;
      end
    end
    request.reported = $time;

    #(HOST_SKEW - 1);
    if (host_reset_count == resets_before) begin
      reg_req   <= 1'b0;
      reg_write <= 1'b0;
      reg_addr  <= $urandom();
      reg_wdata <= $urandom();
    end
    if (request.outcome == OK || request.outcome == ERR) begin
      while (request.fall_cycles < HOST_TIMEOUT) begin
        @(posedge host_clk);
        #1;
        request.fall_cycles++;
        if (!reg_ack || host_reset_count != resets_before)
          break;
      end
    end
    requests.push_back(request);
    #(HOST_SKEW - 1);
  endtask

  function automatic logic [31:0] next_tag();
    tag = tag + 1;
    return {8'ha5, tag};
  endfunction

  function automatic logic [31:0] code_data(input logic [15:0] value);
    logic [31:0] unique_tag = next_tag();
    return {unique_tag[15:0], value};
  endfunction

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, output request_t request);
    access(1'b1, addr, data, request);
  endtask

  task automatic read_reg(input logic [15:0] addr, output request_t request);
    access(1'b0, addr, next_tag(), request);
  endtask

  // Cross-check host outcomes against the core log
  // Every taken request must be one the host made, taken once and before the
  // host heard its outcome, and every answer must be the core's own answer to
  // that request.

  function automatic int find_core(input logic [48:0] key, output int count);
    int index = -1;
    count = 0;
    foreach (core_log[i]) begin
      if (core_log[i].key == key) begin
        count++;
        index = i;
      end
    end
    return index;
  endfunction

  function automatic string consistency_errors(input int first_request, input int first_entry);
    string errors = "";
    for (int i = first_request; i < requests.size(); i++) begin
      request_t    request = requests[i];
      logic [48:0] key     = {request.write, request.addr, request.wdata};
      int          count;
      int          index   = find_core(key, count);
      if (count > 1)
        errors = {errors, $sformatf(" [%0d taken %0d times]", i, count)};
      if (index >= 0 && request.outcome != ABORTED && core_log[index].taken > request.reported)
        errors = {errors, $sformatf(" [%0d taken after its outcome]", i)};
      case (request.outcome)
        OK: begin
          if (index < 0 || !core_log[index].answered || core_log[index].err)
            errors = {errors, $sformatf(" [%0d ok without a core answer]", i)};
          else if (core_log[index].rdata != request.rdata)
            errors = {errors, $sformatf(" [%0d data %h, core answered %h]", i, request.rdata,
                                        core_log[index].rdata)};
        end
        ERR: begin
          if (request.rdata != 0)
            errors = {errors, $sformatf(" [%0d refusal with data]", i)};
          if (!(index >= 0 && core_log[index].answered && core_log[index].err) &&
              !core_unavailable(request.raised, request.reported))
            errors = {errors, $sformatf(" [%0d refused by neither core nor reset]", i)};
        end
        TIMEOUT:
          errors = {errors, $sformatf(" [%0d timed out]", i)};
        default: ;
      endcase
    end
    for (int j = first_entry; j < core_log.size(); j++) begin
      bit found = 1'b0;
      foreach (requests[i])
        if ({requests[i].write, requests[i].addr, requests[i].wdata} == core_log[j].key)
          found = 1'b1;
      if (!found)
        errors = {errors, $sformatf(" [core took %h, never requested]", core_log[j].key)};
    end
    return errors;
  endfunction

  // Core-side pulses, one core cycle long

  task automatic pulse_done(input logic low, input logic high);
    @(posedge core_clk);
    #1;
    edge_low  = low;
    edge_high = high;
    done      = 1'b1;
    @(posedge core_clk);
    #1;
    done = 1'b0;
  endtask

  task automatic pulse_capture(input bit overrun, input bit short_block);
    @(posedge core_clk);
    #1;
    overrun_pulse = overrun;
    short_pulse   = short_block;
    @(posedge core_clk);
    #1;
    overrun_pulse = 1'b0;
    short_pulse   = 1'b0;
  endtask

  // Reset helpers

  task automatic core_reset_pulse(input time width);
    core_rst_pin_n = 1'b0;
    #(width);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic host_reset_pulse(input time width);
    host_rst_pin_n = 1'b0;
    #(width);
    host_rst_pin_n = 1'b1;
  endtask

  task automatic settle();
    repeat (30) @(posedge host_clk);
    #(HOST_SKEW);
  endtask

  // Tests

  request_t r;
  int       latency_min = 1000;
  int       latency_max = 0;

  task automatic expect_ok_write(input string name, input logic [15:0] addr, input logic [31:0] data);
    write_reg(addr, data, r);
    report(name, r.outcome == OK, $sformatf("outcome %s", r.outcome.name()));
  endtask

  task automatic test_readback();
    logic [15:0] field_addr[13] = '{16'h0002, 16'h0004, 16'h0008, 16'h0009, 16'h000a, 16'h000b,
                                    16'h000c, 16'h000d, 16'h000e, 16'h000f, 16'h0002, 16'h0004,
                                    16'h000f};
    logic [31:0] field_mask[13] = '{32'h0000_0001, 32'hffff_ff01, 32'hffff_ffff, 32'hffff_ffff,
                                    32'hffff_ffff, 32'hffff_ffff, 32'h0000_0fff, 32'h00ff_ffff,
                                    32'h00ff_ffff, 32'h010f_0f0f, 32'h0000_0001, 32'hffff_ff01,
                                    32'h010f_0f0f};
    string errors = "";
    int    first = requests.size();

    read_reg(16'h0000, r);
    report("id", r.outcome == OK && r.rdata == 32'hCB7B_0000 + 256 * LANES + 1,
           $sformatf("%s %h", r.outcome.name(), r.rdata));

    foreach (field_addr[i]) begin
      logic [31:0] value = $urandom();
      write_reg(field_addr[i], value, r);
      if (r.outcome != OK || r.rdata != 0)
        errors = {errors, $sformatf(" [write %h %s]", field_addr[i], r.outcome.name())};
      read_reg(field_addr[i], r);
      if (r.outcome != OK || r.rdata != (value & field_mask[i]))
        errors = {errors, $sformatf(" [read %h %s %h, wrote %h]", field_addr[i],
                                    r.outcome.name(), r.rdata, value)};
    end
    report("readback_reserved_bits", errors == "", errors);

    // Check the configuration outputs
    write_reg(16'h0008, 32'h8765_4321, r);
    write_reg(16'h000c, 32'h0000_0a5c, r);
    write_reg(16'h000f, 32'h0103_0206, r);
    write_reg(16'h0004, 32'hbeef_7f01, r);
    @(posedge core_clk);
    report("config_outputs",
           carr_freq == 32'h8765_4321 && code_chip == 12'ha5c && rate_count == 4'd6 &&
           group_first == 4'd2 && group_count == 4'd3 && code_bank == 1'b1 &&
           stall_enable && stall_density == 8'h7f && stall_seed == 16'hbeef,
           $sformatf("%h %h %h %h %h %h", carr_freq, code_chip, rate_count, group_first,
                     group_count, code_bank));

    write_reg(16'h0002, 32'h1, r);
    @(posedge core_clk);
    report("arm_output", arm == 1'b1);

    foreach (requests[i])
      if (i >= first && requests[i].outcome == OK) begin
        latency_min = (requests[i].cycles < latency_min) ? requests[i].cycles : latency_min;
        latency_max = (requests[i].cycles > latency_max) ? requests[i].cycles : latency_max;
      end
    $display("INFO request latency %0d to %0d host cycles from reg_req to reg_ack",
             latency_min, latency_max);
    report("latency", latency_max <= 9 && latency_min >= 5,
           $sformatf("%0d to %0d", latency_min, latency_max));

    begin
      bit falls_ok = 1'b1;
      for (int i = first; i < requests.size(); i++)
        if (requests[i].fall_cycles < 1 || requests[i].fall_cycles > 2)
          falls_ok = 1'b0;
      report("ack_falls_after_req", falls_ok);
    end
  endtask

  task automatic test_capture_bits();
    string errors = "";
    for (int value = 0; value < 64; value += 7) begin
      @(posedge core_clk);
      #1;
      half0_state    = value[1:0];
      half1_state    = value[3:2];
      complete_avail = value[4];
      newest_half    = value[5];
      host_align();
      read_reg(16'h0002, r);
      if (r.outcome != OK || r.rdata[7:1] != {value[5:4], value[3:2], value[1:0], 1'b0} ||
          r.rdata[31:8] != 0)
        errors = {errors, $sformatf(" [%0d read %h]", value, r.rdata)};
    end
    report("capture_read_only_bits", errors == "", errors);
    complete_avail = 1'b0;
    half0_state    = 2'd0;
    half1_state    = 2'd0;
  endtask

  task automatic test_refusals();
    logic [15:0] unlisted[12] = '{16'h0005, 16'h0006, 16'h0007, 16'h0015, 16'h001f, 16'h0100,
                                  16'h0fff, 16'h1200, 16'h1fff, 16'h2800, 16'h8000, 16'hffff};
    logic [15:0] read_only[6] = '{16'h0000, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014};
    string errors = "";

    foreach (unlisted[i]) begin
      read_reg(unlisted[i], r);
      if (r.outcome != ERR || r.rdata != 0)
        errors = {errors, $sformatf(" [read %h]", unlisted[i])};
      write_reg(unlisted[i], 32'hffff_ffff, r);
      if (r.outcome != ERR)
        errors = {errors, $sformatf(" [write %h]", unlisted[i])};
    end
    report("refuse_unlisted", errors == "", errors);

    errors = "";
    foreach (read_only[i]) begin
      write_reg(read_only[i], 32'h1234_5678, r);
      if (r.outcome != ERR)
        errors = {errors, $sformatf(" [write %h]", read_only[i])};
    end
    read_reg(16'h0000, r);
    if (r.rdata != 32'hCB7B_0000 + 256 * LANES + 1)
      errors = {errors, " [ID changed]"};
    report("refuse_read_only_write", errors == "", errors);

    read_reg(16'h0001, r);
    report("refuse_control_read", r.outcome == ERR && r.rdata == 0);

    write_reg(16'h2000, 32'h1, r);
    report("refuse_surface_write", r.outcome == ERR);

    errors = "";
    for (int i = 0; i < 6; i++) begin
      logic [10:0] address = $urandom();
      read_reg(16'h2000 | 16'(address), r);
      if (r.outcome != OK || r.rdata != surface_word(address))
        errors = {errors, $sformatf(" [%h %s %h]", address, r.outcome.name(), r.rdata)};
    end
    report("surface_read", errors == "", errors);
  endtask

  task automatic test_code_window();
    logic [15:0] values[2][8];
    logic [7:0]  words[8];
    string       errors = "";
    for (int i = 0; i < 8; i++) begin
      words[i] = (i == 0) ? 8'h00 : (i == 7) ? 8'hff : 8'(32 * i + $urandom_range(30, 1));
      for (int bank = 0; bank < 2; bank++) begin
        values[bank][i] = $urandom();
        write_reg(16'h1000 | (16'(bank) << 8) | 16'(words[i]), {16'hdead, values[bank][i]}, r);
        if (r.outcome != OK)
          errors = {errors, " [write refused]"};
      end
    end
    for (int i = 0; i < 8; i++)
      for (int bank = 0; bank < 2; bank++) begin
        read_reg(16'h1000 | (16'(bank) << 8) | 16'(words[i]), r);
        if (r.outcome != OK || r.rdata != {16'd0, values[bank][i]} ||
            code_memory[bank][words[i]] != values[bank][i])
          errors = {errors, $sformatf(" [bank %0d word %h read %h]", bank, words[i], r.rdata)};
      end
    report("code_window", errors == "", errors);
  endtask

  task automatic set_passes(input logic [31:0] passes, input logic [11:0] chip);
    write_reg(16'h000f, passes, r);
    write_reg(16'h000c, {20'd0, chip}, r);
  endtask

  task automatic try_start(output request_t request, output int starts);
    int earlier = start_count;
    write_reg(16'h0001, 32'h1, request);
    repeat (2) @(posedge core_clk);
    starts = start_count - earlier;
  endtask

  task automatic finish_update(input logic low, input logic high);
    pulse_done(low, high);
    repeat (2) @(posedge core_clk);
    host_align();
  endtask

  task automatic test_start();
    int starts;
    string       bad_name[6]   = '{"refuse_start_nr_0", "refuse_start_nr_9", "refuse_start_ng_0",
                                   "refuse_start_groups_over", "refuse_start_chip_4092",
                                   "refuse_start_chip_4095"};
    logic [31:0] bad_passes[6] = '{32'h0001_0000, 32'h0001_0009, 32'h0000_0001, 32'h0002_0301,
                                   32'h0001_0001, 32'h0004_0008};
    logic [11:0] bad_chip[6]   = '{12'd0, 12'd0, 12'd0, 12'd0, 12'd4092, 12'd4095};

    complete_avail = 1'b0;
    set_passes(32'h0004_0008, 12'd4091);
    try_start(r, starts);
    report("refuse_start_no_complete_half", r.outcome == ERR && starts == 0);

    complete_avail = 1'b1;
    foreach (bad_name[i]) begin
      set_passes(bad_passes[i], bad_chip[i]);
      try_start(r, starts);
      report(bad_name[i], r.outcome == ERR && starts == 0,
             $sformatf("%s starts %0d", r.outcome.name(), starts));
      // End a wrongly started update so that the next case sees an idle engine
      if (starts != 0)
        finish_update(1'b0, 1'b0);
    end

    // Raise edge bits from a previous update
    pulse_done(1'b1, 1'b1);
    host_align();
    read_reg(16'h0003, r);
    report("status_edges_at_done", r.rdata[5:4] == 2'b11 && irq_status[3:2] == 2'b11 && irq_done,
           $sformatf("%h", r.rdata));

    set_passes(32'h0101_0103, 12'd4091);
    write_reg(16'h0001, 32'h0, r);
    report("control_write_zero", r.outcome == OK && !running);
    try_start(r, starts);
    report("start_accepted", r.outcome == OK && starts == 1 && running && active_code_bank == 1'b1,
           $sformatf("%s starts %0d running %b", r.outcome.name(), starts, running));
    read_reg(16'h0003, r);
    report("status_running_edges_cleared",
           r.outcome == OK && r.rdata[0] && r.rdata[5:4] == 2'b00 && irq_status[3:2] == 2'b00,
           $sformatf("%h", r.rdata));

    try_start(r, starts);
    report("refuse_start_while_running", r.outcome == ERR && starts == 0 && running);

    // Check bank access during the update
    write_reg(16'h1105, 32'h1234, r);
    report("refuse_code_write_running_bank", r.outcome == ERR && code_memory[1][5] != 16'h1234);
    read_reg(16'h1105, r);
    report("refuse_code_read_running_bank", r.outcome == ERR && r.rdata == 0);
    write_reg(16'h1005, 32'h4321, r);
    read_reg(16'h1005, r);
    report("code_other_bank_while_running", r.outcome == OK && r.rdata == 32'h4321);
    read_reg(16'h2001, r);
    report("refuse_surface_read_while_running", r.outcome == ERR && r.rdata == 0);
    write_reg(16'h0009, 32'hcafe_f00d, r);
    read_reg(16'h0009, r);
    report("register_write_during_update", r.outcome == OK && r.rdata == 32'hcafe_f00d &&
           carr_phase == 32'hcafe_f00d);

    finish_update(1'b0, 1'b1);
    read_reg(16'h0003, r);
    report("status_done", r.outcome == OK && r.rdata[5:0] == 6'b100010 && irq_done &&
           irq_status == 4'b1000, $sformatf("%h irq %b %b", r.rdata, irq_done, irq_status));

    read_reg(16'h1105, r);
    report("code_bank_free_after_done", r.outcome == OK);
    complete_avail = 1'b0;
  endtask

  task automatic test_results();
    string errors = "";
    read_reg(16'h0010, r);
    if (r.rdata != 32'hffff_8123) errors = {errors, $sformatf(" [delay %h]", r.rdata)};
    read_reg(16'h0011, r);
    if (r.rdata != 32'h0000_0456) errors = {errors, $sformatf(" [doppler %h]", r.rdata)};
    read_reg(16'h0012, r);
    if (r.rdata != 32'hffff_ff80) errors = {errors, $sformatf(" [rate %h]", r.rdata)};
    read_reg(16'h0013, r);
    if (r.rdata != 32'h007a_5c3e) errors = {errors, $sformatf(" [power %h]", r.rdata)};
    read_reg(16'h0014, r);
    if (r.rdata != 32'h0305_0713) errors = {errors, $sformatf(" [peak %h]", r.rdata)};
    report("results", errors == "", errors);
  endtask

  task automatic clear_with_event(input int bit_index, output logic [31:0] status);
    fork
      write_reg(16'h0003, 32'h1 << bit_index, r);
      begin
        // Raise the event in the cycle the clear is decoded
        do begin
          @(posedge core_clk);
          #1;
        end while (!(creq && creq_write && creq_addr == 16'h0003));
        case (bit_index)
          1: done = 1'b1;
          2: overrun_pulse = 1'b1;
          default: short_pulse = 1'b1;
        endcase
        @(posedge core_clk);
        #1;
        done          = 1'b0;
        overrun_pulse = 1'b0;
        short_pulse   = 1'b0;
      end
    join
    read_reg(16'h0003, r);
    status = r.rdata;
  endtask

  task automatic test_status();
    logic [31:0] status;

    pulse_capture(1'b1, 1'b1);
    host_align();
    read_reg(16'h0003, r);
    report("status_capture_events", r.rdata[3:1] == 3'b111 && irq_status[1:0] == 2'b11,
           $sformatf("%h", r.rdata));

    write_reg(16'h0003, 32'hffff_fff0, r);
    read_reg(16'h0003, r);
    report("status_w1c_ignores_other_bits", r.outcome == OK && r.rdata[5:1] == 5'b10111,
           $sformatf("%h", r.rdata));

    write_reg(16'h0003, 32'h0000_0002, r);
    read_reg(16'h0003, r);
    report("status_w1c_done", r.rdata[3:1] == 3'b110 && !irq_done, $sformatf("%h", r.rdata));

    write_reg(16'h0003, 32'h0000_000c, r);
    read_reg(16'h0003, r);
    report("status_w1c_capture", r.rdata[3:1] == 3'b000 && irq_status[1:0] == 2'b00 &&
           r.rdata[5] == 1'b1, $sformatf("%h", r.rdata));

    clear_with_event(1, status);
    report("status_set_wins_done", status[1] && irq_done, $sformatf("%h", status));
    clear_with_event(2, status);
    report("status_set_wins_overrun", status[2] && irq_status[0], $sformatf("%h", status));
    clear_with_event(3, status);
    report("status_set_wins_short", status[3] && irq_status[1], $sformatf("%h", status));
    write_reg(16'h0003, 32'h0000_000e, r);
  endtask

  // Core reset of one core cycle while a code write waits in the crossing
  task automatic test_core_reset_pending(input int rounds);
    string errors = "";
    int    fired = 0;
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      logic [7:0]  word  = $urandom();
      logic [15:0] value = $urandom();
      logic [15:0] earlier;
      int          entries;
      bit          pulsed = 1'b0;
      write_reg(16'h1000 | 16'(word), code_data(~value), r);
      earlier  = code_memory[0][word];
      entries = core_log.size();
      fork
        write_reg(16'h1000 | 16'(word), code_data(value), r);
        begin
          wait (u_port.forward_q);
          #($urandom_range(3 * CORE_HALF, 0));
          if (!creq && !u_port.pending && core_log.size() == entries) begin
            pulsed = 1'b1;
            core_reset_pulse(2 * CORE_HALF);
          end
        end
      join
      if (pulsed) begin
        fired++;
        if (r.outcome != ERR || code_memory[0][word] != earlier || core_log.size() != entries)
          errors = {errors, $sformatf(" [round %0d %s memory %h]", round, r.outcome.name(),
                                      code_memory[0][word])};
      end
      settle();
    end
    $display("INFO core reset pulses while a write was pending: %0d of %0d rounds", fired, rounds);
    report("core_reset_pending_write", errors == "" && fired > rounds / 2,
           $sformatf("%s fired %0d", errors, fired));
    errors = consistency_errors(first_request, first_entry);
    report("core_reset_pending_consistent", errors == "", errors);
  endtask

  // Host reset while the request is in the core's synchroniser
  task automatic test_host_reset_in_sync(input int rounds);
    string errors = "";
    int    performed = 0;
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      logic [7:0]  word  = $urandom();
      logic [31:0] value = code_data(16'($urandom()));
      int          entries;
      write_reg(16'h1000 | 16'(word), code_data(16'h0), r);
      entries = core_log.size();
      fork
        write_reg(16'h1000 | 16'(word), value, r);
        begin
          wait (u_port.forward_q);
          #($urandom_range(2 * CORE_HALF, 1));
          host_reset_pulse($urandom_range(3 * HOST_HALF, 1000));
        end
      join
      settle();
      if (core_log.size() > entries) begin
        performed++;
        if (code_memory[0][word] != value[15:0])
          errors = {errors, $sformatf(" [round %0d memory %h]", round, code_memory[0][word])};
      end else if (code_memory[0][word] != 16'h0) begin
        errors = {errors, $sformatf(" [round %0d changed without a request]", round)};
      end
      read_reg(16'h1000 | 16'(word), r);
      if (r.outcome != OK || r.rdata[15:0] != code_memory[0][word])
        errors = {errors, $sformatf(" [round %0d read %s %h]", round, r.outcome.name(), r.rdata)};
    end
    $display("INFO host reset in the crossing: %0d of %0d writes performed", performed, rounds);
    report("host_reset_in_sync_write", errors == "", errors);
    errors = consistency_errors(first_request, first_entry);
    report("host_reset_in_sync_consistent", errors == "", errors);
  endtask

  // Request raised in the first host cycle after host_rst_n rises
  task automatic test_first_cycle_after_host_reset(input int rounds);
    string errors = "";
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] word = $urandom();
      write_reg(16'h1000 | 16'(word), code_data({8'(round), word}), r);
      #($urandom_range(20000, 0));
      host_rst_pin_n = 1'b0;
      #($urandom_range(60000, 500));
      host_rst_pin_n = 1'b1;
      @(posedge host_clk);
      #(HOST_SKEW);
      read_reg(16'h1000 | 16'(word), r);
      if (r.outcome != OK || r.rdata != {16'h0, 8'(round), word} || r.cycles < 10)
        errors = {errors, $sformatf(" [round %0d %s %h after %0d cycles]", round,
                                    r.outcome.name(), r.rdata, r.cycles)};
    end
    report("first_cycle_after_host_reset", errors == "", errors);
  endtask

  // Request raised in the first host cycle after core_rst_n rises
  task automatic test_first_cycle_after_core_reset(input int rounds);
    string errors = "";
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] word = $urandom();
      write_reg(16'h1000 | 16'(word), code_data(16'h0), r);
      #($urandom_range(20000, 0));
      core_reset_pulse($urandom_range(4 * CORE_HALF, 100));
      @(posedge host_clk);
      #(HOST_SKEW);
      write_reg(16'h1000 | 16'(word), code_data(16'hf000 | 16'(round)), r);
      if (r.outcome != ERR || code_memory[0][word] != 16'h0)
        errors = {errors, $sformatf(" [round %0d %s memory %h]", round, r.outcome.name(),
                                    code_memory[0][word])};
      settle();
    end
    report("first_cycle_after_core_reset", errors == "", errors);
    errors = consistency_errors(first_request, first_entry);
    report("first_cycle_after_core_reset_consistent", errors == "", errors);
  endtask

  // Random traffic with resets of either side at random times
  task automatic test_random_resets(input int rounds);
    string errors;
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    int    core_resets = 0;
    int    host_resets = 0;
    bit    stop = 1'b0;
    fork
      begin
        for (int round = 0; round < rounds; round++) begin
          logic [15:0] addr;
          bit          write = $urandom_range(1, 0);
          case ($urandom_range(3, 0))
            0: addr = 16'h0008 + 16'($urandom_range(7, 0));
            1: addr = 16'h0000;
            default: addr = 16'h1000 | 16'($urandom_range(511, 0));
          endcase
          if (write && addr == 16'h0000)
            addr = 16'h0009;
          access(write, addr, next_tag(), r);
          if (r.outcome == ABORTED)
            repeat (2) @(posedge host_clk);
          else
            #($urandom_range(3, 0) * 2 * HOST_HALF);
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          #($urandom_range(2000000, 100000));
          if (stop)
            break;
          if ($urandom_range(1, 0) == 1) begin
            core_resets++;
            core_reset_pulse($urandom_range(6 * CORE_HALF, 200));
          end else begin
            host_resets++;
            host_reset_pulse($urandom_range(6 * HOST_HALF, 500));
          end
        end
      end
    join
    settle();
    $display("INFO random traffic: %0d requests, %0d core resets, %0d host resets",
             requests.size() - first_request, core_resets, host_resets);
    errors = consistency_errors(first_request, first_entry);
    report("random_resets_consistent", errors == "", errors);
  endtask

  // Core reset sweep across the whole life of a request
  task automatic test_core_reset_sweep(input int rounds);
    string errors;
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      logic [15:0] addr = (round % 2 == 0) ? 16'h1000 | 16'($urandom_range(511, 0)) : 16'h0008;
      fork
        access($urandom_range(1, 0), addr, next_tag(), r);
        begin
          #($urandom_range(260000, 0));
          core_reset_pulse($urandom_range(3 * CORE_HALF, 100));
        end
      join
      #($urandom_range(40000, 0));
      // Follow at once with a request whose answer differs
      read_reg(16'h0000, r);
      if (r.outcome == OK && r.rdata != 32'hCB7B_0000 + 256 * LANES + 1)
        errors = {errors, $sformatf(" [round %0d late answer %h]", round, r.rdata)};
      settle();
    end
    report("core_reset_sweep_late_ack", errors == "", errors);
    errors = consistency_errors(first_request, first_entry);
    report("core_reset_sweep_consistent", errors == "", errors);
  endtask

  // Host reset sweep across the whole life of a request
  task automatic test_host_reset_sweep(input int rounds);
    string errors;
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      logic [15:0] addr = 16'h1000 | 16'($urandom_range(511, 0));
      fork
        access($urandom_range(1, 0), addr, next_tag(), r);
        begin
          #($urandom_range(200000, 0));
          host_reset_pulse($urandom_range(2 * HOST_HALF, 200));
        end
      join
      @(posedge host_clk);
      #(HOST_SKEW);
      read_reg(16'h0000, r);
      if (r.outcome != OK || r.rdata != 32'hCB7B_0000 + 256 * LANES + 1)
        errors = {errors, $sformatf(" [round %0d %s %h]", round, r.outcome.name(), r.rdata)};
    end
    report("host_reset_sweep_next_request", errors == "", errors);
    errors = consistency_errors(first_request, first_entry);
    report("host_reset_sweep_consistent", errors == "", errors);
  endtask

  // Host reset just after the core takes a slow read, then a request at once
  // Any answer still in flight must be waited out and never complete the
  // following request.
  task automatic test_host_reset_late_ack(input int rounds);
    string errors = "";
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    for (int round = 0; round < rounds; round++) begin
      fork
        access(1'b0, 16'h2000 | 16'($urandom_range(2047, 0)), next_tag(), r);
        begin
          wait (creq);
          #($urandom_range(6 * CORE_HALF, 0));
          host_reset_pulse($urandom_range(2000, 100));
        end
      join
      @(posedge host_clk);
      #(HOST_SKEW);
      read_reg(16'h0000, r);
      if (r.outcome != OK || r.rdata != 32'hCB7B_0000 + 256 * LANES + 1)
        errors = {errors, $sformatf(" [round %0d %s %h]", round, r.outcome.name(), r.rdata)};
      settle();
    end
    report("host_reset_late_ack", errors == "", errors);
    errors = consistency_errors(first_request, first_entry);
    report("host_reset_late_ack_consistent", errors == "", errors);
  endtask

  // Short core reset while the host may still hold a stale ready level
  // The reset comes up to five host cycles before the port accepts the
  // request, so some rounds forward it on the old ready level. Those that reach
  // the core late are the hazard that the core's open delay covers.
  task automatic test_core_reset_stale_ready(input int rounds);
    string errors = "";
    int    first_request = requests.size();
    int    first_entry = core_log.size();
    int    forwarded = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] word = $urandom();
      bit         stale = 1'b0;
      write_reg(16'h1000 | 16'(word), code_data(16'h0), r);
      fork
        begin
          repeat (3) @(posedge host_clk);
          #(HOST_SKEW);
          write_reg(16'h1000 | 16'(word), code_data(16'h8000 | 16'(round)), r);
        end
        begin
          // Aim every other round at the third host edge before the accept, the
          // latest at which the host can still hold the old ready level
          if (round % 2 == 0)
            #($urandom_range(10 * HOST_HALF, 0));
          else
            #($urandom_range(4 * HOST_HALF + 2000, 4 * HOST_HALF - 4000));
          core_reset_pulse($urandom_range(1000, 50));
        end
        begin
          repeat (8) begin
            logic ready_before;
            logic forward_before;
            @(posedge host_clk);
            ready_before   = u_port.core_ready;
            forward_before = u_port.forward_q;
            #1;
            if (u_port.forward_q && !forward_before && !ready_before)
              stale = 1'b1;
          end
        end
      join
      if (stale)
        forwarded++;
      if (r.outcome == ERR && code_memory[0][word] != 16'h0)
        errors = {errors, $sformatf(" [round %0d refused but written]", round)};
      if (r.outcome == OK && code_memory[0][word] != (16'h8000 | 16'(round)))
        errors = {errors, $sformatf(" [round %0d answered but not written]", round)};
      settle();
    end
    $display("INFO requests forwarded on a stale ready level: %0d of %0d", forwarded, rounds);
    report("core_reset_stale_ready", errors == "" && forwarded > 0,
           $sformatf("%s stale %0d", errors, forwarded));
    errors = consistency_errors(first_request, first_entry);
    report("core_reset_stale_ready_consistent", errors == "", errors);
  endtask

  // Run the tests

  int rounds = 40;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    $display("INFO clock phases: core %0d ps, host %0d ps", core_phase, host_phase);

    #(50000);
    core_rst_pin_n = 1'b1;
    #($urandom_range(30000, 0));
    host_rst_pin_n = 1'b1;
    settle();

    $display("INFO registers and refusals");
    test_readback();
    test_capture_bits();
    test_refusals();
    test_code_window();
    test_start();
    test_results();
    test_status();

    $display("INFO resets in mid-traffic");
    test_core_reset_pending(rounds);
    test_host_reset_in_sync(rounds);
    test_first_cycle_after_host_reset(rounds / 2);
    test_first_cycle_after_core_reset(rounds);
    test_core_reset_sweep(rounds);
    test_host_reset_sweep(rounds);
    test_host_reset_late_ack(rounds * 2);
    test_core_reset_stale_ready(rounds * 10);
    test_random_resets(rounds * 10);

    report("protocol_ack_falls_after_req", ack_early_violations == 0,
           $sformatf("%0d", ack_early_violations));
    report("protocol_idle_outputs_zero", idle_output_violations == 0,
           $sformatf("%0d", idle_output_violations));
    report("protocol_outputs_zero_in_reset", reset_output_violations == 0,
           $sformatf("%0d", reset_output_violations));
    report("core_single_outstanding", outstanding_violations == 0,
           $sformatf("%0d", outstanding_violations));
    report("core_answer_within_limit", latency_violations == 0,
           $sformatf("%0d", latency_violations));
    report("start_with_take", start_take_violations == 0, $sformatf("%0d", start_take_violations));
    report("code_bank_access_rules", code_violations == 0, $sformatf("%0d", code_violations));

    $display("%0d passed, %0d failed", pass_count, fail_count);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    void'($value$plusargs("rounds=%d", rounds));
    #(64'(rounds) * 64'd50_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", pass_count, fail_count + 1);
    $finish;
  end

endmodule
