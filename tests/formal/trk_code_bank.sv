// Code bank readers before its first load

module trk_code_bank_check (
  input logic       core_clk,
  input logic       core_rst_sync_n,
  input logic       scan_en,
  input logic       scan_mode,
  input logic       creq,
  input logic       copy_enable,
  input logic       running,
  input logic [1:0] replay_owns,
  input logic       code_bank_busy,
  input logic [3:0] code_load,
  input logic       replay_busy
);

  logic creq_before;
  logic loaded;

  // run in function mode
  always_comb assume (!scan_en && !scan_mode);

  // raise creq for one cycle at a time, proved by regport_single_request
  always_ff @(posedge core_clk)
    creq_before <= creq;

  always_comb assume (!(creq && creq_before));

  // note the first configuration copy after reset
  always_ff @(posedge core_clk or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      loaded <= 1'b0;
    else if (copy_enable)
      loaded <= 1'b1;

  // use the code bank nowhere before its first load
  always_comb
    if (!loaded) begin
      assert (!running && replay_owns == 2'b00 && !code_bank_busy);
      assert (code_load == 4'd0);
`ifndef PROPERTY_ONLY
      // strengthen the induction with an idle replay
      assert (!replay_busy);
`endif
    end

endmodule

bind cubeb_trk trk_code_bank_check u_code_bank_check (
  .core_clk        (core_clk),
  .core_rst_sync_n (core_rst_sync_n),
  .scan_en         (scan_en),
  .scan_mode       (scan_mode),
  .creq            (creq),
  .copy_enable     (u_sequencer.u_copy_gate.enable),
  .running         (running),
  .replay_owns     (replay_owns),
  .code_bank_busy  (u_registers.code_bank_busy),
  .code_load       (u_replay.code_load),
  .replay_busy     (pass_start || u_replay.launch_q || u_replay.valid0_q || u_replay.need_first_q ||
                    u_replay.need_second_q || u_replay.code_req_q || u_replay.code_tag1_q || u_replay.code_tag2_q)
);
bind cubeb_trk formal_clocking u_clocking (.clk (core_clk), .rst_n (core_rst_sync_n));
