// Lane array and unload chain

module cubeb_lane_array #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  // broadcast register
  input  logic             bc_valid,
  input  logic [6:0]       bc_i,
  input  logic [6:0]       bc_q,
  input  logic [12:0]      bc_index,
  input  logic [LANES+1:0] bc_chips,
  input  logic [1:0]       bc_slot,

  // unload stream
  output logic             unload_valid,
  output logic [4:0]       unload_lane,
  output logic [4:0]       unload_sub,
  output logic [1:0]       unload_slot,
  output logic [31:0]      unload_value
);

  localparam int BUILT = LANES + 2;

  logic        unload_clk;
  logic        restart;
  logic        sub_end;
  logic        acc_enable;
  logic        unload_enable;
  logic [31:0] chain [BUILT + 1];

  // Find the sub-block edges
  assign restart = bc_index[7:0] == 8'd0;
  assign sub_end = bc_valid & (bc_index[7:0] == 8'd255);
  assign acc_enable = ~stall & bc_valid;
  assign unload_enable = ~stall & (sub_end | unload_valid);

  // Chain the lanes, lane 0 at the output
  assign chain[BUILT] = 32'd0;

  for (genvar k = 0; k < BUILT; k++) begin : g_lane
    cubeb_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .acc_enable    (acc_enable),
      .unload_enable (unload_enable),
      .chip          (bc_chips[k]),
      .sample_i      (bc_i),
      .sample_q      (bc_q),
      .restart       (restart),
      .load          (sub_end),
      .shift_in      (chain[k + 1]),
      .unload        (chain[k])
    );
  end

  assign unload_value = chain[0];

  // Tag the unload stream
  cubeb_clock_gate u_unload_gate (
    .clk         (clk),
    .enable      (unload_enable),
    .test_enable (scan_en),
    .gclk        (unload_clk)
  );

  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
    end else begin
      unload_valid <= sub_end | (unload_lane != 5'(BUILT - 1));
    end
  end

  always_ff @(posedge unload_clk) begin
    if (sub_end) begin
      unload_lane <= 5'd0;
      unload_sub <= bc_index[12:8];
      unload_slot <= bc_slot;
    end else begin
      unload_lane <= unload_lane + 5'd1;
    end
  end

endmodule
