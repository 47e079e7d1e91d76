// Peak search cross power register

module peak_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic search_clk,
  input logic square_cross,
  input logic power_cross
);

  logic without_reset;
  logic in_reset;

  // run in function mode
  always_comb assume (!scan_en);

  // load as the register would without its reset
  always_ff @(posedge search_clk)
    without_reset <= square_cross;

  // note a reset until the next search clock
  always_ff @(posedge search_clk or negedge rst_n)
    if (!rst_n)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;

  // match it outside reset and up to the first search clock after
  always_comb
    if (!in_reset)
      assert (without_reset == power_cross);

endmodule

bind cubeb_peak peak_check u_peak_check (.*);
bind cubeb_peak formal_clocking u_clocking (.clk (clk), .rst_n (rst_n));
