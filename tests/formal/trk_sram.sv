// SRAM reads against hold

module trk_sram_check (
  input logic       core_clk,
  input logic       scan_en,
  input logic       scan_mode,
  input logic [3:0] sample_read,
  input logic       stall_replay,
  input logic [1:0] code_read,
  input logic [1:0] replay_owns,
  input logic [1:0] surface_read,
  input logic [1:0] surface_hold
);

  // run in function mode
  always_comb assume (!scan_en && !scan_mode);

  // issue no read in a held cycle
  always_comb begin
    assert (!(|sample_read && stall_replay));
    assert (!(|(code_read & replay_owns) && stall_replay));
    assert (!(|(surface_read & surface_hold)));
  end

endmodule

bind cubeb_trk trk_sram_check u_sram_check (
  .core_clk     (core_clk),
  .scan_en      (scan_en),
  .scan_mode    (scan_mode),
  .sample_read  (sample_read),
  .stall_replay (stall_replay),
  .code_read    (code_read),
  .replay_owns  (replay_owns),
  .surface_read ({surf_read[1], surf_read[0]}),
  .surface_hold ({surf_hold[1], surf_hold[0]})
);
bind cubeb_trk formal_clocking u_clocking (.clk (core_clk), .rst_n (core_rst_sync_n));
