// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [3:0]  irq_status;
  logic [31:0] reg_rdata;
  logic        irq_done, reg_ack, reg_err, smp_armed;

  // Hold the shift mode, the resets released and the functional inputs idle
  cubeb_trk dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .host_clk   (host_clk),
    .host_rst_n (1'b1),
    .irq_done   (irq_done),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .smp_armed  (smp_armed),
    .smp_epoch  (1'b0),
    .smp_strobe (1'b0),
    .irq_status (irq_status),
    .reg_addr   (16'd0),
    .reg_rdata  (reg_rdata),
    .reg_wdata  (32'd0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_data   (8'd0)
  );

  string  pattern_file;
  string  capture_file;
  int     period_ns = 40;
  int     pattern;
  int     capture;
  int     cycles = 0;
  int     word;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $display("FAIL +pattern=FILE and +capture=FILE are needed");
      $fatal(1);
    end
    void'($value$plusargs("period_ns=%d", period_ns));
    pattern = $fopen(pattern_file, "r");
    capture = $fopen(capture_file, "w");
    if (pattern == 0 || capture == 0) begin
      $display("FAIL cannot open %s or %s", pattern_file, capture_file);
      $fatal(1);
    end

    // Apply each word with the clocks low, sample just before both rise together
    while ($fscanf(pattern, "%h", word) == 1) begin
      scan_in = word[7:0];
      #(period_ns / 2 - 5);
      $fwrite(capture, "%02h\n", scan_out);
      #5;
      core_clk = 1'b1;
      host_clk = 1'b1;
      #(period_ns / 2);
      core_clk = 1'b0;
      host_clk = 1'b0;
      cycles++;
      if (cycles % 500 == 0) $display("shifted %0d cycles", cycles);
    end

    $fclose(pattern);
    $fclose(capture);
    $display("shift done after %0d cycles", cycles);
    $finish;
  end

endmodule
