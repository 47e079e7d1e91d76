// Cubeb-TRK top-level testbench

`timescale 1ns/1ps

module cubeb_trk_tb;

  import cubeb_trk_bench_pkg::*;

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

  cubeb_trk_bench bench;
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
    bench = new(bus);
    bench.setup();
    core_half = bench.core_period / 2.0;
    clocks_on = 1;
    bench.run();
  end

endmodule
