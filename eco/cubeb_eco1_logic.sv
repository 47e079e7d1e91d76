// Cubeb-TRK ECO 1 logic

module cubeb_eco1_logic (
  // power sum, from the search's power register
  input  logic [23:0] power,
  input  logic        power_search,
  input  logic        start,
  input  logic [27:0] power_sum,
  output logic [27:0] power_sum_next,

  // read of RESULT_SUM, joined at the answer registers
  input  logic [1:0]  state,
  input  logic        creq,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  input  logic [27:0] rdata_next,
  input  logic        err_next,
  output logic [27:0] rdata_joined,
  output logic        err_joined
);

  logic sum_read;

  // add each searched power, cleared at start
  always_comb begin
    if (start) begin
      power_sum_next = '0;
    end else if (power_search) begin
      power_sum_next = power_sum + 28'(power);
    end else begin
      power_sum_next = power_sum;
    end
  end

  // A read of 0x0015 in the idle state answers with the sum and no error. The
  // 1.0 logic answers that read with data 0 and an error, so the sum is ORed
  // into its data and the error masked.
  assign sum_read     = (state == 2'd0) & creq & ~creq_write & (creq_addr == 16'h0015);
  assign rdata_joined = rdata_next | (power_sum & {28{sum_read}});
  assign err_joined   = err_next & ~sum_read;

endmodule
