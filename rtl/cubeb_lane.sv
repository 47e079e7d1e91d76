// Correlator lane

module cubeb_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        acc_enable,
  input  logic        unload_enable,

  // broadcast sample
  input  logic        chip,
  input  logic [6:0]  sample_i,
  input  logic [6:0]  sample_q,
  input  logic        restart,
  input  logic        load,

  // unload chain
  input  logic [31:0] shift_in,
  output logic [31:0] unload
);

  logic        acc_clk;
  logic        unload_clk;
  logic [15:0] acc_re_q;
  logic [15:0] acc_im_q;
  logic [15:0] base_re;
  logic [15:0] base_im;
  logic [15:0] term_re;
  logic [15:0] term_im;
  logic [15:0] sum_re;
  logic [15:0] sum_im;

  // Gate the clocks
  cubeb_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  cubeb_clock_gate u_unload_gate (
    .clk         (clk),
    .enable      (unload_enable),
    .test_enable (scan_en),
    .gclk        (unload_clk)
  );

  // Add for chip 0, subtract for chip 1
  assign base_re = restart ? 16'd0 : acc_re_q;
  assign base_im = restart ? 16'd0 : acc_im_q;
  assign term_re = {{9{sample_i[6]}}, sample_i} ^ {16{chip}};
  assign term_im = {{9{sample_q[6]}}, sample_q} ^ {16{chip}};
  assign sum_re = base_re + term_re + {15'd0, chip};
  assign sum_im = base_im + term_im + {15'd0, chip};

  always_ff @(posedge acc_clk) begin
    acc_re_q <= sum_re;
    acc_im_q <= sum_im;
  end

  // Take the sum at the sub-block end, then pass it down the chain
  always_ff @(posedge unload_clk) begin
    if (load) begin
      unload <= {sum_im, sum_re};
    end else begin
      unload <= shift_in;
    end
  end

endmodule
