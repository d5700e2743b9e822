module tsa_req_table (
  input  logic          clk,
  input  logic          srst_n,
  input  logic          init_done,
  input  logic          scan_en,

  input  logic          upd_valid,
  output logic          upd_ready,
  input  logic [1:0]    upd_op,
  input  logic [4:0]    upd_input,
  input  logic [4:0]    upd_output,
  input  logic [7:0]    upd_value,

  input  logic          pair_valid,
  output logic          pair_ready,
  input  logic          pair_write,
  input  logic [9:0]    pair_index,
  input  logic [7:0]    pair_wdata,
  output logic          pair_done,
  output logic [15:0]   pair_rdata,

  input  logic          load_request,
  input  logic [5:0]    load_word,
  output logic          load_grant,
  input  logic          close_request,
  output logic          close_grant,
  output logic          open_valid,
  output logic [5:0]    open_index,
  output logic [255:0]  open_word,
  output logic          target_changed,
  output logic          write_pending,

  input  logic          count_inc,
  input  logic [3:0]    count_pair,

  input  logic          release_valid,
  output logic          release_ready,
  input  logic [4:0]    release_input,
  input  logic [4:0]    release_output,
  output logic          release_in_flight,

  output logic          req_ce,
  output logic          req_we,
  output logic [5:0]    req_addr,
  output logic [255:0]  req_wdata,
  input  logic [255:0]  req_rdata
);

  localparam logic [1:0] OP_SET = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_SUBTRACT = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  function automatic logic [7:0] updated_target(input logic [1:0] op, input logic [7:0] target, input logic [7:0] value);
    logic [8:0] sum;
    sum = {1'b0, target} + {1'b0, value};
    unique case (op)
      OP_SET: updated_target = value;
      OP_ADD: updated_target = sum[8] ? 8'd255 : sum[7:0];
      OP_SUBTRACT: updated_target = (target < value) ? 8'd0 : target - value;
      default: updated_target = target;
    endcase
  endfunction

  logic          loading;
  logic          load_presented;
  logic          load_data;
  logic          dirty;
  logic [255:0]  open_word_targets;
  logic [255:0]  open_word_next;
  logic          open_enable;
  logic          open_clk;

  logic          pair_pending;
  logic          pair_pending_write;
  logic [9:0]    pair_pending_index;
  logic [7:0]    pair_pending_wdata;
  logic [5:0]    pair_word;
  logic [3:0]    pair_slot;
  logic [5:0]    upd_word;
  logic [3:0]    upd_slot;

  // read-modify-write stages
  logic          present_valid;
  logic [5:0]    present_word;
  logic [3:0]    present_slot;
  logic [1:0]    present_op;
  logic [7:0]    present_value;
  logic          present_read_only;
  logic          present_from_pair;
  logic          present_release;
  logic          data_valid;
  logic [5:0]    data_word;
  logic [3:0]    data_slot;
  logic [1:0]    data_op;
  logic [7:0]    data_value;
  logic          data_read_only;
  logic          data_from_pair;
  logic          data_release;
  logic          modify_valid;
  logic [5:0]    modify_word;
  logic [3:0]    modify_slot;
  logic [1:0]    modify_op;
  logic [7:0]    modify_value;
  logic          modify_read_only;
  logic          modify_from_pair;
  logic          modify_release;
  logic [255:0]  read_word;
  logic [15:0]   modify_field;
  logic [15:0]   open_field;
  logic [255:0]  modify_result;
  logic          pair_in_flight;

  logic          load_word_in_flight;
  logic          pair_word_blocked;
  logic          upd_word_blocked;
  logic          write_due;
  logic          close_needs_port;
  logic          close_write;
  logic          port_taken;
  logic          pair_open;
  logic          pair_open_write;
  logic          pair_start;
  logic          upd_change;
  logic          upd_open;
  logic          upd_start;
  logic          upd_accept;
  logic [5:0]    release_word;
  logic          release_word_blocked;
  logic          release_start;

  assign pair_word = pair_pending_index[9:4];
  assign pair_slot = pair_pending_index[3:0];
  assign upd_word = {upd_input, upd_output[4]};
  assign upd_slot = upd_output[3:0];
  assign release_word = {release_input, release_output[4]};

  // A read-modify-write must not overlap another one on the same word, and
  // must not start on a word that the scanner is loading or about to load.
  assign load_word_in_flight = (present_valid && present_word == load_word) || (data_valid && data_word == load_word) || (modify_valid && modify_word == load_word);
  assign pair_word_blocked = (present_valid && present_word == pair_word) || (data_valid && data_word == pair_word) || (modify_valid && modify_word == pair_word) || (loading && open_index == pair_word) || (load_request && load_word == pair_word);
  assign release_word_blocked = (present_valid && present_word == release_word) || (data_valid && data_word == release_word) || (modify_valid && modify_word == release_word);
  assign upd_word_blocked = (present_valid && present_word == upd_word) || (data_valid && data_word == upd_word) || (modify_valid && modify_word == upd_word) || (loading && open_index == upd_word) || (load_request && load_word == upd_word);

  // port arbitration
  assign write_due = modify_valid && !modify_read_only;
  assign pair_open = pair_pending && open_valid && (open_index == pair_word);
  assign pair_open_write = pair_open && pair_pending_write;
  assign upd_change = upd_valid && (upd_op != OP_NONE);
  assign upd_open = upd_change && open_valid && (open_index == upd_word) && !pair_open_write;
  assign close_needs_port = dirty || pair_open_write || upd_open;
  assign close_grant = close_request && (!close_needs_port || !write_due);
  assign close_write = close_grant && close_needs_port;
  assign load_grant = load_request && !write_due && !close_write && !load_word_in_flight;
  assign port_taken = write_due || close_write || load_grant;

  // Count writes of the release sweep go first. The sweep runs only while no
  // word is open, so they never meet the open word.
  assign release_ready = init_done && !port_taken && !release_word_blocked;
  assign release_start = release_valid && release_ready;
  assign pair_start = pair_pending && !pair_open && !port_taken && !release_start && !pair_word_blocked && !(open_valid && open_index == pair_word);
  assign upd_start = upd_change && !(open_valid && open_index == upd_word) && !port_taken && !release_start && !pair_start && !upd_word_blocked;
  assign upd_ready = init_done && (!upd_valid || !upd_change || upd_open || upd_start);
  assign upd_accept = upd_valid && upd_ready;

  assign release_in_flight = (present_valid && present_release) || (data_valid && data_release) || (modify_valid && modify_release);
  assign pair_in_flight = (present_valid && present_from_pair) || (data_valid && data_from_pair) || (modify_valid && modify_from_pair);
  assign pair_ready = init_done && !pair_pending && !pair_in_flight;

  assign target_changed = (upd_accept && upd_change) || pair_open_write || (pair_start && pair_pending_write);

  // open word updates
  always_comb begin
    open_word_targets = open_word;
    for (int k = 0; k < 16; k++) begin
      if (pair_open_write && pair_slot == 4'(k)) begin
        open_word_targets[16*k +: 8] = pair_pending_wdata;
      end else if (upd_open && upd_accept && upd_slot == 4'(k)) begin
        open_word_targets[16*k +: 8] = updated_target(upd_op, open_word[16*k +: 8], upd_value);
      end
    end
  end

  always_comb begin
    open_word_next = open_word_targets;
    for (int k = 0; k < 16; k++) begin
      if (count_inc && count_pair == 4'(k)) begin
        open_word_next[16*k+8 +: 8] = open_word[16*k+8 +: 8] + 8'd1;
      end
    end
    if (load_data) begin
      open_word_next = req_rdata;
    end
  end

  assign open_enable = load_data || pair_open_write || (upd_open && upd_accept) || count_inc;

  tsa_icg u_open_icg (
    .clk         (clk),
    .enable      (open_enable),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_word <= open_word_next;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      open_valid <= 1'b0;
      open_index <= '0;
      loading <= 1'b0;
      load_presented <= 1'b0;
      load_data <= 1'b0;
      dirty <= 1'b0;
    end else begin
      load_presented <= load_grant;
      load_data <= load_presented;
      if (load_grant) begin
        open_index <= load_word;
        loading <= 1'b1;
      end
      if (load_data) begin
        loading <= 1'b0;
        open_valid <= 1'b1;
        dirty <= 1'b0;
      end else if (close_grant) begin
        open_valid <= 1'b0;
        dirty <= 1'b0;
      end else if (open_enable) begin
        dirty <= 1'b1;
      end
    end
  end

  // held register port access
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pair_pending <= 1'b0;
      pair_pending_write <= 1'b0;
      pair_pending_index <= '0;
      pair_pending_wdata <= '0;
    end else begin
      if (pair_valid && pair_ready) begin
        pair_pending <= 1'b1;
        pair_pending_write <= pair_write;
        pair_pending_index <= pair_index;
        pair_pending_wdata <= pair_wdata;
      end else if (pair_open || pair_start) begin
        pair_pending <= 1'b0;
      end
    end
  end

  // read-modify-write pipeline
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      present_valid <= 1'b0;
      present_word <= '0;
      present_slot <= '0;
      present_op <= '0;
      present_value <= '0;
      present_read_only <= 1'b0;
      present_from_pair <= 1'b0;
      present_release <= 1'b0;
      data_valid <= 1'b0;
      data_word <= '0;
      data_slot <= '0;
      data_op <= '0;
      data_value <= '0;
      data_read_only <= 1'b0;
      data_from_pair <= 1'b0;
      data_release <= 1'b0;
      modify_valid <= 1'b0;
      modify_word <= '0;
      modify_slot <= '0;
      modify_op <= '0;
      modify_value <= '0;
      modify_read_only <= 1'b0;
      modify_from_pair <= 1'b0;
      modify_release <= 1'b0;
    end else begin
      present_valid <= release_start || pair_start || (upd_start && upd_accept);
      present_release <= release_start;
      if (release_start) begin
        present_word <= release_word;
        present_slot <= release_output[3:0];
        present_op <= OP_NONE;
        present_value <= '0;
        present_read_only <= 1'b0;
        present_from_pair <= 1'b0;
      end else if (pair_start) begin
        present_word <= pair_word;
        present_slot <= pair_slot;
        present_op <= OP_SET;
        present_value <= pair_pending_wdata;
        present_read_only <= !pair_pending_write;
        present_from_pair <= 1'b1;
      end else begin
        present_word <= upd_word;
        present_slot <= upd_slot;
        present_op <= upd_op;
        present_value <= upd_value;
        present_read_only <= 1'b0;
        present_from_pair <= 1'b0;
      end
      data_valid <= present_valid;
      data_word <= present_word;
      data_slot <= present_slot;
      data_op <= present_op;
      data_value <= present_value;
      data_read_only <= present_read_only;
      data_from_pair <= present_from_pair;
      data_release <= present_release;
      modify_valid <= data_valid;
      modify_word <= data_word;
      modify_slot <= data_slot;
      modify_op <= data_op;
      modify_value <= data_value;
      modify_read_only <= data_read_only;
      modify_from_pair <= data_from_pair;
      modify_release <= data_release;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      read_word <= req_rdata;
    end
  end

  // The fields are picked by constant slices. A variable part-select here was
  // read as pair 0 by a synthesis front end, unlike the simulator.
  always_comb begin
    modify_field = '0;
    open_field = '0;
    for (int k = 0; k < 16; k++) begin
      if (modify_slot == 4'(k)) begin
        modify_field = read_word[16*k +: 16];
      end
      if (pair_slot == 4'(k)) begin
        open_field = open_word[16*k +: 16];
      end
    end
  end

  always_comb begin
    modify_result = read_word;
    for (int k = 0; k < 16; k++) begin
      if (modify_slot == 4'(k) && modify_release) begin
        modify_result[16*k+8 +: 8] = read_word[16*k+8 +: 8] - 8'd1;
      end else if (modify_slot == 4'(k)) begin
        modify_result[16*k +: 8] = updated_target(modify_op, read_word[16*k +: 8], modify_value);
      end
    end
  end

  // request memory port
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
      req_addr <= '0;
    end else begin
      req_ce <= write_due || close_write || load_grant || release_start || pair_start || (upd_start && upd_accept);
      req_we <= write_due || close_write;
      if (write_due) begin
        req_addr <= modify_word;
      end else if (close_write) begin
        req_addr <= open_index;
      end else if (load_grant) begin
        req_addr <= load_word;
      end else if (release_start) begin
        req_addr <= release_word;
      end else if (pair_start) begin
        req_addr <= pair_word;
      end else if (upd_start) begin
        req_addr <= upd_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      req_wdata <= modify_result;
    end else if (close_write) begin
      req_wdata <= open_word_targets;
    end
  end

  // register port result
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pair_done <= 1'b0;
      pair_rdata <= '0;
    end else begin
      pair_done <= pair_open || (modify_valid && modify_from_pair);
      if (pair_open) begin
        pair_rdata <= open_field;
      end else if (modify_valid && modify_from_pair) begin
        pair_rdata <= modify_field;
      end
    end
  end

  assign write_pending = (pair_pending && pair_pending_write) || (present_valid && !present_read_only) || (data_valid && !data_read_only) || write_due;

  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!(load_grant && open_valid && !close_grant))
        else $error("request word loaded while another is open");
      assert (!(write_due && (close_write || load_grant || release_start || pair_start || upd_start)))
        else $error("request port taken twice");
      assert (!(close_request && count_inc))
        else $error("count changed while its word is closed");
      assert (!(release_start && (open_valid || loading)))
        else $error("count released while a word is open");
      assert (!(modify_valid && modify_release && modify_field[15:8] == 8'd0))
        else $error("count released below zero");
    end
  end

endmodule
