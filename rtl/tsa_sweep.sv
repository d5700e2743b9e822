module tsa_sweep #(
  parameter int FRAME = 256,
  parameter int SLOT_W = $clog2(FRAME),
  parameter int TURN_ROWS = 16
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              init_done,
  input  logic              enable,
  input  logic              pause_req,

  input  logic              req_ce,
  input  logic              req_we,
  input  logic [5:0]        req_addr,
  input  logic [255:0]      req_wdata,

  input  logic              open_over,
  input  logic              word_closed,
  input  logic              engine_idle,
  output logic              sweep_needed,
  output logic              sweep_idle,
  output logic              mask_pending,
  output logic              scanner_turn,
  output logic              at_rest,

  output logic              invalidate,

  output logic              view_read,
  output logic              view_write,
  output logic [SLOT_W-1:0] view_slot,
  output logic [31:0]       in_clear,
  output logic [31:0]       out_clear,
  input  logic [191:0]      row_in,
  input  logic [191:0]      row_out,

  output logic              busy_issue,
  output logic [4:0]        busy_input,
  output logic [4:0]        busy_output,

  output logic              count_valid,
  input  logic              count_ready,
  output logic [4:0]        count_input,
  output logic [4:0]        count_output,
  input  logic              count_in_flight,

  output logic              ev_release
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    READ,
    CAPTURE,
    LOOKUP,
    CLEAR,
    RELEASE,
    DRAIN
  } state_t;

  state_t            state;
  logic [1023:0]     over_mask;
  logic [15:0]       word_over;
  logic              over_any;
  logic              capture_wait;
  logic [31:0]       in_hit;
  logic [31:0]       pending;
  logic [31:0]       pick;
  logic [4:0]        pick_input;
  logic [4:0]        pick_output;
  logic [3:0]        issue_history;
  logic              issue_allowed;
  logic              quiet;
  logic [SLOT_W-1:0] next_slot;
  logic [$clog2(TURN_ROWS+1)-1:0] turn_rows;
  logic              turn_over;

  // over mask, loaded from every word written to the request memory
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_over[k] = req_wdata[16*k+8 +: 8] > req_wdata[16*k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      over_mask <= '0;
    end else if (req_ce && req_we) begin
      for (int w = 0; w < 64; w++) begin
        if (req_addr == 6'(w)) begin
          over_mask[16*w +: 16] <= word_over;
        end
      end
    end
  end

  assign over_any = |over_mask;
  assign mask_pending = req_ce && req_we;
  assign sweep_needed = over_any || open_over;
  assign sweep_idle = (state == IDLE);
  assign at_rest = (state == IDLE) || (state == READ);

  // row lookup
  // Bit 32i + j of the mask is pair (i, j). Each field is compared with
  // every output number so that the mask is read by constant indices.
  always_comb begin
    in_hit = '0;
    for (int v = 0; v < 32; v++) begin
      for (int u = 0; u < 32; u++) begin
        if (row_in[6*v+5] && row_in[6*v +: 5] == 5'(u) && over_mask[32*v + u]) begin
          in_hit[v] = 1'b1;
        end
      end
    end
  end

  // The out-view fields to clear are those whose input is a hit. The hit
  // vector goes to every output field, which routes far better than sending
  // each hit to the field of its output.
  always_comb begin
    out_clear = '0;
    for (int u = 0; u < 32; u++) begin
      for (int v = 0; v < 32; v++) begin
        if (row_out[6*u+5] && row_out[6*u +: 5] == 5'(v) && pending[v]) begin
          out_clear[u] = 1'b1;
        end
      end
    end
  end

  assign in_clear = pending;

  // lowest pending hit
  assign pick = pending & (~pending + 32'd1);

  always_comb begin
    pick_input = '0;
    pick_output = '0;
    for (int v = 0; v < 32; v++) begin
      if (pick[v]) begin
        pick_input = pick_input | 5'(v);
        pick_output = pick_output | row_in[6*v +: 5];
      end
    end
  end

  // A busy read-modify-write reads one cycle after its issue and writes four
  // cycles after it. Issues one and three cycles apart would meet on a port.
  assign issue_allowed = !issue_history[0] && !issue_history[2];
  assign count_valid = ((state == CLEAR) || (state == RELEASE)) && (pending != '0) && issue_allowed;
  assign count_input = pick_input;
  assign count_output = pick_output;
  assign busy_issue = count_valid && count_ready;
  assign busy_input = pick_input;
  assign busy_output = pick_output;

  assign quiet = (issue_history == '0) && !count_in_flight && !mask_pending;
  assign turn_over = (turn_rows == $bits(turn_rows)'(TURN_ROWS));
  assign next_slot = (view_slot == SLOT_W'(FRAME - 1)) ? '0 : view_slot + 1'b1;

  assign invalidate = (state == START);
  assign view_read = (state == READ) && sweep_needed && !turn_over && enable && !pause_req;
  assign view_write = (state == CLEAR);

  // A turn of the sweep covers a few rows, and the scanner then serves one
  // word before the next turn, so that short pairs are not held back for as
  // long as targets keep falling.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      view_slot <= '0;
      capture_wait <= 1'b0;
      pending <= '0;
      issue_history <= '0;
      turn_rows <= '0;
      scanner_turn <= 1'b0;
      ev_release <= 1'b0;
    end else begin
      issue_history <= {issue_history[2:0], busy_issue};
      ev_release <= busy_issue;
      if (busy_issue) begin
        pending <= pending & ~pick;
      end
      if (word_closed) begin
        scanner_turn <= 1'b0;
      end
      unique case (state)
        IDLE: begin
          if (init_done && enable && !pause_req && sweep_needed && engine_idle && !scanner_turn) begin
            state <= START;
          end
        end
        START: begin
          state <= READ;
          turn_rows <= '0;
        end
        READ: begin
          if (view_read) begin
            state <= CAPTURE;
            capture_wait <= 1'b1;
          end else if (!sweep_needed && quiet) begin
            state <= IDLE;
          end else if (turn_over) begin
            state <= IDLE;
            scanner_turn <= 1'b1;
          end
        end
        CAPTURE: begin
          capture_wait <= 1'b0;
          if (!capture_wait) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          // The lookup waits for a write of the request memory to reach the mask.
          if (!mask_pending) begin
            pending <= in_hit;
            if (in_hit != '0) begin
              state <= CLEAR;
            end else begin
              state <= READ;
              view_slot <= next_slot;
              turn_rows <= turn_rows + 1'b1;
            end
          end
        end
        CLEAR: begin
          if (busy_issue && ((pending & ~pick) == '0)) begin
            state <= DRAIN;
          end else begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (busy_issue && ((pending & ~pick) == '0)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (quiet) begin
            state <= READ;
            view_slot <= next_slot;
            turn_rows <= turn_rows + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
