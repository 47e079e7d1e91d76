// Sample replay and code replica

module cubeb_replay #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  // pass settings, valid with pass_start
  input  logic             pass_start,
  input  logic             half,
  input  logic             code_bank,
  input  logic [11:0]      code_chip,
  input  logic [23:0]      code_frac,
  input  logic [23:0]      code_rate,
  input  logic [2:0]       group,

  // sample SRAM read
  output logic             rd_en,
  output logic [1:0]       rd_ram,
  output logic [8:0]       rd_addr,
  input  logic [63:0]      rd_data,

  // code SRAM read
  output logic             code_rd_en,
  output logic [7:0]       code_rd_addr,
  input  logic [15:0]      code_rd_data,

  // sample stream
  output logic             smp_valid,
  output logic [3:0]       smp_i,
  output logic [3:0]       smp_q,
  output logic [12:0]      smp_index,
  output logic [LANES+1:0] smp_chips
);

  localparam int GROUPS = 48 / LANES;
  localparam logic [11:0] LAST_CHIP = 12'd4091;

  // Time the launch of a pass
  // Its sample 0 enters the phase stage seven cycles after pass_start, when
  // both of its code words are in place even if a word change of the running
  // pass took a read slot first.
  localparam logic [2:0] WORD_STEP = 3'd4;
  localparam logic [2:0] SWAP_STEP = 3'd6;

  logic        run_clk;
  logic        phase_clk;
  logic        pending_clk;
  logic        rate_clk;
  logic        word_clk;
  logic [3:0]  code_clk;

  logic [2:0]  lane_back;
  logic [35:0] start_raw;
  logic [11:0] start_chip;

  logic [11:0] next_chip_q;
  logic [23:0] next_frac_q;
  logic [23:0] next_rate_q;
  logic        next_half_q;

  logic        launch_q;
  logic [2:0]  step_q;
  logic        launch_word;
  logic        launch_swap;
  logic        need_first_q;
  logic        need_second_q;

  logic        valid0_q;
  logic [12:0] index0_q;
  logic [11:0] chip0_q;
  logic [23:0] frac0_q;
  logic [23:0] rate_q;
  logic        set_q;
  logic        last0;

  logic [24:0] frac_sum;
  logic [11:0] chip_next;
  logic        crossing;

  logic [15:0] low_word;
  logic [15:0] high_word;
  logic [31:0] chip_pair;
  logic [7:0]  window;

  logic        code_req_q;
  logic [1:0]  code_dest_q;
  logic        code_tag1_q;
  logic [1:0]  code_dest1_q;
  logic        code_tag2_q;
  logic [1:0]  code_dest2_q;
  logic        code_req;
  logic [7:0]  code_addr;
  logic [1:0]  code_dest;
  logic [3:0]  code_load;
  logic [3:0]  code_shift;

  logic        read_half_q;
  logic        rd_req_q;
  logic        word_req;
  logic [9:0]  word_next;
  logic [63:0] word_q;
  logic        word_load;

  logic        valid1_q;
  logic [12:0] index1_q;
  logic [7:0]  window1_q;
  logic [2:0]  eighth1_q;

  // Gate the clocks
  cubeb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  cubeb_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (~stall & (valid0_q | launch_swap)),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  cubeb_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (~stall & pass_start),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  cubeb_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (~stall & launch_swap),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  cubeb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (~stall & word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  for (genvar w = 0; w < 4; w++) begin : g_code_gate
    cubeb_clock_gate u_gate (
      .clk         (clk),
      .enable      (~stall & (code_load[w] | code_shift[w])),
      .test_enable (scan_en),
      .gclk        (code_clk[w])
    );
  end

  // Find the start phase of the lowest built lane
  // The lowest lane lies GROUPS - group eighths of a chip before the code
  // phase, which wraps below chip 0 to chip 4091.
  assign lane_back = 3'(GROUPS) - group;
  assign start_raw = {code_chip, code_frac} - {12'd0, lane_back, 21'd0};
  assign start_chip = (start_raw[35:24] == 12'hfff) ? LAST_CHIP : start_raw[35:24];

  always_ff @(posedge pending_clk) begin
    next_chip_q <= start_chip;
    next_frac_q <= start_raw[23:0];
    next_rate_q <= code_rate;
    next_half_q <= half;
  end

  // Launch a pass
  assign launch_word = launch_q & (step_q == WORD_STEP);
  assign launch_swap = launch_q & (step_q == SWAP_STEP);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      step_q <= 3'd0;
    end else if (pass_start) begin
      launch_q <= 1'b1;
      step_q <= 3'd1;
    end else if (launch_q) begin
      launch_q <= ~launch_swap;
      step_q <= step_q + 3'd1;
    end
  end

  // Advance the code phase of the lowest lane
  assign last0 = index0_q == 13'd8191;
  assign frac_sum = {1'b0, frac0_q} + {1'b0, rate_q};
  assign chip_next = !frac_sum[24] ? chip0_q : (chip0_q == LAST_CHIP) ? 12'd0 : chip0_q + 12'd1;
  assign crossing = valid0_q & ~last0 & (chip_next[11:4] != chip0_q[11:4]);

  always_ff @(posedge rate_clk) begin
    rate_q <= next_rate_q;
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      set_q <= 1'b0;
    end else if (launch_swap) begin
      valid0_q <= 1'b1;
      set_q <= ~set_q;
    end else if (last0) begin
      valid0_q <= 1'b0;
    end
  end

  always_ff @(posedge phase_clk) begin
    if (launch_swap) begin
      index0_q <= 13'd0;
      chip0_q <= next_chip_q;
      frac0_q <= next_frac_q;
    end else begin
      index0_q <= index0_q + 13'd1;
      chip0_q <= chip_next;
      frac0_q <= frac_sum[23:0];
    end
  end

  // Request code words
  // A word change of the running pass goes first, since its next word is
  // needed within five samples. The next pass's two words follow.
  always_comb begin
    code_req = 1'b1;
    code_addr = chip_next[11:4] + 8'd1;
    code_dest = {set_q, 1'b1};
    if (!crossing) begin
      code_addr = next_chip_q[11:4] + {7'd0, ~need_first_q};
      code_dest = {~set_q, ~need_first_q};
      code_req = need_first_q | need_second_q;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      need_first_q <= 1'b0;
      need_second_q <= 1'b0;
      code_req_q <= 1'b0;
      code_tag1_q <= 1'b0;
      code_tag2_q <= 1'b0;
    end else begin
      need_first_q <= pass_start | (need_first_q & crossing);
      need_second_q <= pass_start | (need_second_q & (crossing | need_first_q));
      code_req_q <= code_req;
      code_tag1_q <= code_req_q;
      code_tag2_q <= code_tag1_q;
    end
  end

  always_ff @(posedge run_clk) begin
    code_rd_addr <= code_addr;
    code_dest_q <= code_dest;
    code_dest1_q <= code_dest_q;
    code_dest2_q <= code_dest1_q;
  end

  assign code_rd_en = code_req_q & ~stall;

  // Keep a pair of code words for each pass
  // Destination 2 s + 1 is the high word of set s, 2 s its low word. The low
  // word takes the high word when the phase moves on to the next word.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      code_load[w] = code_tag2_q & (code_dest2_q == w[1:0]);
      code_shift[w] = crossing & (w[0] == 1'b0) & (set_q == w[1]);
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_code_set
    logic [15:0] low_q;
    logic [15:0] high_q;

    always_ff @(posedge code_clk[2 * set]) begin
      if (code_load[2 * set]) begin
        low_q <= code_rd_data;
      end else begin
        low_q <= high_q;
      end
    end

    always_ff @(posedge code_clk[2 * set + 1]) begin
      high_q <= code_rd_data;
    end
  end

  // Cut the eight-chip window
  // Word 255 holds only chips 4080 to 4091, after which the code restarts.
  assign low_word = set_q ? g_code_set[1].low_q : g_code_set[0].low_q;
  assign high_word = set_q ? g_code_set[1].high_q : g_code_set[0].high_q;
  assign chip_pair = (chip0_q[11:4] == 8'hff) ? {4'd0, high_word, low_word[11:0]} : {high_word, low_word};
  assign window = 8'(chip_pair >> chip0_q[3:0]);

  // Request sample words
  assign word_req = valid0_q & (index0_q[2:0] == 3'd5) & (index0_q[12:3] != 10'd1023);
  assign word_next = index0_q[12:3] + 10'd1;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_q <= 1'b0;
    end else begin
      rd_req_q <= launch_word | word_req;
    end
  end

  always_ff @(posedge run_clk) begin
    if (launch_word) begin
      read_half_q <= next_half_q;
      rd_ram <= {next_half_q, 1'b0};
      rd_addr <= 9'd0;
    end else if (word_req) begin
      rd_ram <= {read_half_q, word_next[9]};
      rd_addr <= word_next[8:0];
    end
  end

  assign rd_en = rd_req_q & ~stall;

  // Take each word as its first sample moves to the window stage
  assign word_load = valid0_q & (index0_q[2:0] == 3'd0);

  always_ff @(posedge word_clk) begin
    word_q <= rd_data;
  end

  // Register the window stage
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      valid1_q <= valid0_q;
      smp_valid <= valid1_q;
    end
  end

  always_ff @(posedge run_clk) begin
    index1_q <= index0_q;
    window1_q <= window;
    eighth1_q <= frac0_q[23:21];
  end

  // Pick each lane's chip and the sample
  always_ff @(posedge run_clk) begin
    smp_i <= word_q[8 * index1_q[2:0] + 4 +: 4];
    smp_q <= word_q[8 * index1_q[2:0] +: 4];
    smp_index <= index1_q;
    for (int k = 0; k < LANES + 2; k++) begin
      smp_chips[k] <= window1_q[3'(({3'd0, eighth1_q} + 6'(GROUPS * k)) >> 3)];
    end
  end

endmodule
