// Short reset testbench

`timescale 1ns/1ps

// The synchroniser flops are named differently in the RTL and in each netlist,
// so the script passes their paths.
`ifndef CORE_STAGE1
`define CORE_STAGE1 dut.u_core_reset_sync.stage1_q
`endif
`ifndef CORE_STAGE2
`define CORE_STAGE2 dut.u_core_reset_sync.stage2_q
`endif
`ifndef HOST_STAGE1
`define HOST_STAGE1 dut.u_host_reset_sync.stage1_q
`endif
`ifndef HOST_STAGE2
`define HOST_STAGE2 dut.u_host_reset_sync.stage2_q
`endif

interface reset_pulse_probe (
  input logic clock,
  input logic reset_n,
  input logic stage1,
  input logic stage2
);

  bit stage1_cleared;
  bit stage2_cleared;
  bit watching;
  bit done;
  int edges;

  always @(stage1) if (watching && stage1 === 1'b0) stage1_cleared = 1;
  always @(stage2) if (watching && stage2 === 1'b0) stage2_cleared = 1;

  // Watch the synchroniser from the fall of the pin to the rise of its second stage
  always @(negedge reset_n) begin
    done = 0;
    watching = 1;
    stage1_cleared = stage1 === 1'b0;
    stage2_cleared = stage2 === 1'b0;
    @(posedge reset_n);
    edges = 0;
    while (edges < 6) begin
      @(posedge clock);
      edges++;
      @(negedge clock);
      if (stage2 === 1'b1) break;
    end
    watching = 0;
    done = 1;
  end

endinterface

package reset_pulse_pkg;

  import cubeb_trk_bench_pkg::*;

  class reset_pulse_bench extends cubeb_trk_bench;

    virtual reset_pulse_probe core_probe;
    virtual reset_pulse_probe host_probe;
    int width_ps = 1000;
    int phases = 8;
    int passed = 0;

    function new(virtual cubeb_trk_bus bus, virtual reset_pulse_probe core_probe,
                 virtual reset_pulse_probe host_probe);
      super.new(bus);
      this.core_probe = core_probe;
      this.host_probe = host_probe;
    endfunction

    // Check what the synchroniser did with the last pulse
    task check_probe(virtual reset_pulse_probe probe, string domain, string what);
      wait (probe.done);
      check(probe.stage1_cleared, $sformatf("%s stage 1 not cleared by %s", domain, what));
      check(probe.stage2_cleared, $sformatf("%s stage 2 not cleared by %s", domain, what));
      check(probe.edges == 2, $sformatf("%s reset left the synchroniser %0d %s edges after %s", domain,
                                        probe.edges, domain, what));
    endtask

    // Pulse core_rst_n low at a given time after a core edge, in the middle of an update
    task core_trial(int phase_ps);
      realtime asserted;
      logic [31:0] data;
      logic [31:0] id;
      bit refused;
      longint released;
      longint released_host;
      string what;

      what = $sformatf("a %0d ps core reset %0d ps after a core edge", width_ps, phase_ps);
      configure();
      arm();
      capture_block(SOURCE_CASE);
      start_update("short, to be cut by a short core reset");
      skip_cycles(random_range(1000, passes * PASS_CYCLES - 1000));

      @(posedge bus.core_clk);
      #(phase_ps * 1ps);
      asserted = $realtime;
      bus.core_reset_window = 1;
      bus.core_rst_n = 0;
      model_reset();
      #(width_ps * 1ps);
      bus.core_rst_n = 1;
      fork
        begin
          repeat (3) @(posedge bus.core_clk);
          bus.core_reset_window = 0;
        end
      join_none
      released = bus.core_cycle;
      released_host = bus.host_cycle;
      check_probe(core_probe, "core", what);

      // the checks that follow every core reset
      access(0, ADDR_ID, 0, data, refused);
      check(refused, {"request in the first host cycle after ", what, " was not refused"});
      wait_ready(id);
      check(bus.ack_rise_cycle - released >= READY_CORE_CYCLES && bus.ack_rise_host - released_host >= 2,
            $sformatf("register port ready %0d core cycles after %s", bus.ack_rise_cycle - released, what));
      check_reset_values({"after ", what});
      skip_cycles(passes * PASS_CYCLES / 4);
      check(bus.irq_done === 1'b0, {"irq_done after the update was cut by ", what});
      $display("TRIAL core width_ps=%0d phase_ps=%0d at_ns=%.3f edges=%0d ok", width_ps, phase_ps, asserted / 1ns,
               core_probe.edges);
      passed++;
    endtask

    // Pulse host_rst_n low at a given time after a host edge, while an update runs
    task host_trial(int phase_ps);
      realtime asserted;
      logic [31:0] data;
      string what;

      what = $sformatf("a %0d ps host reset %0d ps after a host edge", width_ps, phase_ps);
      @(posedge bus.host_clk);
      #(phase_ps * 1ps);
      asserted = $realtime;
      bus.host_reset_window = 1;
      bus.host_rst_n = 0;
      #(width_ps * 1ps);
      bus.host_rst_n = 1;
      check_probe(host_probe, "host", what);
      check(bus.reg_ack === 0 && bus.reg_err === 0 && bus.reg_rdata === 0,
            {"register port outputs not idle after ", what});
      repeat (HOST_RESET_QUIET) @(posedge bus.host_clk);
      bus.host_reset_window = 0;
      read_register(ADDR_ID, data);
      check_value(data, ID_BASE + 32'(256 * lanes), {"ID after ", what});
      $display("TRIAL host width_ps=%0d phase_ps=%0d at_ns=%.3f edges=%0d ok", width_ps, phase_ps, asserted / 1ns,
               host_probe.edges);
      passed++;
    endtask

    task test_pulses();
      int period_ps;

      period_ps = int'(core_period * 1000);
      bring_up();
      load_case("short");
      load_code(code_bank, 0);

      // core resets, each cutting an update
      for (int phase = 0; phase < phases; phase++)
        core_trial(((2 * phase + 1) * period_ps) / (2 * phases));

      // host resets during a whole update, which they must not disturb
      configure();
      arm();
      capture_block(SOURCE_CASE);
      start_update("short, with short host resets");
      for (int phase = 0; phase < phases; phase++)
        host_trial(((2 * phase + 1) * 20000) / (2 * phases));
      wait_done("short after short resets");
      check_results("short after short resets");
      clear_done();
    endtask

    task run_pulses();
      void'($value$plusargs("width_ps=%d", width_ps));
      void'($value$plusargs("phases=%d", phases));
      if (width_ps < 1 || phases < 1) fail($sformatf("pulse width %0d ps or %0d phases out of range", width_ps, phases));
      note($sformatf("short resets of %0d ps at %0d phases, seed %0d, core clock %.3f ns, host clock 20 ns from %.3f ns",
                     width_ps, phases, seed, core_period, host_phase));
      fork
        feeder();
        watchdog();
      join_none
      test_pulses();
      note($sformatf("%0d trials and %0d checks passed", passed, checks));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage

module reset_pulse_tb;

  import cubeb_trk_bench_pkg::*;
  import reset_pulse_pkg::*;

  cubeb_trk_bus bus ();

  logic [7:0] scan_out;

  cubeb_trk dut (
    .core_clk   (bus.core_clk),
    .core_rst_n (bus.core_rst_n),
    .smp_data   (bus.smp_data),
    .smp_strobe (bus.smp_strobe),
    .smp_epoch  (bus.smp_epoch),
    .smp_armed  (bus.smp_armed),
    .host_clk   (bus.host_clk),
    .host_rst_n (bus.host_rst_n),
    .reg_req    (bus.reg_req),
    .reg_write  (bus.reg_write),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_ack    (bus.reg_ack),
    .reg_err    (bus.reg_err),
    .reg_rdata  (bus.reg_rdata),
    .irq_done   (bus.irq_done),
    .irq_status (bus.irq_status),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  reset_pulse_probe core_probe (
    .clock   (bus.core_clk),
    .reset_n (bus.core_rst_n),
    .stage1  (`CORE_STAGE1),
    .stage2  (`CORE_STAGE2)
  );

  reset_pulse_probe host_probe (
    .clock   (bus.host_clk),
    .reset_n (bus.host_rst_n),
    .stage1  (`HOST_STAGE1),
    .stage2  (`HOST_STAGE2)
  );

  reset_pulse_bench bench;
  real core_half = 4.073;
  real host_half = 10.0;
  bit clocks_on = 0;

  // clocks, the host clock at a random phase
  initial begin
    wait (clocks_on);
    forever #(core_half) bus.core_clk = ~bus.core_clk;
  end

  initial begin
    wait (clocks_on);
    #(bench.host_phase);
    forever #(host_half) bus.host_clk = ~bus.host_clk;
  end

  initial begin
    bench = new(bus, core_probe, host_probe);
    bench.test_name = "pulses";
    bench.setup();
    core_half = bench.core_period / 2.0;
    clocks_on = 1;
    bench.run_pulses();
  end

endmodule
