// Start refusal while an update runs

module trk_start_check (
  input logic core_clk,
  input logic scan_en,
  input logic scan_mode,
  input logic creq,
  input logic start,
  input logic running
);

  logic creq_before;

  // run in function mode
  always_comb assume (!scan_en && !scan_mode);

  // raise creq for one cycle at a time, proved by regport_single_request
  always_ff @(posedge core_clk)
    creq_before <= creq;

  always_comb assume (!(creq && creq_before));

  // refuse a start while an update runs
  always_comb assert (!(start && running));

endmodule

bind cubeb_trk trk_start_check u_start_check (.*);
bind cubeb_trk formal_clocking u_clocking (.clk (core_clk), .rst_n (core_rst_sync_n));
