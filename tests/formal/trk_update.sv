// Order of an update's passes, search and interpolation

module trk_update_check (
  input logic        core_clk,
  input logic        core_rst_sync_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        creq,
  input logic        start,
  input logic        posted,
  input logic        running,
  input logic        pass_start,
  input logic        fft_done,
  input logic        stall_pass,
  input logic        stall_replay,
  input logic        stall_search,
  input logic        final_pass,
  input logic [12:0] cycle_count,
  input logic [2:0]  rate_last,
  input logic [2:0]  group_first,
  input logic [2:0]  group_last,
  input logic [2:0]  pass_rate,
  input logic [2:0]  pass_group,
  input logic        launch_q,
  input logic [2:0]  step_q,
  input logic        valid0_q,
  input logic [12:0] index0_q,
  input logic        last0,
  input logic        rd_req_q,
  input logic [1:0]  rd_ram,
  input logic        word_load,
  input logic [1:0]  replay_select,
  input logic        sample_waiting,
  input logic [1:0]  peak_state,
  input logic [2:0]  slot_rate,
  input logic [2:0]  slot_group,
  input logic        final_slot,
  input logic [5:0]  items,
  input logic [2:0]  item,
  input logic        fetch_valid,
  input logic [2:0]  fetch_item,
  input logic        data_valid,
  input logic [2:0]  data_item,
  input logic        square_cross,
  input logic [2:0]  square_item,
  input logic        power_cross,
  input logic [2:0]  power_item,
  input logic        peak_set,
  input logic [2:0]  peak_rate,
  input logic        rate_plus_due,
  input logic        interp_start,
  input logic [1:0]  interp_state,
  input logic [1:0]  axis,
  input logic        rate_missing
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] COMPARE = 2'd1;
  localparam logic [1:0] READ    = 2'd2;
  localparam logic [1:0] SETUP   = 2'd1;
  localparam logic [1:0] FINISH  = 2'd3;

  logic       creq_before;
  logic [5:0] passes;
  logic [5:0] finished;
  logic [5:0] results;

  // run in function mode
  always_comb assume (!scan_en && !scan_mode);

  // raise creq for one cycle at a time, proved by regport_single_request
  always_ff @(posedge core_clk)
    creq_before <= creq;

  always_comb assume (!(creq && creq_before));

  // count the passes started and replayed, and the FFT results taken, in this update
  always_ff @(posedge core_clk or negedge core_rst_sync_n)
    if (!core_rst_sync_n) begin
      passes   <= '0;
      finished <= '0;
      results  <= '0;
    end else if (start && !stall_pass) begin
      passes   <= '0;
      finished <= '0;
      results  <= '0;
    end else begin
      if (pass_start && !stall_pass)
        passes <= passes + 6'd1;
      if (valid0_q && last0 && !stall_replay)
        finished <= finished + 6'd1;
      if (fft_done && !stall_search && peak_state == IDLE)
        results <= results + 6'd1;
    end

  // Give the search at most one FFT result for each pass that the replay has
  // finished in the update. The lanes, the surface and the FFT lie between
  // the two, and this order is assumed here, not proved.
  always_comb assume (!(fft_done && !stall_search && peak_state == IDLE && results >= finished));

`ifndef PROPERTY_ONLY
  // strengthen the induction with the walk over rates and groups and the pass timing
  logic [5:0] rates;
  logic [5:0] total;
  logic [5:0] passes_walked;
  logic [5:0] slots_walked;

  assign rates         = 6'(rate_last) + 6'd1;
  assign total         = 6'(rates * 6'(3'(group_last - group_first) + 3'd1));
  assign passes_walked = 6'(6'(3'(pass_group - group_first)) * rates + 6'(pass_rate));
  assign slots_walked  = 6'(6'(3'(slot_group - group_first)) * rates + 6'(slot_rate));

  always_comb begin
    assert (stall_pass == stall_search && stall_pass == stall_replay);
    assert (group_first <= group_last && group_last <= 3'd3);
    assert (pass_rate <= rate_last && slot_rate <= rate_last);
    assert (passes == passes_walked && passes <= total && final_pass == (passes == total));
    assert (!(start && running));
    assert (6'(launch_q) + 6'(valid0_q) <= passes && finished == 6'(passes - 6'(launch_q) - 6'(valid0_q)));
    assert (results <= finished);
    assert (slots_walked == ((peak_state == COMPARE) ? results - 6'd1 : results));
    if (pass_start)
      assert (cycle_count == 13'd0 && !final_pass);
    if (launch_q)
      assert (step_q != 3'd0 && step_q != 3'd7 && cycle_count == 13'(step_q));
    if (valid0_q)
      assert (index0_q == 13'(cycle_count - 13'd7));
    if (rd_req_q)
      assert ((launch_q && step_q == 3'd5 && !rd_ram[0]) || (valid0_q && index0_q[2:0] == 3'd6));
    if (peak_state != IDLE && peak_state != COMPARE)
      assert (final_slot == (slots_walked == total));
    if (interp_start || interp_state != IDLE || posted)
      assert (slots_walked == total && peak_state == IDLE);
    if (posted)
      assert (interp_state == IDLE && !interp_start);
    if (!running)
      assert (peak_state == IDLE && interp_state == IDLE && !interp_start && !posted && !pass_start &&
              !stall_pass && results == passes && !launch_q && !valid0_q && !rd_req_q);
  end
`endif

`ifdef AFTER_FINAL_PASS
  // end an update only after its final pass has started and left the replay
  always_comb
    if (posted && running)
      assert (final_pass && !launch_q && !valid0_q);
`endif

`ifdef SAMPLE_TAKE
  logic held_before;

  always_ff @(posedge core_clk)
    held_before <= sample_waiting && stall_replay;

  // take RAM 3's word only after a cycle without a held read waiting
  always_ff @(posedge core_clk)
    if (!stall_replay && word_load && replay_select == 2'd3)
      assert (!held_before);

`ifndef PROPERTY_ONLY
  // strengthen the induction with the read in flight
  always_comb
    if (sample_waiting && stall_replay)
      assert (valid0_q && index0_q[2:0] == 3'd7 && replay_select == 2'd3);
`endif
`endif

`ifdef NEIGHBOURS
  logic [5:0] written;
  logic [5:0] used;
  logic [5:0] owed;
  logic [5:0] pending;

  function automatic logic [5:0] neighbour(input logic [2:0] index);
    neighbour = (index > 3'd5) ? 6'b100000 : 6'(6'd1 << index);
  endfunction

  // note each neighbour written since reset
  always_ff @(posedge core_clk or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      written <= '0;
    else if (power_cross && !stall_search)
      written <= written | neighbour(power_item);

  // find the neighbours that the interpolation takes in this cycle
  always_comb begin
    used = '0;
    if (!stall_search && interp_state == SETUP) begin
      case (axis)
        2'd0: used = 6'b000011;
        2'd1: used = 6'b001100;
        default: used = rate_missing ? 6'b000000 : 6'b110000;
      endcase
    end
    if (!stall_search && interp_state == FINISH && axis == 2'd0)
      used = 6'b000011;
  end

  always_comb assert ((used & ~written) == '0);

`ifndef PROPERTY_ONLY
  // strengthen the induction with the reads that the search owes
  always_comb begin
    owed = 6'b001111;
    if (peak_rate != 3'd0)
      owed[4] = 1'b1;
    if (peak_rate != rate_last && !rate_plus_due)
      owed[5] = 1'b1;

    pending = '0;
    if (peak_state == READ)
      pending = items & (6'b111111 << item);
    if (fetch_valid)
      pending = pending | neighbour(fetch_item);
    if (data_valid)
      pending = pending | neighbour(data_item);
    if (square_cross)
      pending = pending | neighbour(square_item);
    if (power_cross)
      pending = pending | neighbour(power_item);
  end

  always_comb begin
    if (peak_state == IDLE || peak_state == COMPARE)
      assert (!fetch_valid && !data_valid && !square_cross && !power_cross);
    if (peak_set)
      assert ((owed & ~written & ~pending) == '0);
    if (peak_state != IDLE && peak_state != COMPARE)
      assert (peak_set && !(final_slot && rate_plus_due));
    if (items[5])
      assert (items[4:0] == 5'd0);
    if (items[3:0] != 4'd0)
      assert (items[3:0] == 4'hf && !items[5]);
    if (interp_state != IDLE || interp_start)
      assert ((written & 6'b001111) == 6'b001111 && (rate_missing || written[5:4] == 2'b11));
  end
`endif
`endif

endmodule

bind cubeb_trk trk_update_check u_update_check (
  .core_clk         (core_clk),
  .core_rst_sync_n  (core_rst_sync_n),
  .scan_en          (scan_en),
  .scan_mode        (scan_mode),
  .creq             (creq),
  .start            (start),
  .posted           (posted),
  .running          (running),
  .pass_start       (pass_start),
  .fft_done         (fft_done),
  .stall_pass       (u_sequencer.stall_pass),
  .stall_replay     (stall_replay),
  .stall_search     (stall_search),
  .final_pass       (u_sequencer.final_pass),
  .cycle_count      (u_sequencer.cycle_count),
  .rate_last        (rate_last),
  .group_first      (group_first),
  .group_last       (group_last),
  .pass_rate        (u_sequencer.rate_index),
  .pass_group       (pass_group),
  .launch_q         (u_replay.launch_q),
  .step_q           (u_replay.step_q),
  .valid0_q         (u_replay.valid0_q),
  .index0_q         (u_replay.index0_q),
  .last0            (u_replay.last0),
  .rd_req_q         (u_replay.rd_req_q),
  .rd_ram           (replay_ram),
  .word_load        (u_replay.word_load),
  .replay_select    (replay_select),
  .sample_waiting   (u_sample_ram3.read_waiting),
  .peak_state       (u_peak.state),
  .slot_rate        (u_peak.rate_index),
  .slot_group       (u_peak.group_index),
  .final_slot       (u_peak.final_slot),
  .items            (u_peak.items),
  .item             (u_peak.item),
  .fetch_valid      (u_peak.fetch_valid),
  .fetch_item       (u_peak.fetch_item),
  .data_valid       (u_peak.data_valid),
  .data_item        (u_peak.data_item),
  .square_cross     (u_peak.square_cross),
  .square_item      (u_peak.square_item),
  .power_cross      (u_peak.power_cross),
  .power_item       (u_peak.power_item),
  .peak_set         (u_peak.peak_set),
  .peak_rate        (u_peak.peak_rate),
  .rate_plus_due    (u_peak.rate_plus_due),
  .interp_start     (interp_start),
  .interp_state     (u_interp.state),
  .axis             (u_interp.axis),
  .rate_missing     (u_interp.rate_missing)
);
bind cubeb_trk formal_clocking u_clocking (.clk (core_clk), .rst_n (core_rst_sync_n));
