// Parabolic interpolation and results

module cubeb_interp #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_search,

  // update
  input  logic        start,
  input  logic        interp_start,
  input  logic [2:0]  rate_last,
  input  logic [2:0]  chip_eighth,

  // update maximum and its cross
  input  logic [23:0] peak_power,
  input  logic [3:0]  peak_lane,
  input  logic [4:0]  peak_bin,
  input  logic [2:0]  peak_rate,
  input  logic [2:0]  peak_group,
  input  logic [23:0] delay_minus,
  input  logic [23:0] delay_plus,
  input  logic [23:0] doppler_minus,
  input  logic [23:0] doppler_plus,
  input  logic [23:0] rate_minus,
  input  logic [23:0] rate_plus,

  // results
  output logic        posted,
  output logic [15:0] result_delay,
  output logic [15:0] result_doppler,
  output logic [15:0] result_rate,
  output logic [23:0] result_power,
  output logic [4:0]  result_bin,
  output logic [4:0]  result_lane,
  output logic [2:0]  result_rate_index,
  output logic [3:0]  result_group,
  output logic        edge_low,
  output logic        edge_high
);

  localparam int GROUPS = 48 / LANES;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    DIVIDE,
    FINISH
  } state_t;

  localparam logic [1:0] AXIS_DELAY   = 2'd0;
  localparam logic [1:0] AXIS_DOPPLER = 2'd1;
  localparam logic [1:0] AXIS_RATE    = 2'd2;

  logic        search_clk;

  state_t      state;
  logic [1:0]  axis;
  logic [2:0]  count;

  logic [23:0] minus;
  logic [23:0] plus;
  logic [24:0] numerator;
  logic [25:0] denominator;
  logic [24:0] numerator_size;
  logic [25:0] denominator_size;
  logic [25:0] remainder;
  logic [24:0] divisor;
  logic [26:0] trial;
  logic        quotient_bit;
  logic [7:0]  quotient;
  logic        numerator_negative;
  logic        denominator_negative;

  logic        below;
  logic        above;
  logic        rate_missing;
  logic [8:0]  parabola;
  logic [15:0] offset;
  logic [5:0]  hypothesis;
  logic [5:0]  run_sum;
  logic [8:0]  centre2;

  // freeze the interpolation in a stalled cycle
  cubeb_clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (~stall_search),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  // choose the neighbours of the axis
  always_comb begin
    case (axis)
      AXIS_DELAY: begin
        minus = delay_minus;
        plus  = delay_plus;
      end
      AXIS_DOPPLER: begin
        minus = doppler_minus;
        plus  = doppler_plus;
      end
      default: begin
        minus = rate_minus;
        plus  = rate_plus;
      end
    endcase
  end

  // form N = Pm - Pp and D = Pm - 2 P0 + Pp
  assign numerator   = {1'b0, minus} - {1'b0, plus};
  assign denominator = {2'b00, minus} + {2'b00, plus} - {1'b0, peak_power, 1'b0};

  assign numerator_size   = numerator[24] ? -numerator : numerator;
  assign denominator_size = denominator[25] ? -denominator : denominator;

  // divide by restoring, one quotient bit per step
  assign trial        = {1'b0, remainder} - {2'b00, divisor};
  assign quotient_bit = ~trial[26];

  always_ff @(posedge search_clk) begin
    case (state)
      SETUP: begin
        remainder            <= {1'b0, numerator_size};
        divisor              <= denominator_size[24:0];
        numerator_negative   <= numerator[24];
        denominator_negative <= denominator[25];
      end
      DIVIDE: begin
        quotient  <= {quotient[6:0], quotient_bit};
        remainder <= {quotient_bit ? trial[24:0] : remainder[24:0], 1'b0};
      end
      default: ;
    endcase
  end

  // sign the quotient, zero for a flat or rising curve
  always_comb begin
    if (!denominator_negative) begin
      parabola = '0;
    end else if (numerator_negative) begin
      parabola = {1'b0, quotient};
    end else begin
      parabola = -{1'b0, quotient};
    end
  end

  // apply the edge rules of each axis
  assign below        = delay_minus > peak_power;
  assign above        = delay_plus > peak_power;
  assign rate_missing = (peak_rate == 3'd0) | (peak_rate == rate_last);

  always_comb begin
    offset = {{7{parabola[8]}}, parabola};
    if (axis == AXIS_DELAY) begin
      if (below) begin
        offset = -16'sd128;
      end else if (above) begin
        offset = 16'sd128;
      end
    end else if (axis == AXIS_RATE) begin
      if (rate_missing) begin
        offset = '0;
      end
    end
  end

  // find twice the centre of the run of hypotheses
  assign hypothesis = 6'(GROUPS * peak_lane) + 6'(peak_group);
  assign run_sum    = hypothesis + 6'(chip_eighth);
  assign centre2    = {2'd0, run_sum[5:2], 3'b000} - {5'd0, chip_eighth, 1'b0} + 9'd3;

  // run three axes through the divider
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      axis           <= AXIS_DELAY;
      count          <= '0;
      posted         <= 1'b0;
      result_delay   <= '0;
      result_doppler <= '0;
      result_rate    <= '0;
      edge_low       <= 1'b0;
      edge_high      <= 1'b0;
    end else begin
      posted <= 1'b0;
      if (start) begin
        edge_low  <= 1'b0;
        edge_high <= 1'b0;
      end
      case (state)
        IDLE: begin
          axis <= AXIS_DELAY;
          if (interp_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          count <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          count <= count + 3'd1;
          if (count == 3'd7) begin
            state <= FINISH;
          end
        end
        default: begin
          case (axis)
            AXIS_DELAY: begin
              result_delay <= {centre2, 7'd0} + 16'(GROUPS) * offset;
              edge_low     <= below;
              edge_high    <= ~below & above;
            end
            AXIS_DOPPLER: begin
              result_doppler <= {{3{peak_bin[4]}}, peak_bin, 8'd0} + offset;
            end
            default: begin
              result_rate <= {5'd0, peak_rate, 8'd0} + offset;
            end
          endcase
          axis <= axis + 2'd1;
          if (axis == AXIS_RATE) begin
            posted <= 1'b1;
            state  <= IDLE;
          end else begin
            state <= SETUP;
          end
        end
      endcase
    end
  end

  // hold the winner's bin, lane, rate and group as results
  assign result_power      = peak_power;
  assign result_bin        = peak_bin;
  assign result_lane       = {1'b0, peak_lane};
  assign result_rate_index = peak_rate;
  assign result_group      = {1'b0, peak_group};

endmodule
