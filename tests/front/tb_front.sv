// Front-end testbench: replay, wipe-off and lanes

module tb_front #(
  parameter int LANES = 12
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PASSES = 64;

  // Read the pass records, one 256-bit line each
  // [255:220] rate_s, [219:188] carr_freq, [187:156] carr_phase,
  // [155:132] code_rate, [131:108] code_frac, [107:96] code_chip,
  // [95:93] group, [92:91] slot, [90] bank, [89] half, [88] gap before the pass
  logic [255:0] pass_table [MAX_PASSES];
  logic [63:0]  sample_image [2048];
  logic [15:0]  code_image [512];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  string dir;
  int    passes;
  int    density;
  int    seed;
  int    trace;

  // Connect the memories as the top does
  logic        load_phase = 1'b1;
  logic        load_write = 1'b0;
  logic [1:0]  load_ram;
  logic [8:0]  load_addr;
  logic [63:0] load_data;
  logic        load_code_write = 1'b0;
  logic        load_bank;
  logic [7:0]  load_code_addr;
  logic [15:0] load_code_data;

  logic        stall;
  logic        rd_en;
  logic [1:0]  rd_ram;
  logic [8:0]  rd_addr;
  logic [63:0] rd_data;
  logic [1:0]  rd_select_q;
  logic [63:0] sample_rdata [4];
  logic        code_rd_en;
  logic [7:0]  code_rd_addr;
  logic [15:0] code_rd_data;
  logic [15:0] code_rdata [2];
  logic        bank_q;

  for (genvar r = 0; r < 4; r++) begin : g_sample_ram
    cubeb_sram_512x64 u_ram (
      .clk       (clk),
      .scan_mode (1'b0),
      .hold      (stall),
      .read      (rd_en & (rd_ram == r)),
      .write     (load_write & (load_ram == r)),
      .addr      (load_phase ? load_addr : rd_addr),
      .wdata     (load_data),
      .wmask     ({64{1'b1}}),
      .rdata     (sample_rdata[r])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_code_ram
    cubeb_sram_256x16 u_ram (
      .clk       (clk),
      .scan_mode (1'b0),
      .hold      (stall),
      .read      (code_rd_en & (bank_q == b)),
      .write     (load_code_write & (load_bank == b)),
      .addr      (load_phase ? load_code_addr : code_rd_addr),
      .wdata     (load_code_data),
      .rdata     (code_rdata[b])
    );
  end

  // Select the RAM that was read two free cycles ago
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_select_q <= rd_ram;
    end
  end

  assign rd_data = sample_rdata[rd_select_q];
  assign code_rd_data = code_rdata[bank_q];

  // Generate stalls as the sequencer does
  // With +bad=1 the units miss one in three of the stalls that the bench counts.
  logic [15:0] lfsr_q;
  logic        generated;
  logic        running = 1'b0;
  int          bad;
  int          dropped = 0;

  always_ff @(posedge clk) begin
    if (!running) begin
      lfsr_q <= (seed[15:0] == 16'd0) ? 16'd1 : seed[15:0];
      generated <= 1'b0;
    end else begin
      lfsr_q <= lfsr_q[0] ? ((lfsr_q >> 1) ^ 16'hB400) : (lfsr_q >> 1);
      generated <= {24'd0, lfsr_q[7:0]} < density;
    end
  end

  always @(posedge clk) begin
    if (generated) begin
      dropped <= (dropped + 1) % 3;
    end
  end

  assign stall = generated & ~(bad != 0 && dropped == 0);

  // Start the passes
  logic         pass_start = 1'b0;
  logic [255:0] current;
  int           free_count = 0;
  longint       free_cycle = 0;

  // Chain replay, wipe-off and lanes
  logic             smp_valid;
  logic [3:0]       smp_i;
  logic [3:0]       smp_q;
  logic [12:0]      smp_index;
  logic [LANES+1:0] smp_chips;
  logic             bc_valid;
  logic [6:0]       bc_i;
  logic [6:0]       bc_q;
  logic [12:0]      bc_index;
  logic [LANES+1:0] bc_chips;
  logic [1:0]       bc_slot;
  logic             unload_valid;
  logic [4:0]       unload_lane;
  logic [4:0]       unload_sub;
  logic [1:0]       unload_slot;
  logic [31:0]      unload_value;

  cubeb_replay #(.LANES(LANES)) u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .pass_start   (pass_start),
    .half         (current[89]),
    .code_bank    (current[90]),
    .code_chip    (current[107:96]),
    .code_frac    (current[131:108]),
    .code_rate    (current[155:132]),
    .group        (current[95:93]),
    .rd_en        (rd_en),
    .rd_ram       (rd_ram),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .code_rd_en   (code_rd_en),
    .code_rd_addr (code_rd_addr),
    .code_rd_data (code_rd_data),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .smp_chips    (smp_chips)
  );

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

  cubeb_lane_array #(.LANES(LANES)) u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .bc_valid     (bc_valid),
    .bc_i         (bc_i),
    .bc_q         (bc_q),
    .bc_index     (bc_index),
    .bc_chips     (bc_chips),
    .bc_slot      (bc_slot),
    .unload_valid (unload_valid),
    .unload_lane  (unload_lane),
    .unload_sub   (unload_sub),
    .unload_slot  (unload_slot),
    .unload_value (unload_value)
  );

  // Record every free cycle at the edge that ends it
  int out;

  always @(posedge clk) begin
    if (running) begin
      if (!generated) begin
        free_cycle++;
        if (pass_start) begin
          $fdisplay(out, "P %0d", free_cycle);
        end
        if (bc_valid && trace != 0) begin
          $fdisplay(out, "B %0d %0d %0d %0d %h %0d", free_cycle, bc_index, $signed(bc_i),
                    $signed(bc_q), bc_chips, bc_slot);
        end
        if (unload_valid) begin
          $fdisplay(out, "U %0d %0d %0d %0d %h", free_cycle, unload_lane, unload_sub,
                    unload_slot, unload_value);
        end
        if (bc_valid && bc_index == 13'd0) begin
          $fdisplay(out, "S %0d", free_cycle);
        end
      end else if (rd_en || code_rd_en) begin
        $fdisplay(out, "X %0d read in a stalled cycle", free_cycle);
      end
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    if (!$value$plusargs("density=%d", density)) density = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    if (bad != 0 && density < 100) density = 100;
    $readmemh({dir, "/samples.hex"}, sample_image);
    $readmemh({dir, "/code.hex"}, code_image);
    $readmemh({dir, "/passes.hex"}, pass_table);
    out = $fopen({dir, "/front.out"}, "w");

    // Load the memories through the wrappers
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int w = 0; w < 2048; w++) begin
      load_write = 1'b1;
      load_ram = 2'(w / 512);
      load_addr = 9'(w % 512);
      load_data = sample_image[w];
      @(negedge clk);
    end
    load_write = 1'b0;
    for (int w = 0; w < 512; w++) begin
      load_code_write = 1'b1;
      load_bank = 1'(w / 256);
      load_code_addr = 8'(w % 256);
      load_code_data = code_image[w];
      @(negedge clk);
    end
    load_code_write = 1'b0;
    load_phase = 1'b0;
    running = 1'b1;

    // Start each pass 8192 free cycles after the one before, or after a gap
    for (int p = 0; p < passes; p++) begin
      if (p == 0 || pass_table[p][88]) begin
        repeat (50) @(negedge clk);
        bank_q = pass_table[p][90];
      end
      current = pass_table[p];
      pass_start = 1'b1;
      while (stall) @(negedge clk);
      @(negedge clk);
      pass_start = 1'b0;
      current = {8{$urandom}};
      free_count = 0;
      forever begin
        if (!stall) free_count++;
        if (free_count == 8192) break;
        @(negedge clk);
      end
    end
    for (int free = 0; free < 300; ) begin
      @(negedge clk);
      if (!stall) free++;
    end
    $fclose(out);
    $finish;
  end

endmodule
