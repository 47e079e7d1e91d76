// Core register file

module cubeb_registers #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        creq,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        cack,
  output logic        cack_err,
  output logic [31:0] cack_rdata,

  output logic        arm,
  output logic        take,
  input  logic        complete_avail,
  input  logic        newest_half,
  input  logic [1:0]  half0_state,
  input  logic [1:0]  half1_state,
  input  logic        overrun_pulse,
  input  logic        short_pulse,

  output logic        start,
  output logic [31:0] carr_freq,
  output logic [31:0] carr_phase,
  output logic [31:0] rate_base,
  output logic [31:0] rate_step,
  output logic [11:0] code_chip,
  output logic [23:0] code_frac,
  output logic [23:0] code_rate,
  output logic [3:0]  rate_count,
  output logic [3:0]  group_first,
  output logic [3:0]  group_count,
  output logic        code_bank,
  output logic        stall_enable,
  output logic [7:0]  stall_density,
  output logic [15:0] stall_seed,
  input  logic        running,
  input  logic        done,
  input  logic        active_code_bank,

  input  logic [15:0] result_delay,
  input  logic [15:0] result_doppler,
  input  logic [15:0] result_rate,
  input  logic [23:0] result_power,
  input  logic [4:0]  result_bin,
  input  logic [4:0]  result_lane,
  input  logic [2:0]  result_rate_index,
  input  logic [3:0]  result_group,
  input  logic        edge_low,
  input  logic        edge_high,

  output logic [1:0]  code_read,
  output logic [1:0]  code_write,
  output logic [7:0]  code_addr,
  output logic [15:0] code_wdata,
  input  logic [15:0] code_rdata0,
  input  logic [15:0] code_rdata1,

  output logic        host_surf_read,
  output logic [10:0] host_surf_addr,
  input  logic        host_surf_ack,
  input  logic [31:0] host_surf_data,

  output logic        irq_done,
  output logic [3:0]  irq_status
);

  localparam int GROUPS = 48 / LANES;
  localparam logic [31:0] ID_VALUE = 32'hCB7B_0000 + 32'(256 * LANES) + 32'd1;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDR_CAPTURE     = 16'h0002;
  localparam logic [15:0] ADDR_STATUS      = 16'h0003;
  localparam logic [15:0] ADDR_STALL       = 16'h0004;
  localparam logic [15:0] ADDR_CARR_FREQ   = 16'h0008;
  localparam logic [15:0] ADDR_CARR_PHASE  = 16'h0009;
  localparam logic [15:0] ADDR_RATE_BASE   = 16'h000A;
  localparam logic [15:0] ADDR_RATE_STEP   = 16'h000B;
  localparam logic [15:0] ADDR_CODE_CHIP   = 16'h000C;
  localparam logic [15:0] ADDR_CODE_FRAC   = 16'h000D;
  localparam logic [15:0] ADDR_CODE_RATE   = 16'h000E;
  localparam logic [15:0] ADDR_PASSES      = 16'h000F;
  localparam logic [15:0] ADDR_DELAY       = 16'h0010;
  localparam logic [15:0] ADDR_DOPPLER     = 16'h0011;
  localparam logic [15:0] ADDR_RATE        = 16'h0012;
  localparam logic [15:0] ADDR_POWER       = 16'h0013;
  localparam logic [15:0] ADDR_PEAK        = 16'h0014;

  typedef enum logic [1:0] {IDLE, CODE_WAIT, SURFACE_WAIT} state_t;

  state_t     state;
  logic [1:0] code_wait_count;
  logic       code_read_bank;

  logic       status_done;
  logic       status_overrun;
  logic       status_short;
  logic       status_edge_low;
  logic       status_edge_high;

  // Decode the request
  logic in_code_window;
  logic in_surface_window;
  logic code_bank_busy;
  logic passes_valid;
  logic start_allowed;
  logic start_request;
  logic status_clear;
  logic reg_readable;
  logic reg_writable;
  logic [31:0] reg_value;

  assign in_code_window    = (creq_addr[15:9] == 7'b0001_000);
  assign in_surface_window = (creq_addr[15:11] == 5'b00100);
  assign code_bank_busy    = running && (active_code_bank == creq_addr[8]);

  assign passes_valid = (rate_count != 4'd0) && (rate_count <= 4'd8) &&
                        (group_count != 4'd0) &&
                        ({1'b0, group_first} + {1'b0, group_count} <= 5'(GROUPS)) &&
                        (code_chip <= 12'd4091);
  assign start_allowed = complete_avail && !running && passes_valid;

  assign start_request = creq && creq_write && (creq_addr == ADDR_CONTROL) && creq_wdata[0];
  assign status_clear  = creq && creq_write && (creq_addr == ADDR_STATUS);

  always_comb begin
    reg_readable = 1'b1;
    reg_writable = 1'b1;
    reg_value    = '0;
    case (creq_addr)
      ADDR_ID: begin
        reg_value    = ID_VALUE;
        reg_writable = 1'b0;
      end
      ADDR_CONTROL:
        reg_readable = 1'b0;
      ADDR_CAPTURE:
        reg_value = {24'd0, newest_half, complete_avail, half1_state, half0_state, 1'b0, arm};
      ADDR_STATUS:
        reg_value = {26'd0, status_edge_high, status_edge_low, status_short, status_overrun,
                     status_done, running};
      ADDR_STALL:
        reg_value = {stall_seed, stall_density, 7'd0, stall_enable};
      ADDR_CARR_FREQ:  reg_value = carr_freq;
      ADDR_CARR_PHASE: reg_value = carr_phase;
      ADDR_RATE_BASE:  reg_value = rate_base;
      ADDR_RATE_STEP:  reg_value = rate_step;
      ADDR_CODE_CHIP:  reg_value = {20'd0, code_chip};
      ADDR_CODE_FRAC:  reg_value = {8'd0, code_frac};
      ADDR_CODE_RATE:  reg_value = {8'd0, code_rate};
      ADDR_PASSES:
        reg_value = {7'd0, code_bank, 4'd0, group_count, 4'd0, group_first, 4'd0, rate_count};
      ADDR_DELAY: begin
        reg_value    = {{16{result_delay[15]}}, result_delay};
        reg_writable = 1'b0;
      end
      ADDR_DOPPLER: begin
        reg_value    = {{16{result_doppler[15]}}, result_doppler};
        reg_writable = 1'b0;
      end
      ADDR_RATE: begin
        reg_value    = {{16{result_rate[15]}}, result_rate};
        reg_writable = 1'b0;
      end
      ADDR_POWER: begin
        reg_value    = {8'd0, result_power};
        reg_writable = 1'b0;
      end
      ADDR_PEAK: begin
        reg_value    = {4'd0, result_group, 5'd0, result_rate_index, 3'd0, result_lane,
                        3'd0, result_bin};
        reg_writable = 1'b0;
      end
      default: begin
        reg_readable = 1'b0;
        reg_writable = 1'b0;
      end
    endcase
  end

  // Answer requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      code_wait_count <= '0;
      code_read_bank  <= 1'b0;
      code_read       <= '0;
      code_write      <= '0;
      code_addr       <= '0;
      code_wdata      <= '0;
      host_surf_read  <= 1'b0;
      host_surf_addr  <= '0;
      cack            <= 1'b0;
      cack_err        <= 1'b0;
      cack_rdata      <= '0;
      start           <= 1'b0;
      take            <= 1'b0;
    end else begin
      cack           <= 1'b0;
      cack_err       <= 1'b0;
      cack_rdata     <= '0;
      code_read      <= '0;
      code_write     <= '0;
      host_surf_read <= 1'b0;
      start          <= 1'b0;
      take           <= 1'b0;

      case (state)
        IDLE: begin
          if (creq) begin
            if (in_code_window) begin
              if (code_bank_busy) begin
                cack     <= 1'b1;
                cack_err <= 1'b1;
              end else if (creq_write) begin
                code_write[creq_addr[8]] <= 1'b1;
                code_addr                <= creq_addr[7:0];
                code_wdata               <= creq_wdata[15:0];
                cack                     <= 1'b1;
              end else begin
                code_read[creq_addr[8]] <= 1'b1;
                code_addr               <= creq_addr[7:0];
                code_read_bank          <= creq_addr[8];
                code_wait_count         <= '0;
                state                   <= CODE_WAIT;
              end
            end else if (in_surface_window) begin
              if (creq_write || running) begin
                cack     <= 1'b1;
                cack_err <= 1'b1;
              end else begin
                host_surf_read <= 1'b1;
                host_surf_addr <= creq_addr[10:0];
                state          <= SURFACE_WAIT;
              end
            end else if (start_request) begin
              cack     <= 1'b1;
              cack_err <= !start_allowed;
              start    <= start_allowed;
              take     <= start_allowed;
            end else begin
              cack       <= 1'b1;
              cack_err   <= creq_write ? !reg_writable : !reg_readable;
              cack_rdata <= (creq_write || !reg_readable) ? '0 : reg_value;
            end
          end
        end

        // The wrapper's read register holds the word two cycles after the read.
        CODE_WAIT: begin
          code_wait_count <= code_wait_count + 1'b1;
          if (code_wait_count == 2'd2) begin
            cack       <= 1'b1;
            cack_rdata <= {16'd0, code_read_bank ? code_rdata1 : code_rdata0};
            state      <= IDLE;
          end
        end

        SURFACE_WAIT: begin
          if (host_surf_ack) begin
            cack       <= 1'b1;
            cack_rdata <= host_surf_data;
            state      <= IDLE;
          end
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm           <= 1'b0;
      stall_enable  <= 1'b0;
      stall_density <= '0;
      stall_seed    <= '0;
      carr_freq     <= '0;
      carr_phase    <= '0;
      rate_base     <= '0;
      rate_step     <= '0;
      code_chip     <= '0;
      code_frac     <= '0;
      code_rate     <= '0;
      rate_count    <= '0;
      group_first   <= '0;
      group_count   <= '0;
      code_bank     <= 1'b0;
    end else if (creq && creq_write) begin
      case (creq_addr)
        ADDR_CAPTURE:
          arm <= creq_wdata[0];
        ADDR_STALL: begin
          stall_enable  <= creq_wdata[0];
          stall_density <= creq_wdata[15:8];
          stall_seed    <= creq_wdata[31:16];
        end
        ADDR_CARR_FREQ:  carr_freq  <= creq_wdata;
        ADDR_CARR_PHASE: carr_phase <= creq_wdata;
        ADDR_RATE_BASE:  rate_base  <= creq_wdata;
        ADDR_RATE_STEP:  rate_step  <= creq_wdata;
        ADDR_CODE_CHIP:  code_chip  <= creq_wdata[11:0];
        ADDR_CODE_FRAC:  code_frac  <= creq_wdata[23:0];
        ADDR_CODE_RATE:  code_rate  <= creq_wdata[23:0];
        ADDR_PASSES: begin
          rate_count  <= creq_wdata[3:0];
          group_first <= creq_wdata[11:8];
          group_count <= creq_wdata[19:16];
          code_bank   <= creq_wdata[24];
        end
        default: ;
      endcase
    end
  end

  // Update the status bits
  // A completion or capture event in the same cycle as the host's clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done      <= 1'b0;
      status_overrun   <= 1'b0;
      status_short     <= 1'b0;
      status_edge_low  <= 1'b0;
      status_edge_high <= 1'b0;
    end else begin
      status_done    <= done ||
                        (status_done && !(status_clear && creq_wdata[1]));
      status_overrun <= overrun_pulse ||
                        (status_overrun && !(status_clear && creq_wdata[2]));
      status_short   <= short_pulse ||
                        (status_short && !(status_clear && creq_wdata[3]));

      if (done) begin
        status_edge_low  <= edge_low;
        status_edge_high <= edge_high;
      end else if (start) begin
        status_edge_low  <= 1'b0;
        status_edge_high <= 1'b0;
      end
    end
  end

  assign irq_done   = status_done;
  assign irq_status = {status_edge_high, status_edge_low, status_short, status_overrun};

endmodule
