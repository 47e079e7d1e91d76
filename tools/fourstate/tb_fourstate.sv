// Four-state reset testbench

`timescale 1ns/1ps

module tb;

  localparam realtime CORE_HALF = 4.073;
  localparam realtime HOST_HALF = 10.0;
  localparam int RESET_HOST_CYCLES = 5;
  localparam int RUN_CORE_CYCLES = 500;
  localparam int PROGRESS_CYCLES = 100;
  // The reset synchronisers release two edges after the pin, so the checks
  // after release start later than that.
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORT_LIMIT = 5;

  // check indices
  localparam int CORE_RESET = 0;
  localparam int CORE_RUN = 1;
  localparam int HOST_RESET = 2;
  localparam int HOST_RUN = 3;
  localparam int CHECKS = 4;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [7:0]  smp_data = '0;
  logic        smp_strobe = 1'b0;
  logic        smp_epoch = 1'b0;
  logic        smp_armed;
  logic        host_clk = 1'b0;
  logic        host_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_done;
  logic [3:0]  irq_status;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cubeb_trk dut (.*);

  always #CORE_HALF core_clk = !core_clk;
  always #HOST_HALF host_clk = !host_clk;

  string check_name [CHECKS] = '{
    "core outputs known during reset",
    "core outputs known after release",
    "host outputs known during reset",
    "host outputs known after release"
  };
  int checked [CHECKS];
  int missed [CHECKS];

  // Name the unknown outputs of each domain
  function automatic string core_unknowns();
    string names = "";
    if ($isunknown(smp_armed))
      names = {names, " smp_armed"};
    if ($isunknown(irq_done))
      names = {names, " irq_done"};
    if ($isunknown(irq_status))
      names = {names, $sformatf(" irq_status=%b", irq_status)};
    return names;
  endfunction

  function automatic string host_unknowns();
    string names = "";
    if ($isunknown(reg_ack))
      names = {names, " reg_ack"};
    if ($isunknown(reg_err))
      names = {names, " reg_err"};
    return names;
  endfunction

  // Count one cycle of a check
  task automatic record(input int index, input string unknowns);
    checked[index]++;
    if (unknowns != "") begin
      missed[index]++;
      if (missed[index] <= REPORT_LIMIT)
        $display("MISS %t %s:%s", $realtime, check_name[index], unknowns);
    end
  endtask

  int passed = 0;
  int failed = 0;

  // Sample the core outputs on the falling edge
  int core_reset_cycles = 0;
  int core_run_cycles = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
      record(CORE_RESET, core_unknowns());
    end else if (core_reset_cycles > 0) begin
      core_run_cycles++;
      if (core_run_cycles > SETTLE_CYCLES)
        record(CORE_RUN, core_unknowns());
    end
  end

  // Sample the host outputs on the falling edge
  int host_reset_cycles = 0;
  int host_run_cycles = 0;

  always @(negedge host_clk) begin
    if (!host_rst_n) begin
      host_reset_cycles++;
      host_run_cycles = 0;
      record(HOST_RESET, host_unknowns());
    end else if (host_reset_cycles > 0) begin
      host_run_cycles++;
      if (host_run_cycles > SETTLE_CYCLES)
        record(HOST_RUN, host_unknowns());
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // See that the registers start unknown, or the checks below prove nothing
    #0.5;
    if ($isunknown({smp_armed, irq_done, irq_status}) && $isunknown({reg_ack, reg_err})) begin
      $display("PASS outputs unknown before reset");
      passed++;
    end else begin
      $display("FAIL outputs known before reset: registers did not start unknown");
      failed++;
    end

    // Assert both resets with a real falling edge
    #0.5;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    $display("INFO %t both resets asserted", $realtime);
    repeat (RESET_HOST_CYCLES) @(posedge host_clk);

    // Release each reset away from its own clock edge
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("INFO %t core_rst_n released", $realtime);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    $display("INFO %t host_rst_n released", $realtime);

    // Run with every input idle
    for (int cycle = 1; cycle <= RUN_CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % PROGRESS_CYCLES == 0)
        $display("INFO %t core cycle %0d, %0d unknown so far", $realtime, cycle,
                 missed.sum());
    end

    // Report each check, and fail one that never ran
    for (int index = 0; index < CHECKS; index++) begin
      if (checked[index] == 0) begin
        $display("FAIL %s: never sampled", check_name[index]);
        failed++;
      end else if (missed[index] == 0) begin
        $display("PASS %s (%0d cycles)", check_name[index], checked[index]);
        passed++;
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles", check_name[index], missed[index],
                 checked[index]);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("%0d of %0d checks failed", failed, passed + failed);
    $finish;
  end

endmodule
