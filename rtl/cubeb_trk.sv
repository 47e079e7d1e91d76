// Cubeb-TRK top

module cubeb_trk #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_strobe,
  input  logic        smp_epoch,
  output logic        smp_armed,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        irq_done,
  output logic [3:0]  irq_status,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets

  logic core_rst_sync_n;
  logic host_rst_sync_n;

  cubeb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  cubeb_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_rst_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Register port and register file

  logic        creq;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cack;
  logic        cack_err;
  logic [31:0] cack_rdata;

  logic        arm;
  logic        take;
  logic        complete_avail;
  logic        newest_half;
  logic [1:0]  half0_state;
  logic [1:0]  half1_state;
  logic        overrun_pulse;
  logic        short_pulse;

  logic        start;
  logic [31:0] cfg_carr_freq;
  logic [31:0] cfg_carr_phase;
  logic [31:0] cfg_rate_base;
  logic [31:0] cfg_rate_step;
  logic [11:0] cfg_code_chip;
  logic [23:0] cfg_code_frac;
  logic [23:0] cfg_code_rate;
  logic [3:0]  cfg_rate_count;
  logic [3:0]  cfg_group_first;
  logic [3:0]  cfg_group_count;
  logic        cfg_code_bank;
  logic        cfg_stall_enable;
  logic [7:0]  cfg_stall_density;
  logic [15:0] cfg_stall_seed;
  logic        running;
  logic        done;
  logic        active_code_bank;

  logic        posted;
  logic [15:0] result_delay;
  logic [15:0] result_doppler;
  logic [15:0] result_rate;
  logic [23:0] result_power;
  logic [4:0]  result_bin;
  logic [4:0]  result_lane;
  logic [2:0]  result_rate_index;
  logic [3:0]  result_group;
  logic        edge_low;
  logic        edge_high;

  logic [1:0]  host_code_read;
  logic [1:0]  host_code_write;
  logic [7:0]  host_code_addr;
  logic [15:0] host_code_wdata;
  logic [15:0] code_rdata [2];

  logic        host_surf_read;
  logic [10:0] host_surf_addr;
  logic        host_surf_ack;
  logic [31:0] host_surf_data;

  cubeb_regport u_regport (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .creq       (creq),
    .creq_write (creq_write),
    .creq_addr  (creq_addr),
    .creq_wdata (creq_wdata),
    .cack       (cack),
    .cack_err   (cack_err),
    .cack_rdata (cack_rdata)
  );

  cubeb_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .creq              (creq),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .cack              (cack),
    .cack_err          (cack_err),
    .cack_rdata        (cack_rdata),
    .arm               (arm),
    .take              (take),
    .complete_avail    (complete_avail),
    .newest_half       (newest_half),
    .half0_state       (half0_state),
    .half1_state       (half1_state),
    .overrun_pulse     (overrun_pulse),
    .short_pulse       (short_pulse),
    .start             (start),
    .carr_freq         (cfg_carr_freq),
    .carr_phase        (cfg_carr_phase),
    .rate_base         (cfg_rate_base),
    .rate_step         (cfg_rate_step),
    .code_chip         (cfg_code_chip),
    .code_frac         (cfg_code_frac),
    .code_rate         (cfg_code_rate),
    .rate_count        (cfg_rate_count),
    .group_first       (cfg_group_first),
    .group_count       (cfg_group_count),
    .code_bank         (cfg_code_bank),
    .stall_enable      (cfg_stall_enable),
    .stall_density     (cfg_stall_density),
    .stall_seed        (cfg_stall_seed),
    .running           (running),
    .done              (done),
    .active_code_bank  (active_code_bank),
    .result_delay      (result_delay),
    .result_doppler    (result_doppler),
    .result_rate       (result_rate),
    .result_power      (result_power),
    .result_bin        (result_bin),
    .result_lane       (result_lane),
    .result_rate_index (result_rate_index),
    .result_group      (result_group),
    .edge_low          (edge_low),
    .edge_high         (edge_high),
    .code_read         (host_code_read),
    .code_write        (host_code_write),
    .code_addr         (host_code_addr),
    .code_wdata        (host_code_wdata),
    .code_rdata0       (code_rdata[0]),
    .code_rdata1       (code_rdata[1]),
    .host_surf_read    (host_surf_read),
    .host_surf_addr    (host_surf_addr),
    .host_surf_ack     (host_surf_ack),
    .host_surf_data    (host_surf_data),
    .irq_done          (irq_done),
    .irq_status        (irq_status)
  );

  // Capture

  logic        capture_write;
  logic [1:0]  capture_ram;
  logic [8:0]  capture_addr;
  logic [63:0] capture_data;

  cubeb_capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .smp_epoch      (smp_epoch),
    .smp_armed      (smp_armed),
    .arm            (arm),
    .take           (take),
    .release_half   (done),
    .complete_avail (complete_avail),
    .newest_half    (newest_half),
    .half0_state    (half0_state),
    .half1_state    (half1_state),
    .overrun_pulse  (overrun_pulse),
    .short_pulse    (short_pulse),
    .wr_en          (capture_write),
    .wr_ram         (capture_ram),
    .wr_addr        (capture_addr),
    .wr_data        (capture_data)
  );

  // Sequencer

  logic        pass_start;
  logic        pass_half;
  logic        pass_code_bank;
  logic [11:0] pass_code_chip;
  logic [23:0] pass_code_frac;
  logic [23:0] pass_code_rate;
  logic [2:0]  pass_group;
  logic [31:0] pass_carr_phase;
  logic [31:0] pass_carr_freq;
  logic [35:0] pass_rate_s;
  logic [1:0]  pass_slot;
  logic [2:0]  rate_last;
  logic [2:0]  group_first;
  logic [2:0]  group_last;
  logic [2:0]  chip_eighth;
  logic        stall_replay;
  logic        stall_lanes;
  logic        stall_fft;
  logic        stall_search;
  logic        stall_surface;

  cubeb_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .start             (start),
    .cfg_carr_freq     (cfg_carr_freq),
    .cfg_carr_phase    (cfg_carr_phase),
    .cfg_rate_base     (cfg_rate_base),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_code_chip     (cfg_code_chip),
    .cfg_code_frac     (cfg_code_frac),
    .cfg_code_rate     (cfg_code_rate),
    .cfg_rate_count    (cfg_rate_count),
    .cfg_group_first   (cfg_group_first),
    .cfg_group_count   (cfg_group_count),
    .cfg_code_bank     (cfg_code_bank),
    .cfg_stall_enable  (cfg_stall_enable),
    .cfg_stall_density (cfg_stall_density),
    .cfg_stall_seed    (cfg_stall_seed),
    .active_half       (newest_half),
    .posted            (posted),
    .running           (running),
    .done              (done),
    .active_code_bank  (active_code_bank),
    .pass_start        (pass_start),
    .half              (pass_half),
    .code_bank         (pass_code_bank),
    .code_chip         (pass_code_chip),
    .code_frac         (pass_code_frac),
    .code_rate         (pass_code_rate),
    .group             (pass_group),
    .carr_phase        (pass_carr_phase),
    .carr_freq         (pass_carr_freq),
    .rate_s            (pass_rate_s),
    .pass_slot         (pass_slot),
    .rate_last         (rate_last),
    .group_first       (group_first),
    .group_last        (group_last),
    .chip_eighth       (chip_eighth),
    .stall_replay      (stall_replay),
    .stall_lanes       (stall_lanes),
    .stall_fft         (stall_fft),
    .stall_search      (stall_search),
    .stall_surface     (stall_surface)
  );

  // Replay, wipe-off and lanes

  logic             replay_read;
  logic [1:0]       replay_ram;
  logic [8:0]       replay_addr;
  logic [63:0]      replay_data;
  logic [1:0]       replay_select;
  logic             replay_code_read;
  logic [7:0]       replay_code_addr;
  logic             smp_valid;
  logic [3:0]       smp_i;
  logic [3:0]       smp_q;
  logic [12:0]      smp_index;
  logic [LANES+1:0] smp_chips;
  logic             bc_valid;
  logic [6:0]       bc_i;
  logic [6:0]       bc_q;
  logic [12:0]      bc_index;
  logic [LANES+1:0] bc_chips;
  logic [1:0]       bc_slot;
  logic             unload_valid;
  logic [4:0]       unload_lane;
  logic [4:0]       unload_sub;
  logic [1:0]       unload_slot;
  logic [31:0]      unload_value;

  cubeb_replay #(
    .LANES (LANES)
  ) u_replay (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_replay),
    .pass_start   (pass_start),
    .half         (pass_half),
    .code_bank    (pass_code_bank),
    .code_chip    (pass_code_chip),
    .code_frac    (pass_code_frac),
    .code_rate    (pass_code_rate),
    .group        (pass_group),
    .rd_en        (replay_read),
    .rd_ram       (replay_ram),
    .rd_addr      (replay_addr),
    .rd_data      (replay_data),
    .code_rd_en   (replay_code_read),
    .code_rd_addr (replay_code_addr),
    .code_rd_data (code_rdata[active_code_bank]),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .smp_chips    (smp_chips)
  );

  cubeb_wipeoff #(
    .LANES (LANES)
  ) u_wipeoff (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .stall      (stall_replay),
    .pass_start (pass_start),
    .carr_phase (pass_carr_phase),
    .carr_freq  (pass_carr_freq),
    .rate_s     (pass_rate_s),
    .pass_slot  (pass_slot),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_index  (smp_index),
    .smp_chips  (smp_chips),
    .bc_valid   (bc_valid),
    .bc_i       (bc_i),
    .bc_q       (bc_q),
    .bc_index   (bc_index),
    .bc_chips   (bc_chips),
    .bc_slot    (bc_slot)
  );

  cubeb_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_lanes),
    .bc_valid     (bc_valid),
    .bc_i         (bc_i),
    .bc_q         (bc_q),
    .bc_index     (bc_index),
    .bc_chips     (bc_chips),
    .bc_slot      (bc_slot),
    .unload_valid (unload_valid),
    .unload_lane  (unload_lane),
    .unload_sub   (unload_sub),
    .unload_slot  (unload_slot),
    .unload_value (unload_value)
  );

  // Surface port, FFT, search and interpolation

  logic        surf_read [2];
  logic        surf_write [2];
  logic [8:0]  surf_addr [2];
  logic [63:0] surf_wdata [2];
  logic [63:0] surf_wmask [2];
  logic        surf_hold [2];
  logic [63:0] surf_rdata [2];

  logic        cross_read;
  logic        cross_sram;
  logic [8:0]  cross_addr;
  logic        cross_grant;
  logic [63:0] read_data;
  logic        search_valid;
  logic [3:0]  search_lane;
  logic [4:0]  search_pos;
  logic [11:0] search_re;
  logic [11:0] search_im;
  logic        fft_done;
  logic [1:0]  fft_slot;

  logic        interp_start;
  logic [23:0] peak_power;
  logic [3:0]  peak_lane;
  logic [4:0]  peak_bin;
  logic [2:0]  peak_rate;
  logic [2:0]  peak_group;
  logic [23:0] delay_minus;
  logic [23:0] delay_plus;
  logic [23:0] doppler_minus;
  logic [23:0] doppler_plus;
  logic [23:0] rate_minus;
  logic [23:0] rate_plus;

  cubeb_surface #(
    .LANES (LANES)
  ) u_surface (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .stall_surface  (stall_surface),
    .stall_fft      (stall_fft),
    .unload_valid   (unload_valid),
    .unload_lane    (unload_lane),
    .unload_sub     (unload_sub),
    .unload_slot    (unload_slot),
    .unload_value   (unload_value),
    .surf0_read     (surf_read[0]),
    .surf0_write    (surf_write[0]),
    .surf0_addr     (surf_addr[0]),
    .surf0_wdata    (surf_wdata[0]),
    .surf0_wmask    (surf_wmask[0]),
    .surf0_hold     (surf_hold[0]),
    .surf0_rdata    (surf_rdata[0]),
    .surf1_read     (surf_read[1]),
    .surf1_write    (surf_write[1]),
    .surf1_addr     (surf_addr[1]),
    .surf1_wdata    (surf_wdata[1]),
    .surf1_wmask    (surf_wmask[1]),
    .surf1_hold     (surf_hold[1]),
    .surf1_rdata    (surf_rdata[1]),
    .host_surf_read (host_surf_read),
    .host_surf_addr (host_surf_addr),
    .host_surf_ack  (host_surf_ack),
    .host_surf_data (host_surf_data),
    .cross_read     (cross_read),
    .cross_sram     (cross_sram),
    .cross_addr     (cross_addr),
    .cross_grant    (cross_grant),
    .read_data      (read_data),
    .search_valid   (search_valid),
    .search_lane    (search_lane),
    .search_pos     (search_pos),
    .search_re      (search_re),
    .search_im      (search_im),
    .fft_done       (fft_done),
    .fft_slot       (fft_slot)
  );

  cubeb_peak u_peak (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .stall_search  (stall_search),
    .start         (start),
    .rate_last     (rate_last),
    .group_first   (group_first),
    .group_last    (group_last),
    .search_valid  (search_valid),
    .search_lane   (search_lane),
    .search_pos    (search_pos),
    .search_re     (search_re),
    .search_im     (search_im),
    .fft_done      (fft_done),
    .fft_slot      (fft_slot),
    .cross_read    (cross_read),
    .cross_sram    (cross_sram),
    .cross_addr    (cross_addr),
    .cross_grant   (cross_grant),
    .read_data     (read_data),
    .interp_start  (interp_start),
    .peak_power    (peak_power),
    .peak_lane     (peak_lane),
    .peak_bin      (peak_bin),
    .peak_rate     (peak_rate),
    .peak_group    (peak_group),
    .delay_minus   (delay_minus),
    .delay_plus    (delay_plus),
    .doppler_minus (doppler_minus),
    .doppler_plus  (doppler_plus),
    .rate_minus    (rate_minus),
    .rate_plus     (rate_plus)
  );

  cubeb_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .stall_search      (stall_search),
    .start             (start),
    .interp_start      (interp_start),
    .rate_last         (rate_last),
    .chip_eighth       (chip_eighth),
    .peak_power        (peak_power),
    .peak_lane         (peak_lane),
    .peak_bin          (peak_bin),
    .peak_rate         (peak_rate),
    .peak_group        (peak_group),
    .delay_minus       (delay_minus),
    .delay_plus        (delay_plus),
    .doppler_minus     (doppler_minus),
    .doppler_plus      (doppler_plus),
    .rate_minus        (rate_minus),
    .rate_plus         (rate_plus),
    .posted            (posted),
    .result_delay      (result_delay),
    .result_doppler    (result_doppler),
    .result_rate       (result_rate),
    .result_power      (result_power),
    .result_bin        (result_bin),
    .result_lane       (result_lane),
    .result_rate_index (result_rate_index),
    .result_group      (result_group),
    .edge_low          (edge_low),
    .edge_high         (edge_high)
  );

  // Sample SRAMs
  // Capture writes only the half that is filling and replay reads only the
  // half in use, so the two never address the same RAM in one cycle.

  logic [3:0]  sample_write;
  logic [3:0]  sample_read;
  logic [8:0]  sample_addr [4];
  logic [63:0] sample_rdata [4];

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      sample_write[ram] = capture_write && capture_ram == 2'(ram);
      sample_read[ram]  = replay_read && replay_ram == 2'(ram);
      sample_addr[ram]  = sample_write[ram] ? capture_addr : replay_addr;
    end
  end

  cubeb_sram_512x64 u_sample_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (stall_replay),
    .read      (sample_read[0]),
    .write     (sample_write[0]),
    .addr      (sample_addr[0]),
    .wdata     (capture_data),
    .wmask     ({64{1'b1}}),
    .rdata     (sample_rdata[0])
  );

  cubeb_sram_512x64 u_sample_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (stall_replay),
    .read      (sample_read[1]),
    .write     (sample_write[1]),
    .addr      (sample_addr[1]),
    .wdata     (capture_data),
    .wmask     ({64{1'b1}}),
    .rdata     (sample_rdata[1])
  );

  cubeb_sram_512x64 u_sample_ram2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (stall_replay),
    .read      (sample_read[2]),
    .write     (sample_write[2]),
    .addr      (sample_addr[2]),
    .wdata     (capture_data),
    .wmask     ({64{1'b1}}),
    .rdata     (sample_rdata[2])
  );

  cubeb_sram_512x64 u_sample_ram3 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (stall_replay),
    .read      (sample_read[3]),
    .write     (sample_write[3]),
    .addr      (sample_addr[3]),
    .wdata     (capture_data),
    .wmask     ({64{1'b1}}),
    .rdata     (sample_rdata[3])
  );

  // Select the RAM that replay read last
  always_ff @(posedge core_clk) begin
    if (replay_read) begin
      replay_select <= replay_ram;
    end
  end

  assign replay_data = sample_rdata[replay_select];

  // Code SRAMs
  // The bank of a running update belongs to replay, the other to the host.

  logic [1:0]  replay_owns;
  logic [1:0]  code_read;
  logic [1:0]  code_write;
  logic [7:0]  code_addr [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      replay_owns[bank] = running && active_code_bank == 1'(bank);
      code_read[bank]   = replay_owns[bank] ? replay_code_read : host_code_read[bank];
      code_write[bank]  = !replay_owns[bank] && host_code_write[bank];
      code_addr[bank]   = replay_owns[bank] ? replay_code_addr : host_code_addr;
    end
  end

  cubeb_sram_256x16 u_code_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (replay_owns[0] && stall_replay),
    .read      (code_read[0]),
    .write     (code_write[0]),
    .addr      (code_addr[0]),
    .wdata     (host_code_wdata),
    .rdata     (code_rdata[0])
  );

  cubeb_sram_256x16 u_code_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (replay_owns[1] && stall_replay),
    .read      (code_read[1]),
    .write     (code_write[1]),
    .addr      (code_addr[1]),
    .wdata     (host_code_wdata),
    .rdata     (code_rdata[1])
  );

  // Surface SRAMs

  cubeb_sram_512x64 u_surface_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (surf_hold[0]),
    .read      (surf_read[0]),
    .write     (surf_write[0]),
    .addr      (surf_addr[0]),
    .wdata     (surf_wdata[0]),
    .wmask     (surf_wmask[0]),
    .rdata     (surf_rdata[0])
  );

  cubeb_sram_512x64 u_surface_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .hold      (surf_hold[1]),
    .read      (surf_read[1]),
    .write     (surf_write[1]),
    .addr      (surf_addr[1]),
    .wdata     (surf_wdata[1]),
    .wmask     (surf_wmask[1]),
    .rdata     (surf_rdata[1])
  );

endmodule
