// Carrier NCO and wipe-off

module cubeb_wipeoff #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  // pass settings, valid with pass_start
  input  logic             pass_start,
  input  logic [31:0]      carr_phase,
  input  logic [31:0]      carr_freq,
  input  logic [35:0]      rate_s,
  input  logic [1:0]       pass_slot,

  // sample stream from replay
  input  logic             smp_valid,
  input  logic [3:0]       smp_i,
  input  logic [3:0]       smp_q,
  input  logic [12:0]      smp_index,
  input  logic [LANES+1:0] smp_chips,

  // broadcast register
  output logic             bc_valid,
  output logic [6:0]       bc_i,
  output logic [6:0]       bc_q,
  output logic [12:0]      bc_index,
  output logic [LANES+1:0] bc_chips,
  output logic [1:0]       bc_slot
);

  logic               run_clk;
  logic               pending_clk;
  logic               carrier_clk;
  logic               rate_clk;

  logic [31:0]        next_phase_q;
  logic [47:0]        next_freq_q;
  logic [35:0]        next_rate_q;
  logic [1:0]         next_slot_q;

  logic               first;
  logic [31:0]        phase_q;
  logic [47:0]        freq_q;
  logic [35:0]        rate_q;
  logic [31:0]        phase;
  logic [47:0]        freq;
  logic [35:0]        rate;

  logic [7:0]         address;
  logic [5:0]         offset;
  logic [6:0]         near;
  logic [6:0]         far;
  logic [6:0]         cos_size;
  logic [6:0]         sin_size;
  logic               cos_negative;
  logic               sin_negative;

  logic               valid1_q;
  logic               first1_q;
  logic signed [3:0]  i1_q;
  logic signed [3:0]  q1_q;
  logic signed [7:0]  cos1_q;
  logic signed [7:0]  sin1_q;
  logic [12:0]        index1_q;
  logic [LANES+1:0]   chips1_q;
  logic signed [12:0] mix_i;
  logic signed [12:0] mix_q;

  // Tabulate a quarter wave, floor(127 cos(2 pi j / 256) + 0.5) for j = 0 to 64
  function automatic logic [6:0] quarter(input logic [6:0] j);
    case (j)
      7'd0, 7'd1, 7'd2, 7'd3:  quarter = 7'd127;
      7'd4, 7'd5, 7'd6:        quarter = 7'd126;
      7'd7, 7'd8:              quarter = 7'd125;
      7'd9:                    quarter = 7'd124;
      7'd10:                   quarter = 7'd123;
      7'd11, 7'd12:            quarter = 7'd122;
      7'd13:                   quarter = 7'd121;
      7'd14:                   quarter = 7'd120;
      7'd15:                   quarter = 7'd118;
      7'd16:                   quarter = 7'd117;
      7'd17:                   quarter = 7'd116;
      7'd18:                   quarter = 7'd115;
      7'd19:                   quarter = 7'd113;
      7'd20:                   quarter = 7'd112;
      7'd21:                   quarter = 7'd111;
      7'd22:                   quarter = 7'd109;
      7'd23:                   quarter = 7'd107;
      7'd24:                   quarter = 7'd106;
      7'd25:                   quarter = 7'd104;
      7'd26:                   quarter = 7'd102;
      7'd27:                   quarter = 7'd100;
      7'd28:                   quarter = 7'd98;
      7'd29:                   quarter = 7'd96;
      7'd30:                   quarter = 7'd94;
      7'd31:                   quarter = 7'd92;
      7'd32:                   quarter = 7'd90;
      7'd33:                   quarter = 7'd88;
      7'd34:                   quarter = 7'd85;
      7'd35:                   quarter = 7'd83;
      7'd36:                   quarter = 7'd81;
      7'd37:                   quarter = 7'd78;
      7'd38:                   quarter = 7'd76;
      7'd39:                   quarter = 7'd73;
      7'd40:                   quarter = 7'd71;
      7'd41:                   quarter = 7'd68;
      7'd42:                   quarter = 7'd65;
      7'd43:                   quarter = 7'd63;
      7'd44:                   quarter = 7'd60;
      7'd45:                   quarter = 7'd57;
      7'd46:                   quarter = 7'd54;
      7'd47:                   quarter = 7'd51;
      7'd48:                   quarter = 7'd49;
      7'd49:                   quarter = 7'd46;
      7'd50:                   quarter = 7'd43;
      7'd51:                   quarter = 7'd40;
      7'd52:                   quarter = 7'd37;
      7'd53:                   quarter = 7'd34;
      7'd54:                   quarter = 7'd31;
      7'd55:                   quarter = 7'd28;
      7'd56:                   quarter = 7'd25;
      7'd57:                   quarter = 7'd22;
      7'd58:                   quarter = 7'd19;
      7'd59:                   quarter = 7'd16;
      7'd60:                   quarter = 7'd12;
      7'd61:                   quarter = 7'd9;
      7'd62:                   quarter = 7'd6;
      7'd63:                   quarter = 7'd3;
      default:                 quarter = 7'd0;
    endcase
  endfunction

  // Gate the clocks
  cubeb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  cubeb_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (~stall & pass_start),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  cubeb_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (~stall & smp_valid),
    .test_enable (scan_en),
    .gclk        (carrier_clk)
  );

  cubeb_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (~stall & first),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  // Hold the next pass until its sample 0 arrives
  always_ff @(posedge pending_clk) begin
    next_phase_q <= carr_phase;
    next_freq_q <= {carr_freq, 16'd0} - {rate_s, 12'd0};
    next_rate_q <= rate_s;
    next_slot_q <= pass_slot;
  end

  // Step the carrier NCO
  assign first = smp_valid & (smp_index == 13'd0);
  assign phase = first ? next_phase_q : phase_q;
  assign freq = first ? next_freq_q : freq_q;
  assign rate = first ? next_rate_q : rate_q;

  always_ff @(posedge carrier_clk) begin
    phase_q <= phase + freq[47:16];
    freq_q <= freq + {{12{rate[35]}}, rate};
  end

  always_ff @(posedge rate_clk) begin
    rate_q <= next_rate_q;
  end

  // Look up cosine and sine by quadrant
  assign address = phase[31:24];
  assign offset = address[5:0];
  assign near = quarter({1'b0, offset});
  assign far = quarter(7'd64 - {1'b0, offset});
  assign cos_size = address[6] ? far : near;
  assign sin_size = address[6] ? near : far;
  assign cos_negative = address[7] ^ address[6];
  assign sin_negative = address[7];

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      valid1_q <= smp_valid;
      bc_valid <= valid1_q;
    end
  end

  always_ff @(posedge run_clk) begin
    first1_q <= first;
    i1_q <= smp_i;
    q1_q <= smp_q;
    cos1_q <= cos_negative ? -{1'b0, cos_size} : {1'b0, cos_size};
    sin1_q <= sin_negative ? -{1'b0, sin_size} : {1'b0, sin_size};
    index1_q <= smp_index;
    chips1_q <= smp_chips;
  end

  // Mix and round half up
  // No clamp is built: over every sample and phase the products stay within
  // 1,440, so the rounded values lie within -45 to 45.
  assign mix_i = 13'(i1_q * cos1_q) + 13'(q1_q * sin1_q) + 13'sd16;
  assign mix_q = 13'(q1_q * cos1_q) - 13'(i1_q * sin1_q) + 13'sd16;

  always_ff @(posedge run_clk) begin
    bc_i <= mix_i[11:5];
    bc_q <= mix_q[11:5];
    bc_index <= index1_q;
    bc_chips <= chips1_q;
    if (first1_q) begin
      bc_slot <= next_slot_q;
    end
  end

endmodule
