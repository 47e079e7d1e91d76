// Register port requests into the core

module regport_check (
  input logic core_clk,
  input logic scan_en,
  input logic creq
);

  logic creq_before;

  // run in function mode
  always_comb assume (!scan_en);

  always_ff @(posedge core_clk)
    creq_before <= creq;

  // raise creq for one cycle at a time
  always_ff @(posedge core_clk)
    assert (!(creq && creq_before));

endmodule

bind cubeb_regport regport_check u_regport_check (.*);
bind cubeb_regport formal_clocking u_clocking (.clk (core_clk), .rst_n (core_rst_n));
