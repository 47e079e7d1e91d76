// Sample capture

module cubeb_capture (
  input  logic        clk,
  input  logic        rst_n,

  // west pins
  input  logic [7:0]  smp_data,
  input  logic        smp_strobe,
  input  logic        smp_epoch,
  output logic        smp_armed,

  // block control
  input  logic        arm,
  input  logic        take,
  input  logic        release_half,
  output logic        complete_avail,
  output logic        newest_half,
  output logic [1:0]  half0_state,
  output logic [1:0]  half1_state,
  output logic        overrun_pulse,
  output logic        short_pulse,

  // sample SRAM write port
  output logic        wr_en,
  output logic [1:0]  wr_ram,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] IN_USE   = 2'd3;

  logic [7:0]  data_q;
  logic        strobe_q;
  logic        epoch_q;

  logic        active_q;
  logic        fill_half_q;
  logic [12:0] count_q;
  logic [1:0]  state_q [2];
  logic        newest_q;
  logic        done1_q;
  logic        done2_q;
  logic        done_half1_q;
  logic        done_half2_q;

  logic        finishing;
  logic        finishing_half;
  logic        rule_newest;
  logic        discard;
  logic        begin_block;
  logic [1:0]  taking;
  logic [1:0]  empty;
  logic [1:0]  spare;
  logic        found;
  logic        chosen_half;
  logic        started;
  logic        accept;
  logic [2:0]  byte_lane;
  logic        last_sample;

  // Register the pins with no logic ahead
  always_ff @(posedge clk) begin
    data_q <= smp_data;
    epoch_q <= smp_epoch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      smp_armed <= 1'b0;
    end else begin
      strobe_q <= smp_strobe;
      smp_armed <= arm;
    end
  end

  // Show the half states
  assign half0_state = state_q[0];
  assign half1_state = state_q[1];
  assign complete_avail = (state_q[0] == COMPLETE) | (state_q[1] == COMPLETE);
  assign newest_half = (state_q[newest_q] == COMPLETE) ? newest_q : ~newest_q;

  // A half finishing its last word counts as the newest complete half for
  // the block rules, although its state shows complete only two cycles later.
  assign finishing = done1_q | done2_q;
  assign finishing_half = done1_q ? done_half1_q : done_half2_q;
  assign rule_newest = finishing ? finishing_half : newest_half;

  // Choose a half for a new block
  assign discard = strobe_q & epoch_q & active_q;
  assign begin_block = strobe_q & epoch_q & smp_armed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      taking[h] = take & complete_avail & (newest_half == h[0]);
      empty[h] = (state_q[h] == EMPTY) | (discard & (fill_half_q == h[0]));
      spare[h] = (state_q[h] == COMPLETE) & (rule_newest != h[0]) & ~taking[h];
    end
  end

  assign found = (|empty) | (|spare);
  assign chosen_half = (|empty) ? ~empty[0] : ~spare[0];
  assign started = begin_block & found;

  // Place the sample
  assign accept = started | (strobe_q & ~epoch_q & active_q);
  assign byte_lane = epoch_q ? 3'd0 : count_q[2:0];
  assign last_sample = strobe_q & ~epoch_q & active_q & (count_q == 13'd8191);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      fill_half_q <= 1'b0;
      count_q <= 13'd0;
    end else if (strobe_q) begin
      if (epoch_q) begin
        active_q <= started;
        fill_half_q <= started ? chosen_half : fill_half_q;
        count_q <= 13'd1;
      end else if (active_q) begin
        active_q <= ~last_sample;
        count_q <= count_q + 13'd1;
      end
    end
  end

  // Pack eight samples into a word
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (accept & (byte_lane == b[2:0])) begin
        wr_data[8 * b +: 8] <= data_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept & (byte_lane == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (byte_lane == 3'd7)) begin
      wr_ram <= {fill_half_q, count_q[12]};
      wr_addr <= count_q[11:3];
    end
  end

  // Delay completion until the last word is stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done1_q <= 1'b0;
      done2_q <= 1'b0;
      done_half1_q <= 1'b0;
      done_half2_q <= 1'b0;
    end else begin
      done1_q <= last_sample;
      done2_q <= done1_q;
      done_half1_q <= fill_half_q;
      done_half2_q <= done_half1_q;
    end
  end

  // Step the half states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q[0] <= EMPTY;
      state_q[1] <= EMPTY;
      newest_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (started & (chosen_half == h[0])) begin
          state_q[h] <= FILLING;
        end else if (discard & (fill_half_q == h[0])) begin
          state_q[h] <= EMPTY;
        end else if (done2_q & (done_half2_q == h[0])) begin
          state_q[h] <= COMPLETE;
        end else if (taking[h]) begin
          state_q[h] <= IN_USE;
        end else if (release_half & (state_q[h] == IN_USE)) begin
          state_q[h] <= EMPTY;
        end
      end
      if (done2_q) begin
        newest_q <= done_half2_q;
      end
    end
  end

  // Raise the status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pulse <= 1'b0;
      short_pulse <= 1'b0;
    end else begin
      overrun_pulse <= begin_block & ~found;
      short_pulse <= discard;
    end
  end

endmodule
