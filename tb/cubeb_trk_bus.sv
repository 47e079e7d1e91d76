// Cubeb-TRK testbench bus

`timescale 1ns/1ps

interface cubeb_trk_bus;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic [7:0]  smp_data = 0;
  logic        smp_strobe = 0;
  logic        smp_epoch = 0;
  logic        smp_armed;
  logic        host_clk = 0;
  logic        host_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_done;
  logic [3:0]  irq_status;

  // cycle counts and edge times
  longint core_cycle = 0;
  longint host_cycle = 0;
  longint req_rise_cycle = 0;
  longint ack_rise_cycle = 0;
  longint ack_rise_host = 0;
  longint done_rise_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge host_clk) host_cycle <= host_cycle + 1;

  always @(posedge reg_req) req_rise_cycle = core_cycle;

  always @(posedge reg_ack) begin
    ack_rise_cycle = core_cycle;
    ack_rise_host = host_cycle;
  end

  always @(posedge irq_done) done_rise_cycle = core_cycle;

  realtime host_rise_time = 0;
  always @(posedge host_clk) host_rise_time = $realtime;

  // state that the rules below depend on, kept by the bench
  bit checking = 0;
  bit start_pending = 0;
  bit clear_pending = 0;
  bit done_expected = 0;
  bit host_reset_window = 0;
  bit core_reset_window = 0;
  bit feeder_busy = 0;

  function automatic void rule_broken(string reason);
    $display("BENCH FAIL: %s (at %.3f us, core cycle %0d)", reason, $realtime / 1us, core_cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // register port handshake
  assert property (@(posedge host_clk) disable iff (!checking || host_reset_window)
                   $rose(reg_ack) |-> $past(reg_req))
    else rule_broken("reg_ack rose with no reg_req");

  assert property (@(posedge host_clk) disable iff (!checking || host_reset_window)
                   $fell(reg_ack) |-> !$past(reg_req))
    else rule_broken("reg_ack fell while reg_req was high");

  assert property (@(posedge host_clk) disable iff (!checking || host_reset_window)
                   reg_ack && $past(reg_ack) |-> $stable(reg_err) && $stable(reg_rdata))
    else rule_broken("reg_err or reg_rdata changed while reg_ack was high");

  assert property (@(posedge host_clk) disable iff (!checking)
                   !host_rst_n |-> !reg_ack && !reg_err && reg_rdata == 32'h0)
    else rule_broken("register port outputs not idle in host reset");

  // core outputs
  assert property (@(posedge core_clk) disable iff (!checking)
                   !core_rst_n |-> !smp_armed && !irq_done && irq_status == 4'h0)
    else rule_broken("core outputs not at reset values in core reset");

  assert property (@(posedge core_clk) disable iff (!checking || core_reset_window)
                   $rose(irq_done) |-> start_pending)
    else rule_broken("irq_done rose with no accepted start");

  assert property (@(posedge core_clk) disable iff (!checking || core_reset_window)
                   $fell(irq_done) |-> clear_pending)
    else rule_broken("irq_done fell with no write to clear it");

  assert property (@(posedge core_clk) disable iff (!checking || core_reset_window)
                   done_expected && $past(done_expected) |-> irq_done)
    else rule_broken("irq_done low while the update is done and not cleared");

endinterface
