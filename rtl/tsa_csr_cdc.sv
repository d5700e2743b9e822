module tsa_csr_cdc (
  input  logic        csr_clk,
  input  logic        csr_srst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        srst_n,
  input  logic        init_done,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    PORT_WAIT,
    PORT_IDLE,
    PORT_BUSY
  } port_state_t;

  port_state_t port_state;
  logic [1:0]  port_settle;
  logic        request_level;
  logic        port_accept;
  logic        ack_pulse;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        ready_sync;
  logic        request_sync;
  logic        request_seen_low;
  logic        core_busy;
  logic        ack_level;
  logic        core_start;

  // register port side

  tsa_sync #(
    .WIDTH(2)
  ) u_port_sync (
    .clk   (csr_clk),
    .srst_n(csr_srst_n),
    .d     ({ack_level, init_done}),
    .q     ({ack_sync, ready_sync})
  );

  // The synchronised levels read 0 for two cycles after a port reset. The
  // port waits that long, then for the acknowledge to be low, so a stale
  // acknowledge or core state is never taken for the new access.
  assign port_accept = port_state == PORT_IDLE && csr_req && ready_sync;

  always_ff @(posedge csr_clk) begin
    if (!csr_srst_n) begin
      port_state <= PORT_WAIT;
      port_settle <= '0;
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      csr_err <= 1'b0;
      csr_rdata <= '0;
    end else begin
      port_settle <= {port_settle[0], 1'b1};
      ack_pulse <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (port_accept) begin
            port_state <= PORT_BUSY;
            request_level <= 1'b1;
          end else if (csr_req) begin
            port_state <= PORT_WAIT;
            ack_pulse <= 1'b1;
            csr_err <= 1'b1;
            csr_rdata <= '0;
          end
        end
        PORT_BUSY: begin
          if (ack_sync) begin
            port_state <= PORT_WAIT;
            request_level <= 1'b0;
            ack_pulse <= 1'b1;
            csr_err <= access_error;
            csr_rdata <= access_rdata;
          end else if (!ready_sync) begin
            port_state <= PORT_WAIT;
            request_level <= 1'b0;
            ack_pulse <= 1'b1;
            csr_err <= 1'b1;
            csr_rdata <= '0;
          end
        end
        default: begin
          if (port_settle[1] && !ack_sync) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The hold registers have no reset and keep the access while the request
  // level is high, for the core to capture.
  always_ff @(posedge csr_clk) begin
    if (port_accept) begin
      hold_write <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // The acknowledge falls in the cycle in which csr_rst_n is asserted, so no
  // access completes at the next edge.
  assign csr_ack = ack_pulse && csr_srst_n;

  // core side

  tsa_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk   (clk),
    .srst_n(srst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // An access starts only on a request that rose after the core saw it low
  // with init done. A request that falls during the access gets no
  // acknowledge, and a later rise is a new access.
  assign core_start = init_done && request_seen_low && request_sync && !core_busy && !ack_level;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_seen_low <= 1'b0;
      core_busy <= 1'b0;
      ack_level <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= core_start;
      if (core_start) begin
        request_seen_low <= 1'b0;
      end else if (init_done && !request_sync) begin
        request_seen_low <= 1'b1;
      end
      if (core_start) begin
        core_busy <= 1'b1;
      end else if (access_done) begin
        core_busy <= 1'b0;
      end
      if (access_done && request_sync && !request_seen_low) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
      if (core_start) begin
        access_write <= hold_write;
        access_addr <= hold_addr;
        access_wdata <= hold_wdata;
      end
    end
  end

endmodule
