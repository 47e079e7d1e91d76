// Cubeb-TRK FFT twiddle multiplier

module cubeb_fft_cmul (
  input  logic        clk,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [3:0]  exponent,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // A rounded sum of two products fits 28 bits, so rows are summed modulo 2^28.
  localparam int WIDTH = 28;
  localparam int ROWS = 13;
  localparam int LEVELS = 5;
  localparam int COUNT [LEVELS + 1] = '{13, 9, 6, 4, 3, 2};

  typedef logic [WIDTH-1:0] row_t;

  // Booth digit as {negative, double, single}
  typedef logic [2:0] digit_t;

  // recode bits 2i+1, 2i and 2i-1 as a radix-4 Booth digit
  function automatic digit_t booth(input logic [2:0] bits);
    booth[2] = bits[2];
    booth[1] = (bits == 3'b100) || (bits == 3'b011);
    booth[0] = bits[1] ^ bits[0];
  endfunction

  // recode a twiddle as digits 0 to 5, least significant first
  function automatic logic [17:0] digits(input logic [12:0] value);
    logic [13:0] padded;
    padded = {value, 1'b0};
    for (int i = 0; i < 5; i++)
      digits[3*i +: 3] = booth(padded[2*i +: 3]);

    // +2048 is the one value whose bit 11 differs from its sign. Its top
    // digit is +2, so that W^0 multiplies exactly and needs no bypass.
    if (value[12] != value[11])
      digits[15 +: 3] = booth(3'b011);
    else
      digits[15 +: 3] = booth(padded[10 +: 3]);
  endfunction

  // form row z d 4^i in 17 bits, its sign bit inverted and not extended
  function automatic row_t booth_row(input logic [15:0] z, input digit_t digit, input int shift);
    logic [16:0] selected;
    selected = ({17{digit[0]}} & {z[15], z}) | ({17{digit[1]}} & {z, 1'b0});
    selected = selected ^ {17{digit[2]}};
    booth_row = row_t'({~selected[16], selected[15:0]}) << shift;
  endfunction

  // compress three rows into {sum, carry}
  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    compress[WIDTH +: WIDTH] = a ^ b ^ c;
    compress[0 +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // reduce 13 rows to a sum and a carry row
  function automatic logic [2*WIDTH-1:0] reduce(input row_t rows [ROWS]);
    row_t level [LEVELS + 1][ROWS];
    for (int l = 0; l <= LEVELS; l++)
      for (int r = 0; r < ROWS; r++)
        level[l][r] = '0;
    level[0] = rows;
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < COUNT[l] / 3; g++)
        {level[l+1][2*g], level[l+1][2*g+1]} = compress(level[l][3*g], level[l][3*g+1], level[l][3*g+2]);
      for (int r = 3 * (COUNT[l] / 3); r < COUNT[l]; r++)
        level[l+1][r - COUNT[l] / 3] = level[l][r];
    end
    reduce = {level[LEVELS][0], level[LEVELS][1]};
  endfunction

  // clamp a 17-bit value to 16 bits
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15])
      saturate = value[16] ? 16'h8000 : 16'h7fff;
    else
      saturate = value[15:0];
  endfunction

  // look up W^e in units of 1/2048 as {wr, wi} with
  // wr = floor(2048 cos(2 pi e / 32) + 0.5), wi = floor(-2048 sin(2 pi e / 32) + 0.5)
  logic [25:0] twiddle;

  always_comb begin
    case (exponent)
      4'd0:    twiddle = {13'sd2048, 13'sd0};
      4'd1:    twiddle = {13'sd2009, -13'sd400};
      4'd2:    twiddle = {13'sd1892, -13'sd784};
      4'd3:    twiddle = {13'sd1703, -13'sd1138};
      4'd4:    twiddle = {13'sd1448, -13'sd1448};
      4'd5:    twiddle = {13'sd1138, -13'sd1703};
      4'd6:    twiddle = {13'sd784, -13'sd1892};
      4'd7:    twiddle = {13'sd400, -13'sd2009};
      4'd8:    twiddle = {13'sd0, -13'sd2048};
      4'd9:    twiddle = {-13'sd400, -13'sd2009};
      4'd10:   twiddle = {-13'sd784, -13'sd1892};
      4'd11:   twiddle = {-13'sd1138, -13'sd1703};
      4'd12:   twiddle = {-13'sd1448, -13'sd1448};
      4'd13:   twiddle = {-13'sd1703, -13'sd1138};
      4'd14:   twiddle = {-13'sd1892, -13'sd784};
      default: twiddle = {-13'sd2009, -13'sd400};
    endcase
  end

  // register the operand and the twiddle's digits
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [17:0] digits_re;
  logic [17:0] digits_im;

  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    digits_re <= digits(twiddle[13 +: 13]);
    digits_im <= digits(twiddle[0 +: 13]);
  end

  // form the rows of re = zr wr + zi (-wi) and im = zr wi + zi wr
  logic [17:0] digits_minus_im;
  row_t rows_re [ROWS];
  row_t rows_im [ROWS];

  // negate every digit of wi
  assign digits_minus_im = digits_im ^ {6{3'b100}};

  // Inverting the sign bit of row i adds 2^16 4^i, so the correction row
  // starts with minus the sum over the twelve rows of a part.
  always_comb begin
    rows_re[ROWS-1] = row_t'(-2730 * 65536);
    rows_im[ROWS-1] = row_t'(-2730 * 65536);
    for (int i = 0; i < 6; i++) begin
      rows_re[i] = booth_row(operand_re, digits_re[3*i +: 3], 2 * i);
      rows_re[6+i] = booth_row(operand_im, digits_minus_im[3*i +: 3], 2 * i);
      rows_im[i] = booth_row(operand_re, digits_im[3*i +: 3], 2 * i);
      rows_im[6+i] = booth_row(operand_im, digits_re[3*i +: 3], 2 * i);

      // add the two negate bits of digit i at bits 2i and 2i + 1
      rows_re[ROWS-1][2*i +: 2] = 2'(digits_re[3*i+2]) + 2'(digits_minus_im[3*i+2]);
      rows_im[ROWS-1][2*i +: 2] = 2'(digits_im[3*i+2]) + 2'(digits_re[3*i+2]);
    end
  end

  // reduce to carry-save rows
  logic [2*WIDTH-1:0] saved_re;
  logic [2*WIDTH-1:0] saved_im;

  always_ff @(posedge clk) begin
    saved_re <= reduce(rows_re);
    saved_im <= reduce(rows_im);
  end

  // merge, round and saturate
  row_t total_re;
  row_t total_im;

  assign total_re = saved_re[WIDTH +: WIDTH] + saved_re[0 +: WIDTH] + WIDTH'(1024);
  assign total_im = saved_im[WIDTH +: WIDTH] + saved_im[0 +: WIDTH] + WIDTH'(1024);

  always_ff @(posedge clk) begin
    out_re <= saturate(total_re[WIDTH-1:11]);
    out_im <= saturate(total_im[WIDTH-1:11]);
  end

endmodule
