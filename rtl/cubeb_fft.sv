// Cubeb-TRK 32-point FFT

module cubeb_fft #(
  // steps from input 0 of a frame to output position 0, set by the pipeline
  parameter int LATENCY = 39
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  typedef struct packed {
    logic [15:0] re;
    logic [15:0] im;
  } value_t;

  typedef struct packed {
    logic       butterfly1;
    logic       load_product1;
    logic       use_stage1;
    logic [3:0] exponent;
    logic [1:0] phase2;
    logic       use_product2;
    logic       butterfly3;
    logic       load_product3;
    logic [1:0] position3;
    logic [1:0] phase4;
    logic       butterfly5;
  } control_t;

  // halve with rounding half up, saturating 32,767 - (-32,768) alone
  function automatic logic [15:0] halve(input logic [16:0] z);
    logic [17:0] rounded;
    rounded = {z[16], z} + 18'd1;
    if (rounded[17] != rounded[16])
      halve = rounded[17] ? 16'h8000 : 16'h7fff;
    else
      halve = rounded[16:1];
  endfunction

  function automatic value_t half_sum(input value_t a, input value_t b);
    half_sum.re = halve({a.re[15], a.re} + {b.re[15], b.re});
    half_sum.im = halve({a.im[15], a.im} + {b.im[15], b.im});
  endfunction

  function automatic value_t half_difference(input value_t a, input value_t b);
    half_difference.re = halve({a.re[15], a.re} - {b.re[15], b.re});
    half_difference.im = halve({a.im[15], a.im} - {b.im[15], b.im});
  endfunction

  // multiply by -j: (zi, sat16(-zr))
  function automatic value_t rotate(input value_t z);
    rotate.re = z.im;
    rotate.im = (z.re == 16'h8000) ? 16'h7fff : -z.re;
  endfunction

  // decode the controls of frame step s from each stage's local step
  function automatic control_t decode(input logic [4:0] s);
    logic [4:0] step1;
    logic [4:0] step2;
    logic [4:0] step3;
    logic [4:0] step4;
    logic [4:0] step5;
    step1 = s - 5'd1;
    step2 = s - 5'd18;
    step3 = s - 5'd29;
    step4 = s - 5'd2;
    step5 = s - 5'd5;

    decode.butterfly1 = step1 >= 5'd16;
    decode.phase2 = step2[4:3];
    decode.butterfly3 = step3[2];
    decode.position3 = step3[1:0];
    decode.phase4 = step4[1:0];
    decode.butterfly5 = step5[0];

    // The difference of position p leaves the multiplier 4 steps later and
    // enters the delay line 4 places from its input, so the loop stays 16 deep.
    decode.load_product1 = 5'(step1 - 5'd4) >= 5'd16;

    // share the multiplier, stage 1 from local step 17 and stage 2 from 16
    decode.use_stage1 = 5'(step1 - 5'd1) >= 5'd16;
    if (decode.use_stage1)
      decode.exponent = 4'(step1 - 5'd1);
    else
      decode.exponent = {step2[2:0], 1'b0};

    // expect a product 3 steps after its difference
    decode.use_product2 = 5'(step2 - 5'd3) >= 5'd16;
    decode.load_product3 = 3'(step3 + 5'd1) < 3'd4;
  endfunction

  // Count frame steps. A restart makes the input of the next step
  // number 0 of a frame.
  logic [4:0] step;
  logic [4:0] step_next;
  control_t control;

  assign step_next = restart ? 5'd0 : step + 5'd1;

  // decode a step ahead, so that every control leaves a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      control <= decode(5'd0);
    end else begin
      step <= step_next;
      control <= decode(step_next);
    end
  end

  // register the input
  value_t sample;

  always_ff @(posedge clk) begin
    sample.re <= in_re;
    sample.im <= in_im;
  end

  value_t product;

  // run stage 1 with its 16-deep loop
  value_t delay1 [16];
  value_t top1;
  value_t difference1;
  value_t held1;
  value_t output1;

  assign top1 = half_sum(delay1[15], sample);
  assign difference1 = half_difference(delay1[15], sample);

  always_ff @(posedge clk) begin
    delay1[0] <= sample;
    for (int i = 1; i < 16; i++)
      delay1[i] <= (i == 4 && control.load_product1) ? product : delay1[i-1];
    held1 <= difference1;
    output1 <= control.butterfly1 ? top1 : delay1[15];
  end

  // run stage 2 with its 8-deep delay line
  value_t delay2 [8];
  value_t top2;
  value_t difference2;
  value_t plain2;
  value_t matched2 [3];
  value_t output2;

  assign top2 = half_sum(delay2[7], output1);
  assign difference2 = half_difference(delay2[7], output1);

  always_ff @(posedge clk) begin
    case (control.phase2)
      2'b01:   delay2[0] <= difference2;
      2'b11:   delay2[0] <= top2;
      default: delay2[0] <= output1;
    endcase
    for (int i = 1; i < 8; i++)
      delay2[i] <= delay2[i-1];
  end

  // Outputs that bypass the multiplier wait in a chain of its depth, so
  // that stage 3 still receives one value in each step.
  assign plain2 = (control.phase2 == 2'b01) ? top2 : delay2[7];

  always_ff @(posedge clk) begin
    matched2[0] <= plain2;
    matched2[1] <= matched2[0];
    matched2[2] <= matched2[1];
  end

  // The first half leaves as sums, then products. The second half returns
  // its products first and its stored sums last, to keep the multiplier busy.
  assign output2 = control.use_product2 ? product : matched2[2];

  // select the shared multiplier's operand
  value_t operand;

  always_comb begin
    if (control.use_stage1)
      operand = held1;
    else if (control.phase2[0])
      operand = difference2;
    else
      operand = delay2[7];
  end

  cubeb_fft_cmul u_multiplier (
    .clk      (clk),
    .in_re    (operand.re),
    .in_im    (operand.im),
    .exponent (control.exponent),
    .out_re   (product.re),
    .out_im   (product.im)
  );

  // run stage 3 with its 4-deep loop and own multiplier
  value_t delay3 [4];
  value_t top3;
  value_t difference3;
  value_t product3;
  value_t output3;

  assign top3 = half_sum(delay3[3], output2);
  assign difference3 = half_difference(delay3[3], output2);

  always_ff @(posedge clk) begin
    delay3[0] <= output2;
    delay3[1] <= delay3[0];
    delay3[2] <= delay3[1];
    delay3[3] <= control.load_product3 ? product3 : delay3[2];
    output3 <= control.butterfly3 ? top3 : delay3[3];
  end

  cubeb_fft_cmul u_multiplier3 (
    .clk      (clk),
    .in_re    (difference3.re),
    .in_im    (difference3.im),
    .exponent ({control.position3, 2'b00}),
    .out_re   (product3.re),
    .out_im   (product3.im)
  );

  // run stage 4 with its 2-deep loop
  value_t delay4 [2];
  value_t top4;
  value_t difference4;
  value_t bottom4;
  value_t output4;

  assign top4 = half_sum(delay4[1], output3);
  assign difference4 = half_difference(delay4[1], output3);

  always_ff @(posedge clk) begin
    delay4[0] <= control.phase4[1] ? difference4 : output3;
    delay4[1] <= delay4[0];
  end

  // rotate position 1 as it leaves the loop, away from the adder
  assign bottom4 = (control.phase4 == 2'b01) ? rotate(delay4[1]) : delay4[1];

  always_ff @(posedge clk)
    output4 <= control.phase4[1] ? top4 : bottom4;

  // run stage 5
  value_t delay5;
  value_t output5;

  always_ff @(posedge clk) begin
    delay5 <= control.butterfly5 ? half_difference(delay5, output4) : output4;
    output5 <= control.butterfly5 ? half_sum(delay5, output4) : delay5;
  end

  assign out_re = output5.re;
  assign out_im = output5.im;

endmodule
