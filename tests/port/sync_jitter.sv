// Synchroniser with random resolution

// The port tests compile this in place of the two-flop synchroniser. The first
// stage takes a changed input one edge late at random, as a metastable flop
// may, so that every crossing shows its whole range of latency.
module cubeb_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;
  logic deferred;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      deferred <= 1'b0;
    end else begin
      if (d != stage1_q && !deferred && $urandom_range(1, 0) == 1) begin
        deferred <= 1'b1;
      end else begin
        stage1_q <= d;
        deferred <= 1'b0;
      end
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
