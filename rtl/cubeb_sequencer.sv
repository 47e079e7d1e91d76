// Update sequencer and stall generator

module cubeb_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start and configuration
  input  logic        start,
  input  logic [31:0] cfg_carr_freq,
  input  logic [31:0] cfg_carr_phase,
  input  logic [31:0] cfg_rate_base,
  input  logic [31:0] cfg_rate_step,
  input  logic [11:0] cfg_code_chip,
  input  logic [23:0] cfg_code_frac,
  input  logic [23:0] cfg_code_rate,
  input  logic [3:0]  cfg_rate_count,
  input  logic [3:0]  cfg_group_first,
  input  logic [3:0]  cfg_group_count,
  input  logic        cfg_code_bank,
  input  logic        cfg_stall_enable,
  input  logic [7:0]  cfg_stall_density,
  input  logic [15:0] cfg_stall_seed,
  input  logic        active_half,

  // update state
  input  logic        posted,
  output logic        running,
  output logic        done,
  output logic        active_code_bank,

  // pass parameters, valid with pass_start
  output logic        pass_start,
  output logic        half,
  output logic        code_bank,
  output logic [11:0] code_chip,
  output logic [23:0] code_frac,
  output logic [23:0] code_rate,
  output logic [2:0]  group,
  output logic [31:0] carr_phase,
  output logic [31:0] carr_freq,
  output logic [35:0] rate_s,
  output logic [1:0]  pass_slot,

  // update constants for the search and interpolation
  output logic [2:0]  rate_last,
  output logic [2:0]  group_first,
  output logic [2:0]  group_last,
  output logic [2:0]  chip_eighth,

  // stall copies, one for each region
  output logic        stall_replay,
  output logic        stall_lanes,
  output logic        stall_fft,
  output logic        stall_search,
  output logic        stall_surface
);

  localparam logic [15:0] LFSR_MASK = 16'hB400;

  logic        stall_pass;
  logic        pass_clk;
  logic [15:0] lfsr;
  logic        stall_enable;
  logic [7:0]  stall_density;
  logic        finish;
  logic        stall_request;
  logic [31:0] rate_base;
  logic [31:0] rate_step;
  logic [12:0] cycle_count;
  logic [2:0]  rate_index;
  logic        final_pass;
  logic [11:0] mid_fraction;

  // freeze the pass state in a stalled cycle
  cubeb_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (~stall_pass),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  // copy the configuration at start
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq     <= '0;
      carr_phase    <= '0;
      rate_base     <= '0;
      rate_step     <= '0;
      code_chip     <= '0;
      code_frac     <= '0;
      code_rate     <= '0;
      rate_last     <= '0;
      group_first   <= '0;
      group_last    <= '0;
      code_bank     <= 1'b0;
      half          <= 1'b0;
      stall_enable  <= 1'b0;
      stall_density <= '0;
    end else if (start) begin
      carr_freq     <= cfg_carr_freq;
      carr_phase    <= cfg_carr_phase;
      rate_base     <= cfg_rate_base;
      rate_step     <= cfg_rate_step;
      code_chip     <= cfg_code_chip;
      code_frac     <= cfg_code_frac;
      code_rate     <= cfg_code_rate;
      rate_last     <= 3'(cfg_rate_count - 4'd1);
      group_first   <= cfg_group_first[2:0];
      group_last    <= 3'(cfg_group_first + cfg_group_count - 4'd1);
      code_bank     <= cfg_code_bank;
      half          <= active_half;
      stall_enable  <= cfg_stall_enable;
      stall_density <= cfg_stall_density;
    end
  end

  assign active_code_bank = code_bank;

  // run from start until the results are posted
  assign finish = posted & ~stall_pass;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      running <= start | (running & ~posted);
      done    <= running & posted;
    end
  end

  // count the cycles of each pass
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (start) begin
      cycle_count <= '0;
    end else if (running) begin
      cycle_count <= cycle_count + 13'd1;
    end
  end

  // start the next pass 8,192 cycles after the last
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= start | (running & ~final_pass & (&cycle_count));
    end
  end

  // step group, rate and slot with each pass
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_index <= '0;
      group      <= '0;
      pass_slot  <= '0;
      rate_s     <= '0;
      final_pass <= 1'b0;
    end else if (start) begin
      rate_index <= '0;
      group      <= cfg_group_first[2:0];
      pass_slot  <= '0;
      rate_s     <= 36'(signed'(cfg_rate_base));
      final_pass <= 1'b0;
    end else if (pass_start) begin
      pass_slot  <= pass_slot + 2'd1;
      final_pass <= (rate_index == rate_last) & (group == group_last);
      if (rate_index == rate_last) begin
        rate_index <= '0;
        group      <= group + 3'd1;
        rate_s     <= 36'(signed'(rate_base));
      end else begin
        rate_index <= rate_index + 3'd1;
        rate_s     <= rate_s + 36'(signed'(rate_step));
      end
    end
  end

  // find the chip phase in eighths at the middle of the block
  assign mid_fraction = code_frac[23:12] + code_rate[11:0];
  assign chip_eighth = mid_fraction[11:9];

  // step the LFSR in every cycle of the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'd1;
    end else if (start) begin
      lfsr <= (cfg_stall_seed == 16'd0) ? 16'd1 : cfg_stall_seed;
    end else if (running) begin
      lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_MASK : 16'd0);
    end
  end

  // Drop the request in the cycle that ends the update, so that no stall
  // follows done and the surface read-back is never held.
  assign stall_request = running & ~finish & stall_enable & (lfsr[7:0] < stall_density);

  // register one stall copy for each region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_pass    <= 1'b0;
      stall_replay  <= 1'b0;
      stall_lanes   <= 1'b0;
      stall_fft     <= 1'b0;
      stall_search  <= 1'b0;
      stall_surface <= 1'b0;
    end else begin
      stall_pass    <= stall_request;
      stall_replay  <= stall_request;
      stall_lanes   <= stall_request;
      stall_fft     <= stall_request;
      stall_search  <= stall_request;
      stall_surface <= stall_request;
    end
  end

endmodule
