// FFT stage 4 rotation

module fft_rotation_check (
  input logic [1:0]  phase,
  input logic [15:0] difference_re,
  input logic [15:0] difference_im,
  input logic [15:0] rotated_re
);

`ifdef HALVED_DIFFERENCE
  // halve every difference of stage 4 into -32,767 to 32,767
  always_comb assert (difference_re != 16'h8000 && difference_im != 16'h8000);
`endif

`ifdef ROTATION_INPUT
  // rotate only such a difference
  always_comb assert (!(phase == 2'b01 && rotated_re == 16'h8000));
`endif

endmodule

bind cubeb_fft fft_rotation_check u_rotation_check (
  .phase         (control.phase4),
  .difference_re (difference4.re),
  .difference_im (difference4.im),
  .rotated_re    (delay4[1].re)
);

bind cubeb_fft formal_clocking u_clocking (.clk (clk), .rst_n (rst_n));
