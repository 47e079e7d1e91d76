// Surface SRAM port and FFT control

module cubeb_surface #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_surface,
  input  logic        stall_fft,

  // unload stream from the lanes
  input  logic        unload_valid,
  input  logic [4:0]  unload_lane,
  input  logic [4:0]  unload_sub,
  input  logic [1:0]  unload_slot,
  input  logic [31:0] unload_value,

  // u_surface_ram0
  output logic        surf0_read,
  output logic        surf0_write,
  output logic [8:0]  surf0_addr,
  output logic [63:0] surf0_wdata,
  output logic [63:0] surf0_wmask,
  output logic        surf0_hold,
  input  logic [63:0] surf0_rdata,

  // u_surface_ram1
  output logic        surf1_read,
  output logic        surf1_write,
  output logic [8:0]  surf1_addr,
  output logic [63:0] surf1_wdata,
  output logic [63:0] surf1_wmask,
  output logic        surf1_hold,
  input  logic [63:0] surf1_rdata,

  // host read-back
  input  logic        host_surf_read,
  input  logic [10:0] host_surf_addr,
  output logic        host_surf_ack,
  output logic [31:0] host_surf_data,

  // cross reads of the search
  input  logic        cross_read,
  input  logic        cross_sram,
  input  logic [8:0]  cross_addr,
  output logic        cross_grant,
  output logic [63:0] read_data,

  // bins of the main lanes as they leave the FFT
  output logic        search_valid,
  output logic [3:0]  search_lane,
  output logic [4:0]  search_pos,
  output logic [11:0] search_re,
  output logic [11:0] search_im,
  output logic        fft_done,
  output logic [1:0]  fft_slot
);

  // FFT schedule, in steps from the start of a slot; the latency is that of cubeb_fft
  localparam int FFT_LATENCY  = 39;
  localparam int VALUES       = 32 * (LANES + 2);
  localparam int INPUT_START  = 2;
  localparam int OUTPUT_START = INPUT_START + FFT_LATENCY;
  localparam int SEARCH_START = OUTPUT_START + 32;
  localparam int SEARCH_END   = SEARCH_START + 32 * LANES;
  localparam int WRITE_START  = OUTPUT_START + 2;
  localparam int LAST_WRITE   = WRITE_START + VALUES - 2;
  localparam int STEP_BITS    = $clog2(LAST_WRITE + 1);

  logic                 surface_clk;
  logic                 fft_control_clk;
  logic                 fft_clk;

  logic                 store_valid;
  logic [3:0]           store_lane;
  logic [4:0]           store_sub;
  logic [1:0]           store_slot;
  logic [31:0]          store_value;
  logic [8:0]           store_addr;
  logic                 last_unload;

  logic                 host_pending;
  logic                 host_wait;
  logic [10:0]          host_addr;

  logic                 read_issued;
  logic                 read_ram;
  logic                 data_ram;

  logic                 fft_busy;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] write_step;
  logic [STEP_BITS-1:0] search_step;
  logic                 fft_read;
  logic                 fft_write;
  logic [8:0]           fft_addr;
  logic                 fft_restart;
  logic [31:0]          fft_in;
  logic [15:0]          fft_out_re;
  logic [15:0]          fft_out_im;
  logic [63:0]          fft_wdata;

  logic [1:0]           store_hit;
  logic [1:0]           ram_read;
  logic [1:0]           ram_write;
  logic [8:0]           ram_addr [2];
  logic [63:0]          ram_wdata [2];
  logic [63:0]          ram_wmask [2];

  // freeze the port and the FFT in a stalled cycle
  cubeb_clock_gate u_surface_gate (
    .clk         (clk),
    .enable      (~stall_surface),
    .test_enable (scan_en),
    .gclk        (surface_clk)
  );

  cubeb_clock_gate u_fft_control_gate (
    .clk         (clk),
    .enable      (~stall_fft),
    .test_enable (scan_en),
    .gclk        (fft_control_clk)
  );

  cubeb_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (fft_busy & ~stall_fft),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  // take each unloaded sum into the write register
  always_ff @(posedge surface_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= unload_valid;
    end
  end

  always_ff @(posedge surface_clk) begin
    if (unload_valid) begin
      store_lane  <= unload_lane[3:0];
      store_sub   <= unload_sub;
      store_slot  <= unload_slot;
      store_value <= unload_value;
    end
  end

  assign store_addr  = {store_slot[1], store_lane, store_sub[4:1]};
  assign last_unload = store_valid & (store_lane == 4'(LANES + 1)) & (&store_sub);

  // hold the host address until the read returns
  always_ff @(posedge surface_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending  <= 1'b0;
      host_wait     <= 1'b0;
      host_surf_ack <= 1'b0;
      host_addr     <= '0;
    end else begin
      host_pending  <= host_surf_read;
      host_wait     <= host_pending;
      host_surf_ack <= host_wait;
      if (host_surf_read) begin
        host_addr <= host_surf_addr;
      end
    end
  end

  assign host_surf_data = host_addr[0] ? read_data[63:32] : read_data[31:0];

  // follow the read register of the SRAM read last
  always_ff @(posedge surface_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_ram    <= 1'b0;
      data_ram    <= 1'b0;
    end else begin
      read_issued <= |ram_read;
      read_ram    <= ram_read[1];
      if (read_issued) begin
        data_ram <= read_ram;
      end
    end
  end

  assign read_data = data_ram ? surf1_rdata : surf0_rdata;

  // start the transform after the last sum of a slot is written
  always_ff @(posedge fft_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
      fft_slot <= '0;
      step     <= '0;
    end else begin
      fft_done <= fft_busy & (step == STEP_BITS'(LAST_WRITE));
      if (last_unload) begin
        fft_busy <= 1'b1;
        fft_slot <= store_slot;
        step     <= '0;
      end else if (fft_busy) begin
        fft_busy <= (step != STEP_BITS'(LAST_WRITE));
        step     <= step + 1'b1;
      end
    end
  end

  // read a word on even steps and write a pair on odd steps
  assign write_step = step - STEP_BITS'(WRITE_START);
  assign fft_read   = fft_busy & ~step[0] & (step < STEP_BITS'(VALUES));
  assign fft_write  = fft_busy & step[0] & (step >= STEP_BITS'(WRITE_START));
  assign fft_addr   = step[0] ? {fft_slot[1], write_step[8:1]} : {fft_slot[1], step[8:1]};

  // feed one value for each step, low half first, after a restart step
  assign fft_in      = step[0] ? read_data[63:32] : read_data[31:0];
  assign fft_restart = (step == STEP_BITS'(INPUT_START - 1));

  cubeb_fft u_fft (
    .clk     (fft_clk),
    .rst_n   (rst_n),
    .restart (fft_restart),
    .in_re   (fft_in[15:0]),
    .in_im   (fft_in[31:16]),
    .out_re  (fft_out_re),
    .out_im  (fft_out_im)
  );

  // Pair the bins f and f + 16 for one write. With an odd output start the
  // pair completes on an even step and is written on the odd step after it,
  // between two reads, so the FFT latency must stay odd.
  always_ff @(posedge fft_clk) begin
    if (step[0]) begin
      fft_wdata[31:0] <= {fft_out_im, fft_out_re};
    end else begin
      fft_wdata[63:32] <= {fft_out_im, fft_out_re};
    end
  end

  // pass the main lanes on to the search
  assign search_step  = step - STEP_BITS'(SEARCH_START);
  assign search_valid = fft_busy & (step >= STEP_BITS'(SEARCH_START)) &
                        (step < STEP_BITS'(SEARCH_END));
  assign search_lane  = search_step[8:5];
  assign search_pos   = search_step[4:0];
  assign search_re    = fft_out_re[15:4];
  assign search_im    = fft_out_im[15:4];

  // give the unload write priority on its SRAM
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      store_hit[x] = store_valid & (store_slot[0] == 1'(x));
      ram_write[x] = ~stall_surface & (store_hit[x] | (fft_write & (fft_slot[0] == 1'(x))));
      ram_read[x]  = ~stall_surface & ~store_hit[x] &
                     ((fft_read & (fft_slot[0] == 1'(x))) |
                      (cross_read & (cross_sram == 1'(x))) |
                      (host_pending & (host_addr[10] == 1'(x))));
      if (store_hit[x]) begin
        ram_addr[x]  = store_addr;
        ram_wdata[x] = {store_value, store_value};
        ram_wmask[x] = store_sub[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
      end else begin
        ram_addr[x]  = fft_busy ? fft_addr : (cross_read ? cross_addr : host_addr[9:1]);
        ram_wdata[x] = fft_wdata;
        ram_wmask[x] = {64{1'b1}};
      end
    end
  end

  assign cross_grant = cross_read & ~store_hit[cross_sram];

  assign surf0_read  = ram_read[0];
  assign surf0_write = ram_write[0];
  assign surf0_addr  = ram_addr[0];
  assign surf0_wdata = ram_wdata[0];
  assign surf0_wmask = ram_wmask[0];
  assign surf0_hold  = stall_surface;

  assign surf1_read  = ram_read[1];
  assign surf1_write = ram_write[1];
  assign surf1_addr  = ram_addr[1];
  assign surf1_wdata = ram_wdata[1];
  assign surf1_wmask = ram_wmask[1];
  assign surf1_hold  = stall_surface;

endmodule
