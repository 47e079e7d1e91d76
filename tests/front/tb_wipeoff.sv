// Wipe-off testbench

module tb_wipeoff;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 12;
  localparam int MAX_PASSES = 8;

  // Time the samples as replay does, sample 0 nine free cycles after pass_start
  localparam int SOURCE_DELAY = 9;

  logic [255:0] pass_table [MAX_PASSES];
  logic [7:0]   stream [MAX_PASSES * 8192];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  string dir;
  int    passes;
  int    density;
  int    seed;
  int    bad;
  int    out;

  // Generate stalls as the sequencer does
  logic [15:0] lfsr_q;
  logic        stall;
  logic        running = 1'b0;

  always_ff @(posedge clk) begin
    if (!running) begin
      lfsr_q <= (seed[15:0] == 16'd0) ? 16'd1 : seed[15:0];
      stall <= 1'b0;
    end else begin
      lfsr_q <= lfsr_q[0] ? ((lfsr_q >> 1) ^ 16'hB400) : (lfsr_q >> 1);
      stall <= {24'd0, lfsr_q[7:0]} < density;
    end
  end

  // Feed the sample stream
  logic             pass_start = 1'b0;
  logic [255:0]     current;
  int               countdown = 0;
  int               position = 0;
  int               started = 0;
  logic             bubble = 1'b0;
  logic             smp_valid = 1'b0;
  logic [3:0]       smp_i;
  logic [3:0]       smp_q;
  logic [12:0]      smp_index;
  logic [LANES+1:0] smp_chips;

  always @(posedge clk) begin
    if (running && !stall) begin
      if (countdown == 1) begin
        position = started * 8192;
        started++;
      end
      if (bubble) begin
        smp_valid <= 1'b0;
        bubble = 1'b0;
      end else if (countdown == 1 || (smp_valid && smp_index != 13'd8191)) begin
        smp_valid <= 1'b1;
        {smp_i, smp_q} <= stream[position];
        smp_index <= 13'(position % 8192);
        smp_chips <= 14'(position * 7);
        position++;
        bubble = bad != 0 && position == passes * 8192 - 100;
      end else begin
        smp_valid <= 1'b0;
      end
      if (pass_start) begin
        countdown = SOURCE_DELAY - 1;
      end else if (countdown > 0) begin
        countdown--;
      end
    end
  end

  logic             bc_valid;
  logic [6:0]       bc_i;
  logic [6:0]       bc_q;
  logic [12:0]      bc_index;
  logic [LANES+1:0] bc_chips;
  logic [1:0]       bc_slot;

  cubeb_wipeoff #(.LANES(LANES)) u_wipeoff (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .stall      (stall),
    .pass_start (pass_start),
    .carr_phase (current[187:156]),
    .carr_freq  (current[219:188]),
    .rate_s     (current[255:220]),
    .pass_slot  (current[92:91]),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_index  (smp_index),
    .smp_chips  (smp_chips),
    .bc_valid   (bc_valid),
    .bc_i       (bc_i),
    .bc_q       (bc_q),
    .bc_index   (bc_index),
    .bc_chips   (bc_chips),
    .bc_slot    (bc_slot)
  );

  // Record each free cycle at the edge that ends it
  longint free_cycle = 0;

  always @(posedge clk) begin
    if (running) begin
      if (!stall) begin
        free_cycle++;
        if (pass_start) begin
          $fdisplay(out, "P %0d", free_cycle);
        end
        if (bc_valid) begin
          $fdisplay(out, "B %0d %0d %0d %0d %h %0d", free_cycle, bc_index, $signed(bc_i),
                    $signed(bc_q), bc_chips, bc_slot);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    if (!$value$plusargs("density=%d", density)) density = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    $readmemh({dir, "/passes.hex"}, pass_table);
    $readmemh({dir, "/stream.hex"}, stream, 0, passes * 8192 - 1);
    out = $fopen({dir, "/wipeoff.out"}, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    running = 1'b1;
    repeat (20) @(negedge clk);

    // Start each pass 8192 free cycles after the one before
    for (int p = 0; p < passes; p++) begin
      current = pass_table[p];
      pass_start = 1'b1;
      while (stall) @(negedge clk);
      @(negedge clk);
      pass_start = 1'b0;
      current = {8{$urandom}};
      for (int free = 0; ; ) begin
        if (!stall) free++;
        if (free == 8192) break;
        @(negedge clk);
      end
    end
    for (int free = 0; free < 40; ) begin
      @(negedge clk);
      if (!stall) free++;
    end
    $fclose(out);
    $finish;
  end

endmodule
