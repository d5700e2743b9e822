module tsa_csr #(
  parameter int FRAME = 256
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        init_done,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        enable,
  output logic        commit_request,
  output logic        abort_request,
  input  logic        settled,
  input  logic        intake_empty,
  input  logic        commit_waiting,
  input  logic        commit_copying,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic        pair_write,
  output logic [9:0]  pair_index,
  output logic [7:0]  pair_wdata,
  input  logic        pair_done,
  input  logic [15:0] pair_rdata,
  input  logic        ev_direct,
  input  logic        ev_swap,
  input  logic        ev_hop,
  input  logic        ev_walk,
  input  logic        ev_release,
  input  logic        ev_blocked,
  input  logic        ev_round_end
);

  localparam logic [11:0] ADDR_CONTROL = 12'h400;
  localparam logic [11:0] ADDR_STATUS = 12'h401;
  localparam logic [11:0] ADDR_BLOCKED = 12'h402;
  localparam logic [11:0] ADDR_COUNTER = 12'h403;
  localparam logic [11:0] ADDR_INFO = 12'h409;
  localparam int COUNTERS = 6;

  logic                pair_access;
  logic                register_access;
  logic                register_write;
  logic                pair_busy;
  logic                status_settled;
  logic [10:0]         blocked_round;
  logic [10:0]         blocked_last;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         register_rdata;
  logic                register_mapped;

  assign pair_access = access_addr[11:10] == 2'b00;
  assign register_access = access_valid && !pair_access;
  assign register_write = register_access && access_write;
  assign status_settled = settled && intake_empty;

  // pair port
  assign pair_write = access_write;
  assign pair_index = access_addr[9:0];
  assign pair_wdata = access_wdata[7:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pair_valid <= 1'b0;
      pair_busy <= 1'b0;
    end else begin
      if (access_valid && pair_access) begin
        pair_valid <= 1'b1;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
      if (access_valid && pair_access) begin
        pair_busy <= 1'b1;
      end else if (pair_done) begin
        pair_busy <= 1'b0;
      end
    end
  end

  // control register and commit pulses
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable <= 1'b0;
      commit_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      commit_request <= 1'b0;
      abort_request <= 1'b0;
      if (register_write && access_addr == ADDR_CONTROL) begin
        enable <= access_wdata[0];
        commit_request <= access_wdata[1];
        abort_request <= access_wdata[2];
      end
    end
  end

  // blocked pairs of the last complete round
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      blocked_round <= '0;
      blocked_last <= '0;
    end else if (ev_round_end) begin
      blocked_round <= '0;
      blocked_last <= blocked_round + 11'(ev_blocked);
    end else if (ev_blocked) begin
      blocked_round <= blocked_round + 11'd1;
    end
  end

  // event counters
  assign counter_event = {
    enable && !status_settled,
    ev_release,
    ev_walk,
    ev_hop,
    ev_swap,
    ev_direct
  };

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign counter_clear[k] = register_write && access_addr == ADDR_COUNTER + 12'(k);

    always_ff @(posedge clk) begin
      if (!srst_n || counter_clear[k]) begin
        counter[k] <= '0;
      end else if (counter_event[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // register read
  always_comb begin
    register_mapped = 1'b1;
    register_rdata = '0;
    case (access_addr)
      ADDR_CONTROL: register_rdata = {31'd0, enable};
      ADDR_STATUS: register_rdata = {28'd0, commit_copying, commit_waiting, init_done, status_settled};
      ADDR_BLOCKED: register_rdata = {21'd0, blocked_last};
      ADDR_COUNTER: register_rdata = counter[0];
      ADDR_COUNTER + 12'd1: register_rdata = counter[1];
      ADDR_COUNTER + 12'd2: register_rdata = counter[2];
      ADDR_COUNTER + 12'd3: register_rdata = counter[3];
      ADDR_COUNTER + 12'd4: register_rdata = counter[4];
      ADDR_COUNTER + 12'd5: register_rdata = counter[5];
      ADDR_INFO: register_rdata = {23'd0, 9'(FRAME)};
      default: register_mapped = 1'b0;
    endcase
  end

  // completion
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_access || (pair_busy && pair_done);
    end
  end

  // The result has no reset because the register port samples it across the
  // clock boundary and it must stay as the access left it.
  always_ff @(posedge clk) begin
    if (register_access) begin
      access_rdata <= register_rdata;
      access_error <= !register_mapped;
    end else if (pair_busy && pair_done) begin
      access_rdata <= {16'd0, pair_rdata};
      access_error <= 1'b0;
    end
  end

endmodule
