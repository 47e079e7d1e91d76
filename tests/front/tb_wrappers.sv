// Wrapper, synchroniser and clock gate testbench

module tb_wrappers;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #4 clk = ~clk;

  // With +bad=1 each check gets a wrong input: a word written with one bit
  // changed, or an enable, reset or mode input held at its idle value.
  int bad;

  // Connect the sample SRAM
  logic        big_scan = 1'b0;
  logic        big_hold = 1'b0;
  logic        big_read = 1'b0;
  logic        big_write = 1'b0;
  logic [8:0]  big_addr = 9'd0;
  logic [63:0] big_wdata = 64'd0;
  logic [63:0] big_wmask = 64'd0;
  logic [63:0] big_rdata;

  cubeb_sram_512x64 u_big (
    .clk       (clk),
    .scan_mode (big_scan),
    .hold      (big_hold),
    .read      (big_read),
    .write     (big_write),
    .addr      (big_addr),
    .wdata     (big_wdata),
    .wmask     (big_wmask),
    .rdata     (big_rdata)
  );

  // Connect the code SRAM
  logic        small_scan = 1'b0;
  logic        small_hold = 1'b0;
  logic        small_read = 1'b0;
  logic        small_write = 1'b0;
  logic [7:0]  small_addr = 8'd0;
  logic [15:0] small_wdata = 16'd0;
  logic [15:0] small_rdata;

  cubeb_sram_256x16 u_small (
    .clk       (clk),
    .scan_mode (small_scan),
    .hold      (small_hold),
    .read      (small_read),
    .write     (small_write),
    .addr      (small_addr),
    .wdata     (small_wdata),
    .rdata     (small_rdata)
  );

  // Count the edges behind the clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_count = 0;
  int   plain_count = 0;

  cubeb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_count <= gated_count + 1;
  end

  // Connect the synchronisers
  logic sync_rst_n = 1'b1;
  logic sync_d = 1'b0;
  logic sync_q;
  logic reset_in = 1'b1;
  logic reset_scan = 1'b0;
  logic reset_out;

  cubeb_sync u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  cubeb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .scan_mode (reset_scan),
    .rst_n_out (reset_out)
  );

  // Report a check
  task automatic report(input string name, input logic ok, input string detail);
    if (ok) begin
      $display("check %s ok %s", name, detail);
    end else begin
      $display("check %s FAIL %s", name, detail);
    end
  endtask

  function automatic logic [63:0] flip(input logic [63:0] value);
    return (bad != 0) ? value ^ 64'h0100_0000_0000_0000 : value;
  endfunction

  // Drive one SRAM access a cycle
  task automatic big_idle();
    big_read = 1'b0;
    big_write = 1'b0;
    @(negedge clk);
  endtask

  task automatic big_store(input logic [8:0] addr, input logic [63:0] data,
                           input logic [63:0] mask);
    big_write = 1'b1;
    big_read = 1'b0;
    big_addr = addr;
    big_wdata = data;
    big_wmask = mask;
    @(negedge clk);
    big_write = 1'b0;
  endtask

  task automatic big_fetch(input logic [8:0] addr);
    big_read = 1'b1;
    big_write = 1'b0;
    big_addr = addr;
    @(negedge clk);
    big_read = 1'b0;
  endtask

  task automatic small_store(input logic [7:0] addr, input logic [15:0] data);
    small_write = 1'b1;
    small_read = 1'b0;
    small_addr = addr;
    small_wdata = data;
    @(negedge clk);
    small_write = 1'b0;
  endtask

  task automatic small_fetch(input logic [7:0] addr);
    small_read = 1'b1;
    small_write = 1'b0;
    small_addr = addr;
    @(negedge clk);
    small_read = 1'b0;
  endtask

  logic [63:0] word_a = 64'h0123_4567_89AB_CDEF;
  logic [63:0] word_b = 64'hFEDC_BA98_7654_3210;
  logic [63:0] mask = 64'hFF00_F0F0_0000_FFFF;
  logic [63:0] seen [4];

  initial begin
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    repeat (2) @(negedge clk);

    // Read two cycles after the read, untouched by a write
    big_store(9'd5, flip(word_a), '1);
    big_store(9'd6, word_b, '1);
    big_fetch(9'd6);
    big_idle();
    big_fetch(9'd5);
    seen[0] = big_rdata;
    big_store(9'd7, 64'd0, '1);
    seen[1] = big_rdata;
    big_idle();
    seen[2] = big_rdata;
    report("sram64_read", seen[0] == word_b && seen[1] == word_a && seen[2] == word_a,
           $sformatf("rdata %h then %h, %h", seen[0], seen[1], seen[2]));

    // Write through the bit mask
    big_store(9'd8, word_a, '1);
    big_store(9'd8, flip(word_b), mask);
    big_fetch(9'd8);
    big_idle();
    report("sram64_mask", big_rdata == ((word_a & ~mask) | (word_b & mask)),
           $sformatf("word %h", big_rdata));

    // Hold a read result through stalled cycles
    big_fetch(9'd6);
    big_idle();
    big_fetch(9'd5);
    big_hold = (bad == 0);
    big_idle();
    seen[0] = big_rdata;
    big_idle();
    seen[1] = big_rdata;
    big_hold = 1'b0;
    big_idle();
    seen[2] = big_rdata;
    report("sram64_hold", seen[0] == word_b && seen[1] == word_b && seen[2] == word_a,
           $sformatf("rdata %h, %h, then %h", seen[0], seen[1], seen[2]));

    // Keep the macro idle in scan mode
    big_scan = (bad == 0);
    big_store(9'd5, word_b, '1);
    big_fetch(9'd6);
    big_idle();
    seen[0] = big_rdata;
    big_scan = 1'b0;
    big_fetch(9'd5);
    big_idle();
    report("sram64_scan", seen[0] == word_a && big_rdata == word_a,
           $sformatf("rdata %h, word 5 %h", seen[0], big_rdata));

    // Read and hold the code SRAM
    small_store(8'd3, (bad != 0) ? 16'hA55B : 16'hA55A);
    small_store(8'd4, 16'h3CC3);
    small_fetch(8'd4);
    @(negedge clk);
    small_fetch(8'd3);
    seen[0] = 64'(small_rdata);
    @(negedge clk);
    report("sram16_read", seen[0] == 64'h3CC3 && small_rdata == 16'hA55A,
           $sformatf("rdata %h then %h", seen[0][15:0], small_rdata));

    small_fetch(8'd4);
    @(negedge clk);
    small_fetch(8'd3);
    small_hold = (bad == 0);
    @(negedge clk);
    seen[0] = 64'(small_rdata);
    small_hold = 1'b0;
    @(negedge clk);
    report("sram16_hold", seen[0] == 64'h3CC3 && small_rdata == 16'hA55A,
           $sformatf("rdata %h then %h", seen[0][15:0], small_rdata));

    small_scan = (bad == 0);
    small_store(8'd3, 16'h0F0F);
    small_fetch(8'd4);
    @(negedge clk);
    seen[0] = 64'(small_rdata);
    small_scan = 1'b0;
    small_fetch(8'd3);
    @(negedge clk);
    report("sram16_scan", seen[0] == 64'hA55A && small_rdata == 16'hA55A,
           $sformatf("rdata %h, word 3 %h", seen[0][15:0], small_rdata));

    // Gated clock: one edge at the end of each enabled cycle, none from an
    // enable that changes while the clock is high
    gated_count = 0;
    plain_count = 0;
    for (int c = 0; c < 64; c++) begin
      gate_enable = (c % 3 == 1) || (c % 7 == 0);
      if (gate_enable) plain_count++;
      if (bad != 0 && c == 40) gate_enable = ~gate_enable;
      @(posedge clk);
      #1;
      gate_enable = ~gate_enable;
      @(negedge clk);
    end
    gate_enable = 1'b0;
    @(negedge clk);
    report("gate_enable", gated_count == plain_count,
           $sformatf("%0d gated edges for %0d enabled cycles", gated_count, plain_count));

    gated_count = 0;
    gate_test = (bad == 0);
    repeat (10) @(negedge clk);
    gate_test = 1'b0;
    @(negedge clk);
    report("gate_test", gated_count == 10, $sformatf("%0d edges in 10 cycles", gated_count));

    // Delay and reset the synchroniser
    sync_d = 1'b0;
    repeat (3) @(negedge clk);
    sync_d = 1'b1;
    if (bad != 0) @(negedge clk);
    @(negedge clk);
    seen[0] = 64'(sync_q);
    @(negedge clk);
    seen[1] = 64'(sync_q);
    report("sync_delay", seen[0] == 0 && seen[1] == 1,
           $sformatf("q %0d after one edge, %0d after two", seen[0], seen[1]));

    sync_rst_n = (bad != 0);
    #1;
    seen[0] = 64'(sync_q);
    sync_rst_n = 1'b1;
    report("sync_reset", seen[0] == 0, $sformatf("q %0d in reset", seen[0]));

    // Assert the reset at once and release it after two edges
    reset_in = 1'b1;
    repeat (3) @(negedge clk);
    reset_in = (bad != 0);
    #1;
    seen[0] = 64'(reset_out);
    report("reset_assert", seen[0] == 0, $sformatf("output %0d one ns into reset", seen[0]));
    reset_in = 1'b0;

    @(negedge clk);
    reset_in = 1'b1;
    if (bad != 0) @(negedge clk);
    @(negedge clk);
    seen[0] = 64'(reset_out);
    @(negedge clk);
    seen[1] = 64'(reset_out);
    report("reset_release", seen[0] == 0 && seen[1] == 1,
           $sformatf("output %0d after one edge, %0d after two", seen[0], seen[1]));

    reset_scan = (bad == 0);
    reset_in = 1'b0;
    @(negedge clk);
    reset_in = 1'b1;
    #1;
    seen[0] = 64'(reset_out);
    reset_scan = 1'b0;
    report("reset_scan", seen[0] == 1, $sformatf("output %0d at once in scan mode", seen[0]));

    $finish;
  end

endmodule
