// Capture testbench

module tb_capture;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 17;

  // Read the stimulus: [12] release, [11] take, [10] arm, [9] epoch, [8] strobe, [7:0] data
  logic [15:0] stimulus [MAX_CYCLES];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  string dir;
  int    cycles;
  int    out;

  logic [7:0]  smp_data = 8'd0;
  logic        smp_strobe = 1'b0;
  logic        smp_epoch = 1'b0;
  logic        arm = 1'b0;
  logic        take = 1'b0;
  logic        release_half = 1'b0;
  logic        smp_armed;
  logic        complete_avail;
  logic        newest_half;
  logic [1:0]  half0_state;
  logic [1:0]  half1_state;
  logic        overrun_pulse;
  logic        short_pulse;
  logic        wr_en;
  logic [1:0]  wr_ram;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;

  cubeb_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .smp_epoch      (smp_epoch),
    .smp_armed      (smp_armed),
    .arm            (arm),
    .take           (take),
    .release_half   (release_half),
    .complete_avail (complete_avail),
    .newest_half    (newest_half),
    .half0_state    (half0_state),
    .half1_state    (half1_state),
    .overrun_pulse  (overrun_pulse),
    .short_pulse    (short_pulse),
    .wr_en          (wr_en),
    .wr_ram         (wr_ram),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // Write the sample RAMs, read them back at the end
  logic        readback = 1'b0;
  logic [1:0]  read_ram;
  logic [8:0]  read_addr;
  logic [63:0] rdata [4];

  for (genvar r = 0; r < 4; r++) begin : g_ram
    cubeb_sram_512x64 u_ram (
      .clk       (clk),
      .scan_mode (1'b0),
      .hold      (1'b0),
      .read      (readback & (read_ram == r)),
      .write     (wr_en & (wr_ram == r)),
      .addr      (readback ? read_addr : wr_addr),
      .wdata     (wr_data),
      .wmask     ({64{1'b1}}),
      .rdata     (rdata[r])
    );
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    $readmemh({dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    out = $fopen({dir, "/capture.out"}, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Cycle c: trace the outputs, then drive the pins for the edge that ends it
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      $fdisplay(out, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h", c, half0_state,
                half1_state, complete_avail, newest_half, smp_armed, overrun_pulse, short_pulse,
                wr_en, wr_ram, wr_addr, wr_data);
      {release_half, take, arm, smp_epoch, smp_strobe, smp_data} = stimulus[c][12:0];
    end
    @(negedge clk);
    smp_strobe = 1'b0;
    take = 1'b0;
    release_half = 1'b0;
    repeat (8) @(negedge clk);

    // Read every word back
    for (int w = 0; w < 2048 + 2; w++) begin
      if (w >= 2) begin
        $fdisplay(out, "M %0d %0d %h", (w - 2) / 512, (w - 2) % 512, rdata[(w - 2) / 512]);
      end
      readback = w < 2048;
      read_ram = 2'(w / 512);
      read_addr = 9'(w % 512);
      @(negedge clk);
    end
    $fclose(out);
    $finish;
  end

endmodule
