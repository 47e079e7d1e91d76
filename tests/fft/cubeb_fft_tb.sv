// Cubeb-TRK FFT unit testbench

`timescale 1ns/1ps

module cubeb_fft_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [15:0] out_re;
  logic [15:0] out_im;

  cubeb_fft u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .in_re   (in_re),
    .in_im   (in_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  always #4 clk = ~clk;

  logic [35:0] stimulus [$];
  logic [43:0] expected [$];

  // read one hex word for each line
  task automatic read_stimulus(input string path);
    int handle;
    logic [35:0] word;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%h\n", word) == 1)
      stimulus.push_back(word);
    $fclose(handle);
  endtask

  task automatic read_expected(input string path);
    int handle;
    logic [43:0] word;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%h\n", word) == 1)
      expected.push_back(word);
    $fclose(handle);
  endtask

  initial begin
    string folder;
    int latency;
    int next_restart [];
    int frame_passed;
    int frame_failed;
    int frame_skipped;
    int bin_failed;
    int bins_checked;
    bit frame_bad;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/fft/vectors";
    read_stimulus({folder, "/stimulus.hex"});
    read_expected({folder, "/expected.hex"});
    if (stimulus.size() == 0 || stimulus.size() != expected.size())
      $fatal(1, "vector files are empty or differ in length");

    latency = u_dut.LATENCY;
    $display("cubeb_fft_tb: %0d steps, latency %0d", stimulus.size(), latency);

    // A frame is checked only if no restart comes before its last output.
    next_restart = new[stimulus.size() + 1];
    next_restart[stimulus.size()] = stimulus.size() + latency + 32;
    for (int n = stimulus.size() - 1; n >= 0; n--)
      next_restart[n] = stimulus[n][32] ? n : next_restart[n + 1];

    frame_passed = 0;
    frame_failed = 0;
    frame_skipped = 0;
    bin_failed = 0;
    bins_checked = 0;
    frame_bad = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < stimulus.size() + latency; n++) begin
      @(negedge clk);

      // compare the output of this step with the bin due from input step n - latency
      if (n >= latency && expected[n - latency][40]) begin
        int index;
        int position;
        logic [15:0] want_re;
        logic [15:0] want_im;
        index = n - latency;
        position = int'(expected[index][39:32]);
        want_re = expected[index][31:16];
        want_im = expected[index][15:0];
        if (next_restart[index - position] < index - position + 31 + latency) begin
          if (position == 31)
            frame_skipped++;
        end else begin
          bins_checked++;
          if (out_re !== want_re || out_im !== want_im) begin
            frame_bad = 1;
            bin_failed++;
            if (bin_failed <= 10)
              $display("mismatch at step %0d, position %0d: got (%0d, %0d), expected (%0d, %0d)",
                       n, position, $signed(out_re), $signed(out_im), $signed(want_re), $signed(want_im));
          end
          if (position == 31) begin
            if (frame_bad)
              frame_failed++;
            else
              frame_passed++;
            frame_bad = 0;
            if ((frame_passed + frame_failed) % 500 == 0)
              $display("cubeb_fft_tb: %0d frames checked, %0d failed", frame_passed + frame_failed, frame_failed);
          end
        end
      end

      // apply the input of step n
      if (n < stimulus.size()) begin
        restart = stimulus[n][32];
        in_re = stimulus[n][31:16];
        in_im = stimulus[n][15:0];
      end else begin
        restart = 1'b0;
        in_re = '0;
        in_im = '0;
      end
    end

    $display("cubeb_fft_tb: %0d bins checked, %0d wrong, %0d frames cut short by a restart",
             bins_checked, bin_failed, frame_skipped);
    $display("%0d passed, %0d failed", frame_passed, frame_failed);
    if (frame_failed != 0 || frame_passed == 0)
      $fatal(1, "FFT mismatch");
    $finish;
  end

endmodule
