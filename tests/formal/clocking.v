// Formal clock and reset

module formal_clocking (
  input clk,
  input rst_n
);

  reg past_clk;
  reg first = 1'b1;

  always @($global_clock) begin
    past_clk <= clk;
    first <= 1'b0;
  end

  // toggle the clock in every step, from reset
  always @* begin
    if (first)
      assume (!clk && !rst_n);
    else
      assume (clk != past_clk);
  end

endmodule
