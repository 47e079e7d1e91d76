// Top-level smoke test

`timescale 1ps / 1ps

module tb_top #(
  parameter int LANES = 12
);

  localparam time CORE_HALF   = 4073;
  localparam time HOST_HALF   = 10000;
  localparam time HOST_SKEW   = 2000;
  localparam time CORE_SKEW   = 1000;
  localparam int  CASE_WORDS  = 2336;
  localparam int  CASE_CONFIG = 2;
  localparam int  CASE_EXPECT = 10;
  localparam int  CASE_PROBES = 16;
  localparam int  CASE_CODE   = 32;
  localparam int  CASE_BLOCK  = 288;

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

  // Pins

  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [7:0]  smp_data   = '0;
  logic        smp_strobe = 1'b0;
  logic        smp_epoch  = 1'b0;
  logic        smp_armed;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_done;
  logic [3:0]  irq_status;
  logic [7:0]  scan_out;

  cubeb_trk #(.LANES(LANES)) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_data   (smp_data),
    .smp_strobe (smp_strobe),
    .smp_epoch  (smp_epoch),
    .smp_armed  (smp_armed),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .irq_done   (irq_done),
    .irq_status (irq_status),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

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

  // Host bus model

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit err, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge host_clk);
    #(HOST_SKEW);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    err       = 1'b1;
    rdata     = '0;
    while (cycles < 200) begin
      @(posedge host_clk);
      #1;
      cycles++;
      if (reg_ack) begin
        err   = reg_err;
        rdata = reg_rdata;
        break;
      end
    end
    if (cycles >= 200)
      $display("INFO request to %h timed out", addr);
    #(HOST_SKEW);
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge host_clk);
  endtask

  bit          err;
  logic [31:0] data;

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    access(1'b1, addr, value, err, data);
  endtask

  task automatic read_reg(input logic [15:0] addr);
    access(1'b0, addr, 32'h0, err, data);
  endtask

  // Test case

  logic [31:0] case_words [CASE_WORDS];
  string       case_path;

  task automatic drive_block(input int max_gap);
    for (int sample = 0; sample < 8192; sample++) begin
      logic [31:0] word;
      word = case_words[CASE_BLOCK + sample / 4];
      @(posedge core_clk);
      #(CORE_SKEW);
      smp_strobe = 1'b1;
      smp_epoch  = (sample == 0);
      smp_data   = word[8 * (sample % 4) +: 8];
      repeat ($urandom_range(max_gap, 0)) begin
        @(posedge core_clk);
        #(CORE_SKEW);
        smp_strobe = 1'b0;
        smp_epoch  = 1'b0;
        smp_data   = $urandom();
      end
    end
    @(posedge core_clk);
    #(CORE_SKEW);
    smp_strobe = 1'b0;
    smp_epoch  = 1'b0;
  endtask

  // Deliberate faults for the runs that must fail
  // A comma-separated +break list names them: id, code, arm, done and scan.

  string breaks = "";

  function automatic bit broken(input string name);
    for (int i = 0; i + name.len() <= breaks.len(); i++)
      if (breaks.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("break=%s", breaks));
    if (broken("scan"))
      force scan_out = 8'h01;
  end

  // Run the update

  string result_name[5] = '{"result_delay", "result_doppler", "result_rate", "result_power",
                            "result_peak"};
  int    max_gap = 2;
  int    density = 0;

  initial begin
    bit          bank;
    int          passes;
    int          waited;
    string       errors;
    logic [31:0] expected;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL no +case given");
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($value$plusargs("gap=%d", max_gap));
    void'($value$plusargs("density=%d", density));
    $readmemh(case_path, case_words);
    $display("INFO case %s, clock phases: core %0d ps, host %0d ps", case_path, core_phase,
             host_phase);
    report("case_format", case_words[0] == 32'hCB7B_0001 && case_words[1] == LANES,
           $sformatf("%h %0d", case_words[0], case_words[1]));

    #(40000);
    core_rst_n = 1'b1;
    #($urandom_range(20000, 0));
    host_rst_n = 1'b1;
    repeat (20) @(posedge host_clk);

    read_reg(broken("id") ? 16'h0005 : 16'h0000);
    report("id", !err && data == 32'hCB7B_0000 + 256 * LANES + 1, $sformatf("%h", data));

    // Load the code bank
    bank = case_words[CASE_CONFIG + 7][24];
    $display("INFO loading code bank %0d", bank);
    for (int word = 0; word < 256; word++)
      write_reg(16'h1000 | (16'(bank ^ broken("code")) << 8) | 16'(word),
                case_words[CASE_CODE + word]);
    errors = "";
    for (int word = 0; word < 256; word += 17) begin
      read_reg(16'h1000 | (16'(bank) << 8) | 16'(word));
      if (err || data != {16'd0, case_words[CASE_CODE + word][15:0]})
        errors = {errors, $sformatf(" [word %0d read %h]", word, data)};
    end
    report("code_load", errors == "", errors);

    // Capture one block
    write_reg(16'h0002, {31'd0, !broken("arm")});
    repeat (4) @(posedge core_clk);
    report("smp_armed", smp_armed == 1'b1);
    $display("INFO capturing 8,192 samples");
    drive_block(max_gap);
    waited = 0;
    do begin
      read_reg(16'h0002);
      waited++;
    end while (!data[6] && waited < 20);
    report("block_complete", !err && data[6] == 1'b1, $sformatf("%h", data));

    // Configure and start
    if (density != 0) begin
      $display("INFO stall density %0d", density);
      write_reg(16'h0004, {16'hace1, 8'(density), 8'h01});
    end
    for (int i = 0; i < 8; i++)
      write_reg(16'h0008 + 16'(i), case_words[CASE_CONFIG + i]);
    passes = case_words[CASE_CONFIG + 7][3:0] * case_words[CASE_CONFIG + 7][19:16];
    write_reg(16'h0001, 32'h1);
    report("start", !err);
    read_reg(16'h0003);
    report("running", !err && data[0] == 1'b1, $sformatf("%h", data));

    $display("INFO waiting for irq_done over %0d passes", passes);
    waited = 0;
    while (!irq_done && waited < (passes * 8192 + 20000) * (density == 0 ? 1 : 256 / (256 - density))) begin
      @(posedge core_clk);
      waited++;
    end
    report("irq_done", irq_done == 1'b1, $sformatf("after %0d core cycles", waited));
    $display("INFO irq_done after %0d core cycles", waited);

    // Compare the results
    for (int i = 0; i < 5; i++) begin
      read_reg(16'h0010 + 16'(i));
      expected = case_words[CASE_EXPECT + i];
      report(result_name[i], !err && data == expected,
             $sformatf("read %h, expected %h", data, expected));
    end
    read_reg(16'h0003);
    expected = case_words[CASE_EXPECT + 5];
    report("status_edges", !err && data[5:4] == expected[5:4] && data[1] &&
           irq_status[3:2] == expected[5:4], $sformatf("read %h, expected edges %h", data, expected));

    errors = "";
    for (int probe = 0; probe < 8; probe++) begin
      logic [15:0] address;
      address = case_words[CASE_PROBES + 2 * probe][15:0];
      read_reg(address);
      expected = case_words[CASE_PROBES + 2 * probe + 1];
      if (err || data != expected)
        errors = {errors, $sformatf(" [%h read %h, expected %h]", address, data, expected)};
    end
    report("surface_probes", errors == "", errors);

    write_reg(16'h0003, broken("done") ? 32'h0 : 32'h2);
    repeat (4) @(posedge core_clk);
    read_reg(16'h0003);
    report("done_cleared", !err && !data[1] && !irq_done, $sformatf("%h", data));
    report("scan_out_low", scan_out == 8'd0);

    $display("%0d passed, %0d failed", pass_count, fail_count);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", pass_count, fail_count + 1);
    $finish;
  end

endmodule
