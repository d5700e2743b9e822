module check (
  input  logic clk,
  input  logic srst_n,
  input  logic init_done,
  input  logic enable,
  input  logic pause_req,
  input  logic sweep_needed,
  input  logic sweep_idle,
  input  logic mask_pending,
  input  logic scanner_turn,
  input  logic release_event,
  input  logic open_valid,
  input  logic [5:0] open_index,
  input  logic [255:0] open_word,
  input  logic load_grant,
  input  logic close_grant,
  input  logic target_changed,
  input  logic [31:0] input_full,
  input  logic [31:0] output_full,
  input  logic cached_input_valid,
  input  logic [4:0] cached_input,
  input  logic cached_input_full,
  input  logic found_common,
  input  logic found_input_free,
  input  logic found_output_free,
  input  logic [7:0] slot,
  input  logic [7:0] slot_a,
  input  logic [7:0] slot_b,
  input  logic walk_end,
  input  logic hop,
  input  logic end_on_input,
  input  logic [4:0] end_port
);

  logic op_valid_design;
  logic op_ready_design;
  logic [3:0] op_pair_design;
  logic [4:0] op_input_design;
  logic [4:0] op_output_design;
  logic op_blocked_design;
  logic [3:0] blocked_pair_design;
  logic count_inc_design;
  logic [3:0] count_pair_design;
  logic load_request_design;
  logic [5:0] load_word_design;
  logic close_request_design;
  logic [15:0] pair_short_design;
  logic open_over_design;
  logic parked_design;
  logic settled_state_design;
  logic ev_blocked_design;
  logic ev_round_end_design;
  logic idle_design;
  logic fetch_design;
  logic [4:0] fetch_input_design;
  logic [4:0] fetch_output_design;
  logic take_direct_design;
  logic take_swap_design;
  logic toggle_start_design;
  logic toggle_input_side_design;
  logic [4:0] toggle_port_design;
  logic read_issue_design;
  logic read_into_b_design;
  logic [7:0] read_slot_design;
  logic write_issue_design;
  logic write_from_b_design;
  logic [7:0] write_slot_design;
  logic [4:0] edit_input_design;
  logic [4:0] edit_output_design;
  logic walk_start_design;
  logic [4:0] walk_output_design;
  logic ev_direct_design;
  logic ev_swap_design;
  logic ev_hop_design;
  logic ev_walk_design;
  logic op_valid_mutant;
  logic op_ready_mutant;
  logic [3:0] op_pair_mutant;
  logic [4:0] op_input_mutant;
  logic [4:0] op_output_mutant;
  logic op_blocked_mutant;
  logic [3:0] blocked_pair_mutant;
  logic count_inc_mutant;
  logic [3:0] count_pair_mutant;
  logic load_request_mutant;
  logic [5:0] load_word_mutant;
  logic close_request_mutant;
  logic [15:0] pair_short_mutant;
  logic open_over_mutant;
  logic parked_mutant;
  logic settled_state_mutant;
  logic ev_blocked_mutant;
  logic ev_round_end_mutant;
  logic idle_mutant;
  logic fetch_mutant;
  logic [4:0] fetch_input_mutant;
  logic [4:0] fetch_output_mutant;
  logic take_direct_mutant;
  logic take_swap_mutant;
  logic toggle_start_mutant;
  logic toggle_input_side_mutant;
  logic [4:0] toggle_port_mutant;
  logic read_issue_mutant;
  logic read_into_b_mutant;
  logic [7:0] read_slot_mutant;
  logic write_issue_mutant;
  logic write_from_b_mutant;
  logic [7:0] write_slot_mutant;
  logic [4:0] edit_input_mutant;
  logic [4:0] edit_output_mutant;
  logic walk_start_mutant;
  logic [4:0] walk_output_mutant;
  logic ev_direct_mutant;
  logic ev_swap_mutant;
  logic ev_hop_mutant;
  logic ev_walk_mutant;

  tsa_scanner u_scanner_design (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .pause_req (pause_req),
    .sweep_needed (sweep_needed),
    .sweep_idle (sweep_idle),
    .mask_pending (mask_pending),
    .scanner_turn (scanner_turn),
    .release_event (release_event),
    .open_valid (open_valid),
    .open_index (open_index),
    .open_word (open_word),
    .load_grant (load_grant),
    .close_grant (close_grant),
    .target_changed (target_changed),
    .input_full (input_full),
    .output_full (output_full),
    .cached_input_valid (cached_input_valid),
    .cached_input (cached_input),
    .cached_input_full (cached_input_full),
    .load_request (load_request_design),
    .load_word (load_word_design),
    .close_request (close_request_design),
    .op_valid (op_valid_design),
    .op_pair (op_pair_design),
    .op_input (op_input_design),
    .op_output (op_output_design),
    .pair_short (pair_short_design),
    .open_over (open_over_design),
    .parked (parked_design),
    .op_blocked (op_blocked_design),
    .blocked_pair (blocked_pair_design),
    .settled_state (settled_state_design),
    .ev_blocked (ev_blocked_design),
    .ev_round_end (ev_round_end_design),
    .op_ready (op_ready_design),
    .count_change (count_inc_design)
  );

  tsa_alloc_ctrl u_alloc_ctrl_design (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .found_common (found_common),
    .found_input_free (found_input_free),
    .found_output_free (found_output_free),
    .slot (slot),
    .slot_a (slot_a),
    .slot_b (slot_b),
    .walk_end (walk_end),
    .hop (hop),
    .end_on_input (end_on_input),
    .end_port (end_port),
    .op_valid (op_valid_design),
    .op_ready (op_ready_design),
    .op_pair (op_pair_design),
    .op_input (op_input_design),
    .op_output (op_output_design),
    .pair_short (pair_short_design),
    .op_blocked (op_blocked_design),
    .blocked_pair (blocked_pair_design),
    .idle (idle_design),
    .count_inc (count_inc_design),
    .count_pair (count_pair_design),
    .fetch (fetch_design),
    .fetch_input (fetch_input_design),
    .fetch_output (fetch_output_design),
    .take_direct (take_direct_design),
    .take_swap (take_swap_design),
    .toggle_start (toggle_start_design),
    .toggle_input_side (toggle_input_side_design),
    .toggle_port (toggle_port_design),
    .read_issue (read_issue_design),
    .read_into_b (read_into_b_design),
    .read_slot (read_slot_design),
    .write_issue (write_issue_design),
    .write_from_b (write_from_b_design),
    .write_slot (write_slot_design),
    .edit_input (edit_input_design),
    .edit_output (edit_output_design),
    .walk_start (walk_start_design),
    .walk_output (walk_output_design),
    .ev_direct (ev_direct_design),
    .ev_swap (ev_swap_design),
    .ev_hop (ev_hop_design),
    .ev_walk (ev_walk_design)
  );

  tsa_scanner_mutant u_scanner_mutant (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .pause_req (pause_req),
    .sweep_needed (sweep_needed),
    .sweep_idle (sweep_idle),
    .mask_pending (mask_pending),
    .scanner_turn (scanner_turn),
    .release_event (release_event),
    .open_valid (open_valid),
    .open_index (open_index),
    .open_word (open_word),
    .load_grant (load_grant),
    .close_grant (close_grant),
    .target_changed (target_changed),
    .input_full (input_full),
    .output_full (output_full),
    .cached_input_valid (cached_input_valid),
    .cached_input (cached_input),
    .cached_input_full (cached_input_full),
    .load_request (load_request_mutant),
    .load_word (load_word_mutant),
    .close_request (close_request_mutant),
    .op_valid (op_valid_mutant),
    .op_pair (op_pair_mutant),
    .op_input (op_input_mutant),
    .op_output (op_output_mutant),
    .pair_short (pair_short_mutant),
    .open_over (open_over_mutant),
    .parked (parked_mutant),
    .op_blocked (op_blocked_mutant),
    .blocked_pair (blocked_pair_mutant),
    .settled_state (settled_state_mutant),
    .ev_blocked (ev_blocked_mutant),
    .ev_round_end (ev_round_end_mutant),
    .op_ready (op_ready_mutant),
    .count_change (count_inc_mutant)
  );

  tsa_alloc_ctrl u_alloc_ctrl_mutant (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .found_common (found_common),
    .found_input_free (found_input_free),
    .found_output_free (found_output_free),
    .slot (slot),
    .slot_a (slot_a),
    .slot_b (slot_b),
    .walk_end (walk_end),
    .hop (hop),
    .end_on_input (end_on_input),
    .end_port (end_port),
    .op_valid (op_valid_mutant),
    .op_ready (op_ready_mutant),
    .op_pair (op_pair_mutant),
    .op_input (op_input_mutant),
    .op_output (op_output_mutant),
    .pair_short (pair_short_mutant),
    .op_blocked (op_blocked_mutant),
    .blocked_pair (blocked_pair_mutant),
    .idle (idle_mutant),
    .count_inc (count_inc_mutant),
    .count_pair (count_pair_mutant),
    .fetch (fetch_mutant),
    .fetch_input (fetch_input_mutant),
    .fetch_output (fetch_output_mutant),
    .take_direct (take_direct_mutant),
    .take_swap (take_swap_mutant),
    .toggle_start (toggle_start_mutant),
    .toggle_input_side (toggle_input_side_mutant),
    .toggle_port (toggle_port_mutant),
    .read_issue (read_issue_mutant),
    .read_into_b (read_into_b_mutant),
    .read_slot (read_slot_mutant),
    .write_issue (write_issue_mutant),
    .write_from_b (write_from_b_mutant),
    .write_slot (write_slot_mutant),
    .edit_input (edit_input_mutant),
    .edit_output (edit_output_mutant),
    .walk_start (walk_start_mutant),
    .walk_output (walk_output_mutant),
    .ev_direct (ev_direct_mutant),
    .ev_swap (ev_swap_mutant),
    .ev_hop (ev_hop_mutant),
    .ev_walk (ev_walk_mutant)
  );

  // both copies start from a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (!srst_n);
  end

  // The slot search reads the fetched output only in a fetch cycle, so it is compared there.
  always_comb begin
    if (reset_seen) begin
      assert (load_request_design == load_request_mutant);
      assert (load_word_design == load_word_mutant);
      assert (close_request_design == close_request_mutant);
      assert (pair_short_design == pair_short_mutant);
      assert (open_over_design == open_over_mutant);
      assert (parked_design == parked_mutant);
      assert (settled_state_design == settled_state_mutant);
      assert (ev_blocked_design == ev_blocked_mutant);
      assert (ev_round_end_design == ev_round_end_mutant);
      assert (idle_design == idle_mutant);
      assert (fetch_design == fetch_mutant);
      assert (fetch_input_design == fetch_input_mutant);
      assert (!fetch_design || fetch_output_design == fetch_output_mutant);
      assert (take_direct_design == take_direct_mutant);
      assert (take_swap_design == take_swap_mutant);
      assert (toggle_start_design == toggle_start_mutant);
      assert (toggle_input_side_design == toggle_input_side_mutant);
      assert (toggle_port_design == toggle_port_mutant);
      assert (read_issue_design == read_issue_mutant);
      assert (read_into_b_design == read_into_b_mutant);
      assert (read_slot_design == read_slot_mutant);
      assert (write_issue_design == write_issue_mutant);
      assert (write_from_b_design == write_from_b_mutant);
      assert (write_slot_design == write_slot_mutant);
      assert (edit_input_design == edit_input_mutant);
      assert (edit_output_design == edit_output_mutant);
      assert (walk_start_design == walk_start_mutant);
      assert (walk_output_design == walk_output_mutant);
      assert (ev_direct_design == ev_direct_mutant);
      assert (ev_swap_design == ev_swap_mutant);
      assert (ev_hop_design == ev_hop_mutant);
      assert (ev_walk_design == ev_walk_mutant);
      assert (count_inc_design == count_inc_mutant);
      assert (count_pair_design == count_pair_mutant);
    end
  end

endmodule
