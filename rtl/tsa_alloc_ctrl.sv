module tsa_alloc_ctrl #(
  parameter int FRAME = 256,
  parameter int SLOT_W = $clog2(FRAME)
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              init_done,
  input  logic              enable,

  input  logic              op_valid,
  output logic              op_ready,
  input  logic [3:0]        op_pair,
  input  logic [4:0]        op_input,
  input  logic [4:0]        op_output,
  input  logic [15:0]       pair_short,
  output logic              op_blocked,
  output logic [3:0]        blocked_pair,
  output logic              idle,

  output logic              count_inc,
  output logic [3:0]        count_pair,

  output logic              fetch,
  output logic [4:0]        fetch_input,
  output logic [4:0]        fetch_output,
  output logic              take_direct,
  output logic              take_swap,
  output logic              toggle_start,
  output logic              toggle_input_side,
  output logic [4:0]        toggle_port,
  input  logic              found_common,
  input  logic              found_input_free,
  input  logic              found_output_free,
  input  logic [SLOT_W-1:0] slot,
  input  logic [SLOT_W-1:0] slot_a,
  input  logic [SLOT_W-1:0] slot_b,

  output logic              read_issue,
  output logic              read_into_b,
  output logic [SLOT_W-1:0] read_slot,
  output logic              write_issue,
  output logic              write_from_b,
  output logic [SLOT_W-1:0] write_slot,
  output logic [4:0]        edit_input,
  output logic [4:0]        edit_output,
  output logic              walk_start,
  output logic [4:0]        walk_output,
  input  logic              walk_end,
  input  logic              hop,
  input  logic              end_on_input,
  input  logic [4:0]        end_port,

  output logic              ev_direct,
  output logic              ev_swap,
  output logic              ev_hop,
  output logic              ev_walk
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    FILL,
    SEARCH,
    SWAP_READ_A,
    SWAP_READ_B,
    SWAP_CAPTURE_A,
    SWAP_CAPTURE_B,
    SWAP_WALK,
    SWAP_WRITE_A,
    SWAP_WRITE_B,
    SWAP_TOGGLE_DATA,
    SWAP_TOGGLE_FLIP
  } state_t;

  state_t            state;
  state_t            state_next;

  logic [3:0]        current_pair;
  logic [4:0]        current_input;
  logic [4:0]        current_output;
  logic              need_assign;
  logic              finishing;
  logic              blocked;
  logic              accept;
  logic              search_allowed;
  logic              pipe_busy;
  logic              swap_state;
  logic              end_on_input_held;
  logic [4:0]        end_port_held;

  // direct slot pipeline
  logic              search_valid;
  logic              read_valid;
  logic [SLOT_W-1:0] read_stage_slot;
  logic [4:0]        read_input;
  logic [4:0]        read_output;
  logic              capture_valid;
  logic [SLOT_W-1:0] capture_slot;
  logic [4:0]        capture_input;
  logic [4:0]        capture_output;
  logic              modify_valid;
  logic [SLOT_W-1:0] modify_slot;
  logic [4:0]        modify_input;
  logic [4:0]        modify_output;

  assign need_assign = enable && pair_short[current_pair];
  assign pipe_busy = search_valid || read_valid || capture_valid || modify_valid;

  // A search issues its read one cycle later and its write five cycles
  // later. Keeping searches off the cycles after a search or a capture keeps
  // reads and writes on opposite cycles.
  assign search_allowed = !search_valid && !capture_valid;

  // search step
  always_comb begin
    take_direct = 1'b0;
    take_swap = 1'b0;
    blocked = 1'b0;
    finishing = 1'b0;
    state_next = state;
    unique case (state)
      IDLE: begin
        state_next = IDLE;
      end
      FETCH: begin
        state_next = FILL;
      end
      FILL: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (!need_assign) begin
          finishing = 1'b1;
        end else if (found_common) begin
          take_direct = search_allowed;
        end else if (!found_input_free || !found_output_free) begin
          blocked = 1'b1;
        end else if (!pipe_busy) begin
          take_swap = 1'b1;
          state_next = SWAP_READ_A;
        end
      end
      SWAP_READ_A: begin
        state_next = SWAP_READ_B;
      end
      SWAP_READ_B: begin
        state_next = SWAP_CAPTURE_A;
      end
      SWAP_CAPTURE_A: begin
        state_next = SWAP_CAPTURE_B;
      end
      SWAP_CAPTURE_B: begin
        state_next = SWAP_WALK;
      end
      SWAP_WALK: begin
        if (walk_end) begin
          state_next = SWAP_WRITE_A;
        end
      end
      SWAP_WRITE_A: begin
        state_next = SWAP_WRITE_B;
      end
      SWAP_WRITE_B: begin
        state_next = SWAP_TOGGLE_DATA;
      end
      SWAP_TOGGLE_DATA: begin
        state_next = SWAP_TOGGLE_FLIP;
      end
      SWAP_TOGGLE_FLIP: begin
        state_next = SEARCH;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finishing || blocked) begin
      state_next = IDLE;
    end
    if (accept) begin
      state_next = FETCH;
    end
  end

  assign op_ready = init_done && ((state == IDLE) || finishing);
  assign accept = op_valid && op_ready;

  assign fetch = accept;
  assign fetch_input = op_input;
  assign fetch_output = op_output;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      current_pair <= '0;
      current_input <= '0;
      current_output <= '0;
      end_on_input_held <= 1'b0;
      end_port_held <= '0;
    end else begin
      state <= state_next;
      if (accept) begin
        current_pair <= op_pair;
        current_input <= op_input;
        current_output <= op_output;
      end
      if (state == SWAP_WALK && walk_end) begin
        end_on_input_held <= end_on_input;
        end_port_held <= end_port;
      end
    end
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      search_valid <= 1'b0;
      read_valid <= 1'b0;
      read_stage_slot <= '0;
      read_input <= '0;
      read_output <= '0;
      capture_valid <= 1'b0;
      capture_slot <= '0;
      capture_input <= '0;
      capture_output <= '0;
      modify_valid <= 1'b0;
      modify_slot <= '0;
      modify_input <= '0;
      modify_output <= '0;
    end else begin
      search_valid <= take_direct;
      read_valid <= search_valid;
      read_stage_slot <= slot;
      read_input <= current_input;
      read_output <= current_output;
      capture_valid <= read_valid;
      capture_slot <= read_stage_slot;
      capture_input <= read_input;
      capture_output <= read_output;
      modify_valid <= capture_valid;
      modify_slot <= capture_slot;
      modify_input <= capture_input;
      modify_output <= capture_output;
    end
  end

  assign swap_state = state inside {SWAP_READ_A, SWAP_READ_B, SWAP_CAPTURE_A, SWAP_CAPTURE_B, SWAP_WALK, SWAP_WRITE_A, SWAP_WRITE_B, SWAP_TOGGLE_DATA, SWAP_TOGGLE_FLIP};

  // view row accesses
  always_comb begin
    read_issue = search_valid || (state == SWAP_READ_A) || (state == SWAP_READ_B);
    read_into_b = (state == SWAP_READ_B);
    read_slot = slot;
    if (state == SWAP_READ_A) begin
      read_slot = slot_a;
    end
    if (state == SWAP_READ_B) begin
      read_slot = slot_b;
    end
  end

  always_comb begin
    write_issue = modify_valid || (state == SWAP_WRITE_A) || (state == SWAP_WRITE_B);
    write_from_b = (state == SWAP_WRITE_B);
    write_slot = modify_slot;
    edit_input = modify_input;
    edit_output = modify_output;
    if (swap_state) begin
      write_slot = (state == SWAP_WRITE_B) ? slot_b : slot_a;
      edit_input = current_input;
      edit_output = current_output;
    end
  end

  assign walk_start = (state == SWAP_CAPTURE_B);
  assign walk_output = current_output;

  assign toggle_start = (state == SWAP_WRITE_A);
  assign toggle_input_side = end_on_input_held;
  assign toggle_port = end_port_held;

  assign count_inc = take_direct || take_swap;
  assign count_pair = current_pair;

  assign idle = (state == IDLE) && !pipe_busy;

  // events and blocked result
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_blocked <= 1'b0;
      blocked_pair <= '0;
      ev_direct <= 1'b0;
      ev_swap <= 1'b0;
      ev_hop <= 1'b0;
      ev_walk <= 1'b0;
    end else begin
      op_blocked <= blocked;
      blocked_pair <= current_pair;
      ev_direct <= take_direct;
      ev_swap <= take_swap;
      ev_hop <= (state == SWAP_WALK) && hop;
      ev_walk <= swap_state;
    end
  end

  // slot table hazards
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!(search_valid && read_valid && slot == read_stage_slot))
        else $error("slot read while its write is in flight");
      assert (!(search_valid && capture_valid && slot == capture_slot))
        else $error("slot read while its write is in flight");
      assert (!(search_valid && modify_valid && slot == modify_slot))
        else $error("slot read while its write is in flight");
      assert (!((state == SWAP_READ_A) && (read_valid || capture_valid || modify_valid)))
        else $error("path swap started with slot writes in flight");
    end
  end

endmodule
