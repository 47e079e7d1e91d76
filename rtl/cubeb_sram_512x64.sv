// Sample and surface SRAM wrapper

module cubeb_sram_512x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        hold,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        enable;
  logic [63:0] dout;

  assign enable = (read | write) & ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  // Register the read data at the pins
  // The macro output holds until its next read, so a read result kept back
  // by hold is still there on the first free cycle.
  always_ff @(posedge clk) begin
    if (!hold) begin
      rdata <= dout;
    end
  end

endmodule
