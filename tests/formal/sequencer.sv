// Sequencer rate index and code bank

module sequencer_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic        posted,
  input logic        running,
  input logic        stall_pass,
  input logic        pass_start,
  input logic        final_pass,
  input logic        copy_enable,
  input logic [12:0] cycle_count,
  input logic [2:0]  rate_index
);

  // run in function mode
  always_comb assume (!scan_en);

  // take starts only while idle, proved by start_while_idle
  always_comb assume (!(start && running));

`ifdef RATE_INDEX_AT_START
  // end an update only after its final pass has started, proved by after_final_pass
  always_comb assume (!(posted && running && !final_pass));

  // find the rate index cleared already at every start taken
  always_ff @(posedge clk)
    if (start && !stall_pass)
      assert (rate_index == 3'd0 && !pass_start);

`ifndef PROPERTY_ONLY
  // strengthen the induction
  always_comb begin
    if (!running)
      assert (rate_index == 3'd0 && !pass_start && !stall_pass);
    if (final_pass)
      assert (rate_index == 3'd0 && !pass_start);
    if (pass_start)
      assert (cycle_count == 13'd0);
  end
`endif
`endif

`ifdef CODE_BANK_LOADED
  logic loaded;

  // note the first configuration copy after reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      loaded <= 1'b0;
    else if (copy_enable)
      loaded <= 1'b1;

  // run only after a copy, which loads the code bank
  always_comb assert (!running || loaded);
`endif

endmodule

bind cubeb_sequencer sequencer_check u_sequencer_check (.*, .copy_enable (u_copy_gate.enable));
bind cubeb_sequencer formal_clocking u_clocking (.clk (clk), .rst_n (rst_n));
