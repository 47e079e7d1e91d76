// Register port

module cubeb_regport (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        creq,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cack,
  input  logic        cack_err,
  input  logic [31:0] cack_rdata
);

  localparam logic [3:0] HOST_WAIT_CYCLES = 4'd8;
  localparam logic [3:0] READY_CYCLES     = 4'd8;
  // The core opens three cycles after it reports ready. A request that the
  // host forwarded on a stale ready level reaches the core before it opens and
  // is ignored, while a request forwarded on the new ready level arrives after.
  localparam logic [3:0] OPEN_CYCLES      = READY_CYCLES + 4'd3;

  // Host domain

  logic        host_req_q;
  logic        host_write_q;
  logic [15:0] host_addr_q;
  logic [31:0] host_wdata_q;

  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        forward_q;
  logic [3:0]  host_wait_count;
  logic        host_open;
  logic        ack_seen;
  logic        ready_seen;
  logic        host_idle;
  logic        accept;

  logic        core_ready;
  logic        core_ack;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // Register the east pins
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_req_q   <= 1'b0;
      host_write_q <= 1'b0;
      host_addr_q  <= '0;
      host_wdata_q <= '0;
    end else begin
      host_req_q   <= reg_req;
      host_write_q <= reg_write;
      host_addr_q  <= reg_addr;
      host_wdata_q <= reg_wdata;
    end
  end

  // Wait out answers in flight after reset
  // An answer to a request that the core took just before the host reset has
  // come and gone after 8 host cycles, for any register file that answers
  // within 8 core cycles (the surface read takes 5).
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      host_wait_count <= '0;
    else if (!host_open)
      host_wait_count <= host_wait_count + 1'b1;
  end

  assign host_open = (host_wait_count == HOST_WAIT_CYCLES);

  // Synchronise the core's acknowledge and ready state
  cubeb_sync u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  cubeb_sync u_ready_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  assign host_idle = !forward_q && !reg_ack;
  assign accept    = host_idle && host_req_q && host_open && !ack_seen;

  // Hold the taken request for the core
  // No reset on purpose: a request already forwarded must reach the core
  // unchanged even when the host side is reset under it.
  always_ff @(posedge host_clk) begin
    if (accept && ready_seen) begin
      hold_write <= host_write_q;
      hold_addr  <= host_addr_q;
      hold_wdata <= host_wdata_q;
    end
  end

  // Forward, answer and return to idle
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      forward_q <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else if (accept) begin
      if (ready_seen) begin
        forward_q <= 1'b1;
      end else begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
      end
    end else if (forward_q) begin
      if (!ready_seen) begin
        forward_q <= 1'b0;
        reg_ack   <= 1'b1;
        reg_err   <= 1'b1;
      end else if (ack_seen) begin
        forward_q <= 1'b0;
        reg_ack   <= 1'b1;
        reg_err   <= answer_err;
        reg_rdata <= answer_rdata;
      end
    end else if (reg_ack && !host_req_q) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Core domain

  logic       core_req;
  logic [3:0] wake_count;
  logic       core_open;
  logic       seen_low;
  logic       pending;
  logic       take;

  cubeb_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (forward_q),
    .q     (core_req)
  );

  // Count out the ready and open delays
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wake_count <= '0;
      core_ready <= 1'b0;
      core_open  <= 1'b0;
    end else begin
      if (!core_open)
        wake_count <= wake_count + 1'b1;
      if (wake_count == READY_CYCLES - 4'd1)
        core_ready <= 1'b1;
      if (wake_count == OPEN_CYCLES - 4'd1)
        core_open <= 1'b1;
    end
  end

  assign take = seen_low && core_req && !pending && !core_ack;

  // Track the handshake
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_low <= 1'b0;
      pending  <= 1'b0;
      creq     <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      creq <= take;

      if (take)
        seen_low <= 1'b0;
      else if (core_open && !core_req)
        seen_low <= 1'b1;

      if (take)
        pending <= 1'b1;
      else if (cack)
        pending <= 1'b0;

      if (pending && cack)
        core_ack <= 1'b1;
      else if (!core_req)
        core_ack <= 1'b0;
    end
  end

  // Take the request from the hold registers
  always_ff @(posedge core_clk) begin
    if (take) begin
      creq_write <= hold_write;
      creq_addr  <= hold_addr;
      creq_wdata <= hold_wdata;
    end
  end

  // Keep the answer until the next one
  // No reset, so that a core reset cannot change the answer while the host
  // side samples it.
  always_ff @(posedge core_clk) begin
    if (pending && cack) begin
      answer_err   <= cack_err;
      answer_rdata <= cack_rdata;
    end
  end

endmodule
