// Powers, pass search and update maximum

module cubeb_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_search,

  // update
  input  logic        start,
  input  logic [2:0]  rate_last,
  input  logic [2:0]  group_first,
  input  logic [2:0]  group_last,

  // bins of the main lanes
  input  logic        search_valid,
  input  logic [3:0]  search_lane,
  input  logic [4:0]  search_pos,
  input  logic [11:0] search_re,
  input  logic [11:0] search_im,
  input  logic        fft_done,
  input  logic [1:0]  fft_slot,

  // cross reads
  output logic        cross_read,
  output logic        cross_sram,
  output logic [8:0]  cross_addr,
  input  logic        cross_grant,
  input  logic [63:0] read_data,

  // update maximum and its cross
  output logic        interp_start,
  output logic [23:0] peak_power,
  output logic [3:0]  peak_lane,
  output logic [4:0]  peak_bin,
  output logic [2:0]  peak_rate,
  output logic [2:0]  peak_group,
  output logic [23:0] delay_minus,
  output logic [23:0] delay_plus,
  output logic [23:0] doppler_minus,
  output logic [23:0] doppler_plus,
  output logic [23:0] rate_minus,
  output logic [23:0] rate_plus
);

  // cross items in read order
  localparam logic [2:0] ITEM_DELAY_MINUS   = 3'd0;
  localparam logic [2:0] ITEM_DELAY_PLUS    = 3'd1;
  localparam logic [2:0] ITEM_DOPPLER_MINUS = 3'd2;
  localparam logic [2:0] ITEM_DOPPLER_PLUS  = 3'd3;
  localparam logic [2:0] ITEM_RATE_MINUS    = 3'd4;
  localparam logic [2:0] ITEM_RATE_PLUS     = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    COMPARE,
    READ,
    SETTLE
  } state_t;

  logic        search_clk;

  state_t      state;
  logic [2:0]  rate_index;
  logic [2:0]  group_offset;
  logic [2:0]  group_index;
  logic        final_slot;
  logic        peak_set;
  logic        rate_plus_due;

  logic [23:0] max_power;
  logic [3:0]  max_lane;
  logic [4:0]  max_bin;
  logic        winner;

  logic [5:0]  items;
  logic [2:0]  item;
  logic        item_wanted;
  logic [3:0]  item_lane;
  logic [4:0]  item_bin;
  logic [1:0]  item_slot;
  logic [3:0]  item_word;

  logic        fetch_valid;
  logic [2:0]  fetch_item;
  logic        fetch_upper;
  logic        data_valid;
  logic [2:0]  data_item;
  logic        data_upper;

  logic signed [11:0] power_re;
  logic signed [11:0] power_im;
  logic [22:0] product_re;
  logic [22:0] product_im;
  logic [20:0] square_re;
  logic [20:0] square_im;
  logic        odd_re;
  logic        odd_im;
  logic        square_search;
  logic        square_first;
  logic [3:0]  square_lane;
  logic [4:0]  square_bin;
  logic        square_cross;
  logic [2:0]  square_item;
  logic [23:0] power;
  logic        power_search;
  logic        power_first;
  logic [3:0]  power_lane;
  logic [4:0]  power_bin;
  logic        power_cross;
  logic [2:0]  power_item;
  logic        pipe_busy;

  // freeze the search in a stalled cycle
  cubeb_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (~stall_search),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  // track the cross reads to the read register
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      fetch_valid <= cross_read & cross_grant;
      data_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge search_clk) begin
    fetch_item  <= item;
    fetch_upper <= item_bin[4];
    data_item   <= fetch_item;
    data_upper  <= fetch_upper;
  end

  // square the upper 12 bits of each part
  always_comb begin
    if (!data_valid) begin
      power_re = search_re;
      power_im = search_im;
    end else if (data_upper) begin
      power_re = read_data[47:36];
      power_im = read_data[63:52];
    end else begin
      power_re = read_data[15:4];
      power_im = read_data[31:20];
    end
  end

  // Keep each square without its two low bits: bit 1 of a square is always
  // 0 and bit 0 equals bit 0 of the root, so the sum needs only those roots.
  assign product_re = power_re * power_re;
  assign product_im = power_im * power_im;

  always_ff @(posedge search_clk) begin
    square_re   <= product_re[22:2];
    square_im   <= product_im[22:2];
    odd_re      <= power_re[0];
    odd_im      <= power_im[0];
    square_lane <= search_lane;
    square_bin  <= {search_pos[0], search_pos[1], search_pos[2], search_pos[3] ^ search_pos[4], search_pos[4]};
    square_item <= data_item;
    power       <= {22'(square_re + square_im), odd_re & odd_im, odd_re ^ odd_im};
    power_lane  <= square_lane;
    power_bin   <= square_bin;
    power_item  <= square_item;
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_search <= 1'b0;
      square_first  <= 1'b0;
      square_cross  <= 1'b0;
      power_search  <= 1'b0;
      power_first   <= 1'b0;
      power_cross   <= 1'b0;
    end else begin
      square_search <= search_valid;
      square_first  <= (search_lane == 4'd0) & (search_pos == 5'd0);
      square_cross  <= data_valid;
      power_search  <= square_search;
      power_first   <= square_first;
      power_cross   <= square_cross;
    end
  end

  assign pipe_busy = fetch_valid | data_valid | square_cross | power_cross;

  // keep the first strict maximum of the slot
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_power <= '0;
      max_lane  <= '0;
      max_bin   <= '0;
    end else if (power_search & (power_first | (power > max_power))) begin
      max_power <= power;
      max_lane  <= power_lane;
      max_bin   <= power_bin;
    end
  end

  // store each neighbour of the update maximum
  always_ff @(posedge search_clk) begin
    if (power_cross) begin
      case (power_item)
        ITEM_DELAY_MINUS:   delay_minus   <= power;
        ITEM_DELAY_PLUS:    delay_plus    <= power;
        ITEM_DOPPLER_MINUS: doppler_minus <= power;
        ITEM_DOPPLER_PLUS:  doppler_plus  <= power;
        ITEM_RATE_MINUS:    rate_minus    <= power;
        default:            rate_plus     <= power;
      endcase
    end
  end

  // Compare each pass maximum as soon as its slot is searched. The decision
  // needs only P0, so a winner is taken before its rate + neighbour exists,
  // and that neighbour is read after the next slot if the winner still holds.
  assign winner = ~peak_set | (max_power > peak_power);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_power <= '0;
      peak_lane  <= '0;
      peak_bin   <= '0;
      peak_rate  <= '0;
      peak_group <= '0;
    end else if ((state == COMPARE) & winner) begin
      peak_power <= max_power;
      peak_lane  <= max_lane;
      peak_bin   <= max_bin;
      peak_rate  <= rate_index;
      peak_group <= group_index;
    end
  end

  // count groups from the first, which is copied only in the start cycle
  assign group_index = group_first + group_offset;

  // address the item in the slot searched or the one before
  always_comb begin
    item_lane = peak_lane + 4'd1;
    item_bin  = peak_bin;
    item_slot = fft_slot;
    case (item)
      ITEM_DELAY_MINUS:   item_lane = peak_lane;
      ITEM_DELAY_PLUS:    item_lane = peak_lane + 4'd2;
      ITEM_DOPPLER_MINUS: item_bin  = peak_bin - 5'd1;
      ITEM_DOPPLER_PLUS:  item_bin  = peak_bin + 5'd1;
      ITEM_RATE_MINUS:    item_slot = fft_slot - 2'd1;
      default:            ;
    endcase
  end

  assign item_word   = {item_bin[0], item_bin[1] ^ item_bin[0], item_bin[2], item_bin[3]};
  assign item_wanted = |(items & (6'd1 << item));
  assign cross_read  = (state == READ) & item_wanted;
  assign cross_sram  = item_slot[0];
  assign cross_addr  = {item_slot[1], item_lane, item_word};

  // step through the slots of the update
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      rate_index    <= '0;
      group_offset  <= '0;
      final_slot    <= 1'b0;
      peak_set      <= 1'b0;
      rate_plus_due <= 1'b0;
      items         <= '0;
      item          <= '0;
      interp_start  <= 1'b0;
    end else begin
      interp_start <= 1'b0;
      if (start) begin
        rate_index    <= '0;
        group_offset  <= '0;
        peak_set      <= 1'b0;
        rate_plus_due <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (fft_done) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          peak_set   <= 1'b1;
          final_slot <= (rate_index == rate_last) & (group_index == group_last);
          item       <= ITEM_DELAY_MINUS;
          if (winner) begin
            items         <= {1'b0, rate_index != 3'd0, 4'b1111};
            rate_plus_due <= rate_index != rate_last;
          end else begin
            items         <= {rate_plus_due, 5'b00000};
            rate_plus_due <= 1'b0;
          end
          if (rate_index == rate_last) begin
            rate_index  <= '0;
            group_offset <= group_offset + 3'd1;
          end else begin
            rate_index <= rate_index + 3'd1;
          end
          state <= READ;
        end
        READ: begin
          if (~item_wanted | cross_grant) begin
            item <= item + 3'd1;
            if (item == ITEM_RATE_PLUS) begin
              state <= SETTLE;
            end
          end
        end
        default: begin
          if (~pipe_busy) begin
            interp_start <= final_slot;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
