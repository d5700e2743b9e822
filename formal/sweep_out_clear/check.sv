module check (
  input  logic clk,
  input  logic srst_n,
  input  logic init_done,
  input  logic enable,
  input  logic pause_req,
  input  logic req_ce,
  input  logic req_we,
  input  logic [5:0] req_addr,
  input  logic [255:0] req_wdata,
  input  logic open_over,
  input  logic word_closed,
  input  logic engine_idle,
  input  logic [191:0] row_in,
  input  logic [191:0] row_out,
  input  logic count_ready,
  input  logic count_in_flight
);

  logic sweep_needed_design;
  logic sweep_idle_design;
  logic mask_pending_design;
  logic scanner_turn_design;
  logic at_rest_design;
  logic invalidate_design;
  logic view_read_design;
  logic view_write_design;
  logic [7:0] view_slot_design;
  logic [31:0] in_clear_design;
  logic [31:0] out_clear_design;
  logic busy_issue_design;
  logic [4:0] busy_input_design;
  logic [4:0] busy_output_design;
  logic count_valid_design;
  logic [4:0] count_input_design;
  logic [4:0] count_output_design;
  logic ev_release_design;
  logic sweep_needed_mutant;
  logic sweep_idle_mutant;
  logic mask_pending_mutant;
  logic scanner_turn_mutant;
  logic at_rest_mutant;
  logic invalidate_mutant;
  logic view_read_mutant;
  logic view_write_mutant;
  logic [7:0] view_slot_mutant;
  logic [31:0] in_clear_mutant;
  logic [31:0] out_clear_mutant;
  logic busy_issue_mutant;
  logic [4:0] busy_input_mutant;
  logic [4:0] busy_output_mutant;
  logic count_valid_mutant;
  logic [4:0] count_input_mutant;
  logic [4:0] count_output_mutant;
  logic ev_release_mutant;
  logic [191:0] written_design;
  logic [191:0] written_mutant;

  tsa_sweep u_design (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .pause_req (pause_req),
    .req_ce (req_ce),
    .req_we (req_we),
    .req_addr (req_addr),
    .req_wdata (req_wdata),
    .open_over (open_over),
    .word_closed (word_closed),
    .engine_idle (engine_idle),
    .row_in (row_in),
    .row_out (row_out),
    .count_ready (count_ready),
    .count_in_flight (count_in_flight),
    .sweep_needed (sweep_needed_design),
    .sweep_idle (sweep_idle_design),
    .mask_pending (mask_pending_design),
    .scanner_turn (scanner_turn_design),
    .at_rest (at_rest_design),
    .invalidate (invalidate_design),
    .view_read (view_read_design),
    .view_write (view_write_design),
    .view_slot (view_slot_design),
    .in_clear (in_clear_design),
    .out_clear (out_clear_design),
    .busy_issue (busy_issue_design),
    .busy_input (busy_input_design),
    .busy_output (busy_output_design),
    .count_valid (count_valid_design),
    .count_input (count_input_design),
    .count_output (count_output_design),
    .ev_release (ev_release_design)
  );

  tsa_sweep_mutant u_mutant (
    .clk (clk),
    .srst_n (srst_n),
    .init_done (init_done),
    .enable (enable),
    .pause_req (pause_req),
    .req_ce (req_ce),
    .req_we (req_we),
    .req_addr (req_addr),
    .req_wdata (req_wdata),
    .open_over (open_over),
    .word_closed (word_closed),
    .engine_idle (engine_idle),
    .row_in (row_in),
    .row_out (row_out),
    .count_ready (count_ready),
    .count_in_flight (count_in_flight),
    .sweep_needed (sweep_needed_mutant),
    .sweep_idle (sweep_idle_mutant),
    .mask_pending (mask_pending_mutant),
    .scanner_turn (scanner_turn_mutant),
    .at_rest (at_rest_mutant),
    .invalidate (invalidate_mutant),
    .view_read (view_read_mutant),
    .view_write (view_write_mutant),
    .view_slot (view_slot_mutant),
    .in_clear (in_clear_mutant),
    .out_clear (out_clear_mutant),
    .busy_issue (busy_issue_mutant),
    .busy_input (busy_input_mutant),
    .busy_output (busy_output_mutant),
    .count_valid (count_valid_mutant),
    .count_input (count_input_mutant),
    .count_output (count_output_mutant),
    .ev_release (ev_release_mutant)
  );

  // both copies start from a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (!srst_n);
  end

  // In a view write row_out is the walker's copy of the out-view row that the sweep read, and the
  // views hold 0 in every field that connects nothing, from the init sweep on.
  always_comb begin
    for (int u = 0; u < 32; u++) begin
      if (view_write_design && !row_out[6*u+5]) assume (row_out[6*u +: 5] == 5'd0);
    end
  end

  // The walker reads out_clear only in the cycle of view_write, to clear fields of row_out in the
  // row that it writes, so that row is compared.
  always_comb begin
    for (int u = 0; u < 32; u++) begin
      written_design[6*u +: 6] = out_clear_design[u] ? 6'd0 : row_out[6*u +: 6];
      written_mutant[6*u +: 6] = out_clear_mutant[u] ? 6'd0 : row_out[6*u +: 6];
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (sweep_needed_design == sweep_needed_mutant);
      assert (sweep_idle_design == sweep_idle_mutant);
      assert (mask_pending_design == mask_pending_mutant);
      assert (scanner_turn_design == scanner_turn_mutant);
      assert (at_rest_design == at_rest_mutant);
      assert (invalidate_design == invalidate_mutant);
      assert (view_read_design == view_read_mutant);
      assert (view_write_design == view_write_mutant);
      assert (view_slot_design == view_slot_mutant);
      assert (in_clear_design == in_clear_mutant);
      assert (!view_write_design || written_design == written_mutant);
      assert (busy_issue_design == busy_issue_mutant);
      assert (busy_input_design == busy_input_mutant);
      assert (busy_output_design == busy_output_mutant);
      assert (count_valid_design == count_valid_mutant);
      assert (count_input_design == count_input_mutant);
      assert (count_output_design == count_output_mutant);
      assert (ev_release_design == ev_release_mutant);
    end
  end

  // The mutation reaches no register, so both copies hold the same state, which makes the
  // equality of the outputs inductive.
  always_comb begin
    if (reset_seen) begin
      assert (u_design.state == u_mutant.state);
      assert (u_design.over_mask == u_mutant.over_mask);
      assert (u_design.capture_wait == u_mutant.capture_wait);
      assert (u_design.pending == u_mutant.pending);
      assert (u_design.issue_history == u_mutant.issue_history);
      assert (u_design.view_slot == u_mutant.view_slot);
      assert (u_design.turn_rows == u_mutant.turn_rows);
      assert (u_design.scanner_turn == u_mutant.scanner_turn);
      assert (u_design.ev_release == u_mutant.ev_release);
    end
  end

endmodule
