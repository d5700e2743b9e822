module check (
  input  logic          clk,
  input  logic          srst_n,
  input  logic          init_done,
  input  logic          scan_en,
  input  logic          upd_valid,
  input  logic [1:0]    upd_op,
  input  logic [4:0]    upd_input,
  input  logic [4:0]    upd_output,
  input  logic [7:0]    upd_value,
  input  logic          pair_valid,
  input  logic          pair_write,
  input  logic [9:0]    pair_index,
  input  logic [7:0]    pair_wdata,
  input  logic          load_request,
  input  logic [5:0]    load_word,
  input  logic          close_request,
  input  logic          count_inc,
  input  logic [3:0]    count_pair,
  input  logic          release_valid,
  input  logic [4:0]    release_input,
  input  logic [4:0]    release_output,
  input  logic [255:0]  req_rdata
);

  typedef struct packed {
    logic          upd_ready;
    logic          pair_ready;
    logic          pair_done;
    logic [15:0]   pair_rdata;
    logic          load_grant;
    logic          close_grant;
    logic          open_valid;
    logic [5:0]    open_index;
    logic [255:0]  open_word;
    logic          target_changed;
    logic          write_pending;
    logic          release_ready;
    logic          release_in_flight;
    logic          req_ce;
    logic          req_we;
    logic [5:0]    req_addr;
    logic [255:0]  req_wdata;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  tsa_req_table original (
    .clk, .srst_n, .init_done, .scan_en,
    .upd_valid, .upd_ready(original_out.upd_ready), .upd_op, .upd_input, .upd_output, .upd_value,
    .pair_valid, .pair_ready(original_out.pair_ready), .pair_write, .pair_index, .pair_wdata,
    .pair_done(original_out.pair_done), .pair_rdata(original_out.pair_rdata),
    .load_request, .load_word, .load_grant(original_out.load_grant),
    .close_request, .close_grant(original_out.close_grant),
    .open_valid(original_out.open_valid), .open_index(original_out.open_index), .open_word(original_out.open_word),
    .target_changed(original_out.target_changed), .write_pending(original_out.write_pending),
    .count_inc, .count_pair,
    .release_valid, .release_ready(original_out.release_ready), .release_input, .release_output,
    .release_in_flight(original_out.release_in_flight),
    .req_ce(original_out.req_ce), .req_we(original_out.req_we), .req_addr(original_out.req_addr),
    .req_wdata(original_out.req_wdata), .req_rdata
  );

  tsa_req_table_mutant mutant (
    .clk, .srst_n, .init_done, .scan_en,
    .upd_valid, .upd_ready(mutant_out.upd_ready), .upd_op, .upd_input, .upd_output, .upd_value,
    .pair_valid, .pair_ready(mutant_out.pair_ready), .pair_write, .pair_index, .pair_wdata,
    .pair_done(mutant_out.pair_done), .pair_rdata(mutant_out.pair_rdata),
    .load_request, .load_word, .load_grant(mutant_out.load_grant),
    .close_request, .close_grant(mutant_out.close_grant),
    .open_valid(mutant_out.open_valid), .open_index(mutant_out.open_index), .open_word(mutant_out.open_word),
    .target_changed(mutant_out.target_changed), .write_pending(mutant_out.write_pending),
    .count_inc, .count_pair,
    .release_valid, .release_ready(mutant_out.release_ready), .release_input, .release_output,
    .release_in_flight(mutant_out.release_in_flight),
    .req_ce(mutant_out.req_ce), .req_we(mutant_out.req_we), .req_addr(mutant_out.req_addr),
    .req_wdata(mutant_out.req_wdata), .req_rdata
  );

  // one step a clock edge
  (* gclk *) logic global_clock;
  always @(posedge global_clock) assume (clk == !$past(clk));

  // inputs come from flops of clk and change only with its rising edge
  logic [323:0] inputs;
  assign inputs = {srst_n, init_done, scan_en, upd_valid, upd_op, upd_input, upd_output, upd_value,
    pair_valid, pair_write, pair_index, pair_wdata, load_request, load_word, close_request,
    count_inc, count_pair, release_valid, release_input, release_output, req_rdata};

  always @(posedge global_clock) begin
    if (!(clk && !$past(clk))) assume (inputs == $past(inputs));
  end

  // both copies start from one arbitrary state, then reset
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // every flop of a copy but the held write data
  `define HELD_STATE(u) {u.loading, u.load_presented, u.load_data, u.dirty, u.open_word, u.open_valid, u.open_index, \
    u.pair_pending, u.pair_pending_write, u.pair_pending_index, \
    u.present_valid, u.present_word, u.present_slot, u.present_op, u.present_value, u.present_read_only, u.present_from_pair, u.present_release, \
    u.data_valid, u.data_word, u.data_slot, u.data_op, u.data_value, u.data_read_only, u.data_from_pair, u.data_release, \
    u.modify_valid, u.modify_word, u.modify_slot, u.modify_op, u.modify_value, u.modify_read_only, u.modify_from_pair, u.modify_release, \
    u.read_word, u.req_ce, u.req_we, u.req_addr, u.req_wdata, u.pair_done, u.pair_rdata, u.u_open_icg.u_icg.enable_latched}

  always_comb begin
    if (first) begin
      assume (!srst_n);
      assume (`HELD_STATE(original) == `HELD_STATE(mutant));
      assume (original.pair_pending_wdata == mutant.pair_pending_wdata);
    end
  end

  // register port side, as tsa_csr and tsa_csr_cdc drive it
  logic reset_before;
  logic [7:0] wdata_before;
  logic outstanding;
  logic accepted_before;

  always_ff @(posedge clk) begin
    reset_before <= !srst_n;
    wdata_before <= pair_wdata;
    accepted_before <= srst_n && pair_valid && original_out.pair_ready;
    if (!srst_n || original_out.pair_done) begin
      outstanding <= 1'b0;
    end else if (pair_valid && original_out.pair_ready) begin
      outstanding <= 1'b1;
    end
  end

  always_comb begin
    if (!first) begin
      // pair_valid resets with the same reset and rises a cycle after access_valid
      if (reset_before) assume (!pair_valid);
      // access_wdata is loaded with access_valid, the cycle before pair_valid rises
      if (pair_valid) assume (pair_wdata == wdata_before);
      // no new access starts before access_done, which follows pair_done
      if (outstanding) assume (!pair_valid && pair_wdata == wdata_before);
    end
  end

  // equal outputs
  always_comb begin
    if (!first) assert (original_out == mutant_out);
  end

  // The held write data differs only where it is not used, so the induction is given the
  // equality of every other flop.
  always_comb begin
    assert (`HELD_STATE(original) == `HELD_STATE(mutant));
    if (original.pair_pending) assert (original.pair_pending_wdata == mutant.pair_pending_wdata);
    if (!first && !reset_before && !accepted_before) assert (mutant.pair_pending_wdata == wdata_before);
    if (!first && accepted_before) assert (original.pair_pending);
    if (!first && original.pair_pending) assert (outstanding);
  end

endmodule
