// Read registers of the SRAM wrappers

module sram_check #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             scan_mode,
  input logic             scan_en,
  input logic             hold,
  input logic             read,
  input logic             read_waiting,
  input logic             load,
  input logic [WIDTH-1:0] dout,
  input logic [WIDTH-1:0] rdata
);

  logic             first = 1'b1;
  logic             read_before;
  logic [WIDTH-1:0] dout_before;

  always_ff @(posedge clk) begin
    first       <= 1'b0;
    read_before <= read && !scan_mode;
    dout_before <= dout;
  end

`ifdef READ_DATA_ON_READ
  // change the macro output only after a read
  always_ff @(posedge clk)
    if (!first && dout != dout_before)
      assert (read_before);
`endif

`ifdef HELD_LOAD_VALUE
  logic             held_before;
  logic             loaded = 1'b0;
  logic [WIDTH-1:0] rdata_when_waiting;
  logic [WIDTH-1:0] rdata_when_free;

  // run in function mode, issuing no read in a held cycle, proved by no_read_when_held
  always_comb assume (!scan_en);
  always_comb assume (!(read && hold));

  // load as the two mutants do, in every cycle with a read waiting and in every cycle without hold
  always_ff @(posedge clk) begin
    held_before <= read_waiting && hold;
    if (read_waiting)
      rdata_when_waiting <= dout;
    if (!hold)
      rdata_when_free <= dout;
    if (load)
      loaded <= 1'b1;
  end

`ifndef PROPERTY_ONLY
  // change the macro output only after a read, proved by read_data_on_read
  always_ff @(posedge clk)
    if (!first && dout != dout_before)
      assume (read_before);

  // strengthen the induction with the register holding the output once no read waits
  always_ff @(posedge clk)
    if (loaded && !read_waiting)
      assert (rdata == dout);
`endif

  // Match both after the first load, the first except in the cycle after a
  // held cycle with a read waiting. Before its first load the register holds
  // no read.
  always_ff @(posedge clk)
    if (loaded) begin
      if (!held_before)
        assert (rdata_when_waiting == rdata);
      assert (rdata_when_free == rdata);
    end
`endif

endmodule

bind cubeb_sram_512x64 sram_check #(.WIDTH (64)) u_sram_check (.*);
bind cubeb_sram_512x64 formal_clocking u_clocking (.clk (clk), .rst_n (1'b0));
bind cubeb_sram_256x16 sram_check #(.WIDTH (16)) u_sram_check (.*);
bind cubeb_sram_256x16 formal_clocking u_clocking (.clk (clk), .rst_n (1'b0));
