module check (
  input logic         clk,
  input logic         srst_n,
  input logic         scan_en,
  input logic         fetch,
  input logic [4:0]   fetch_input,
  input logic [4:0]   fetch_output,
  input logic         take_direct,
  input logic         take_swap,
  input logic         invalidate,
  input logic         sweep_issue,
  input logic [4:0]   sweep_input,
  input logic [4:0]   sweep_output,
  input logic [7:0]   sweep_slot,
  input logic         toggle_start,
  input logic         toggle_input_side,
  input logic [4:0]   toggle_port,
  input logic [255:0] busy_in_rdata,
  input logic [255:0] busy_out_rdata
);

  (* gclk *) logic formal_clock;

  typedef struct packed {
    logic         found_common;
    logic         found_input_free;
    logic         found_output_free;
    logic [7:0]   slot;
    logic [7:0]   slot_a;
    logic [7:0]   slot_b;
    logic         cached_input_valid;
    logic [4:0]   cached_input;
    logic         cached_input_full;
    logic [31:0]  input_full;
    logic [31:0]  output_full;
    logic         ports_idle;
    logic         busy_in_ce;
    logic         busy_in_we;
    logic [5:0]   busy_in_addr;
    logic [255:0] busy_in_wdata;
    logic         busy_out_ce;
    logic         busy_out_we;
    logic [5:0]   busy_out_addr;
    logic [255:0] busy_out_wdata;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tsa_slot_search u_original (
    .clk, .srst_n, .scan_en, .fetch, .fetch_input, .fetch_output, .take_direct, .take_swap,
    .invalidate, .sweep_issue, .sweep_input, .sweep_output, .sweep_slot,
    .toggle_start, .toggle_input_side, .toggle_port,
    .found_common      (original.found_common),
    .found_input_free  (original.found_input_free),
    .found_output_free (original.found_output_free),
    .slot              (original.slot),
    .slot_a            (original.slot_a),
    .slot_b            (original.slot_b),
    .cached_input_valid(original.cached_input_valid),
    .cached_input      (original.cached_input),
    .cached_input_full (original.cached_input_full),
    .input_full        (original.input_full),
    .output_full       (original.output_full),
    .ports_idle        (original.ports_idle),
    .busy_in_ce        (original.busy_in_ce),
    .busy_in_we        (original.busy_in_we),
    .busy_in_addr      (original.busy_in_addr),
    .busy_in_wdata     (original.busy_in_wdata),
    .busy_in_rdata,
    .busy_out_ce       (original.busy_out_ce),
    .busy_out_we       (original.busy_out_we),
    .busy_out_addr     (original.busy_out_addr),
    .busy_out_wdata    (original.busy_out_wdata),
    .busy_out_rdata
  );

  tsa_slot_search_mutant u_mutant (
    .clk, .srst_n, .scan_en, .fetch, .fetch_input, .fetch_output, .take_direct, .take_swap,
    .invalidate, .sweep_issue, .sweep_input, .sweep_output, .sweep_slot,
    .toggle_start, .toggle_input_side, .toggle_port,
    .found_common      (mutant.found_common),
    .found_input_free  (mutant.found_input_free),
    .found_output_free (mutant.found_output_free),
    .slot              (mutant.slot),
    .slot_a            (mutant.slot_a),
    .slot_b            (mutant.slot_b),
    .cached_input_valid(mutant.cached_input_valid),
    .cached_input      (mutant.cached_input),
    .cached_input_full (mutant.cached_input_full),
    .input_full        (mutant.input_full),
    .output_full       (mutant.output_full),
    .ports_idle        (mutant.ports_idle),
    .busy_in_ce        (mutant.busy_in_ce),
    .busy_in_we        (mutant.busy_in_we),
    .busy_in_addr      (mutant.busy_in_addr),
    .busy_in_wdata     (mutant.busy_in_wdata),
    .busy_in_rdata,
    .busy_out_ce       (mutant.busy_out_ce),
    .busy_out_we       (mutant.busy_out_we),
    .busy_out_addr     (mutant.busy_out_addr),
    .busy_out_wdata    (mutant.busy_out_wdata),
    .busy_out_rdata
  );

  // clock and first cycle
  logic first_step = 1'b1;
  logic clk_before;
  logic reset_seen = 1'b0;

  always_ff @(posedge formal_clock) begin
    first_step <= 1'b0;
    clk_before <= clk;
  end

  always_ff @(posedge clk) reset_seen <= reset_seen || !srst_n;

  // toggles and sweep releases in flight
  logic [3:0] toggle_stages = '0;
  logic [2:0] sweep_stages = '0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      toggle_stages <= '0;
      sweep_stages <= '0;
    end else begin
      toggle_stages <= {toggle_stages[2:0], toggle_start};
      sweep_stages <= {sweep_stages[1:0], sweep_issue};
    end
  end

  // the clock toggles at every step and starts low, so that no edge is taken from the solver's start values
  always_comb if (first_step) assume (!clk);
  always_comb if (!first_step) assume (clk != clk_before);

  // both copies start from the same state, whatever it is
  always_comb begin
    if (first_step) begin
      assume (u_original.priority_onehot == u_mutant.priority_onehot);
      assume (u_original.slot == u_mutant.slot);
      assume (u_original.slot_a == u_mutant.slot_a);
      assume (u_original.slot_b == u_mutant.slot_b);
      assume (u_original.in_row == u_mutant.in_row);
      assume (u_original.out_row == u_mutant.out_row);
      assume (u_original.in_write_row == u_mutant.in_write_row);
      assume (u_original.out_write_row == u_mutant.out_write_row);
      assume (u_original.fetch_in_presented == u_mutant.fetch_in_presented);
      assume (u_original.fetch_out_presented == u_mutant.fetch_out_presented);
      assume (u_original.fetch_in_data == u_mutant.fetch_in_data);
      assume (u_original.fetch_out_data == u_mutant.fetch_out_data);
      assume (u_original.toggle_presented == u_mutant.toggle_presented);
      assume (u_original.toggle_data == u_mutant.toggle_data);
      assume (u_original.toggle_flip == u_mutant.toggle_flip);
      assume (u_original.toggle_write == u_mutant.toggle_write);
      assume (u_original.toggle_on_input == u_mutant.toggle_on_input);
      assume (u_original.toggle_target == u_mutant.toggle_target);
      assume (u_original.cached_input_valid == u_mutant.cached_input_valid);
      assume (u_original.cached_input == u_mutant.cached_input);
      assume (u_original.cached_output == u_mutant.cached_output);
      assume (u_original.sweep_presented == u_mutant.sweep_presented);
      assume (u_original.sweep_data == u_mutant.sweep_data);
      assume (u_original.sweep_write == u_mutant.sweep_write);
      assume (u_original.sweep_presented_input == u_mutant.sweep_presented_input);
      assume (u_original.sweep_presented_output == u_mutant.sweep_presented_output);
      assume (u_original.sweep_presented_slot == u_mutant.sweep_presented_slot);
      assume (u_original.sweep_data_input == u_mutant.sweep_data_input);
      assume (u_original.sweep_data_output == u_mutant.sweep_data_output);
      assume (u_original.sweep_data_slot == u_mutant.sweep_data_slot);
      assume (u_original.sweep_write_input == u_mutant.sweep_write_input);
      assume (u_original.sweep_write_output == u_mutant.sweep_write_output);
      assume (u_original.busy_in_ce == u_mutant.busy_in_ce);
      assume (u_original.busy_in_we == u_mutant.busy_in_we);
      assume (u_original.busy_in_addr == u_mutant.busy_in_addr);
      assume (u_original.busy_out_ce == u_mutant.busy_out_ce);
      assume (u_original.busy_out_we == u_mutant.busy_out_we);
      assume (u_original.busy_out_addr == u_mutant.busy_out_addr);
      assume (u_original.input_full == u_mutant.input_full);
      assume (u_original.output_full == u_mutant.output_full);
      assume (u_original.u_in_row_icg.u_icg.enable_latched == u_mutant.u_in_row_icg.u_icg.enable_latched);
      assume (u_original.u_out_row_icg.u_icg.enable_latched == u_mutant.u_out_row_icg.u_icg.enable_latched);
      assume (u_original.u_in_write_icg.u_icg.enable_latched == u_mutant.u_in_write_icg.u_icg.enable_latched);
      assume (u_original.u_out_write_icg.u_icg.enable_latched == u_mutant.u_out_write_icg.u_icg.enable_latched);
    end
  end

  // a core reset comes first, as at power-up
  always_comb if (!reset_seen) assume (!srst_n);

  // scan_en is held low in functional operation
  always_comb assume (!scan_en);

  // swaps and the release sweep never overlap on the busy ports, since the sweep starts only with the
  // allocator idle and the scanner parked
  always_comb assume (!(sweep_issue && (toggle_start || toggle_stages != '0)));
  always_comb assume (!(toggle_start && (sweep_issue || sweep_stages != '0)));

  // The find-first is taken as any function of its inputs, the same in both copies.
  always_comb begin
    if (u_original.common_request == u_mutant.common_request && u_original.priority_onehot == u_mutant.priority_onehot)
      assume (u_original.common_grant == u_mutant.common_grant && u_original.common_index == u_mutant.common_index && u_original.found_common == u_mutant.found_common);
    if (u_original.in_row == u_mutant.in_row && u_original.priority_onehot == u_mutant.priority_onehot)
      assume (u_original.input_free_grant == u_mutant.input_free_grant && u_original.input_free_index == u_mutant.input_free_index && u_original.found_input_free == u_mutant.found_input_free);
    if (u_original.out_row == u_mutant.out_row && u_original.priority_onehot == u_mutant.priority_onehot)
      assume (u_original.output_free_grant == u_mutant.output_free_grant && u_original.output_free_index == u_mutant.output_free_index && u_original.found_output_free == u_mutant.found_output_free);
  end

  // every output equal, the write data whenever the memory writes it
  always_comb begin
    assert (original.found_common == mutant.found_common);
    assert (original.found_input_free == mutant.found_input_free);
    assert (original.found_output_free == mutant.found_output_free);
    assert (original.slot == mutant.slot);
    assert (original.slot_a == mutant.slot_a);
    assert (original.slot_b == mutant.slot_b);
    assert (original.cached_input_valid == mutant.cached_input_valid);
    assert (original.cached_input == mutant.cached_input);
    assert (original.cached_input_full == mutant.cached_input_full);
    assert (original.input_full == mutant.input_full);
    assert (original.output_full == mutant.output_full);
    assert (original.ports_idle == mutant.ports_idle);
    assert (original.busy_in_ce == mutant.busy_in_ce);
    assert (original.busy_in_we == mutant.busy_in_we);
    assert (original.busy_in_addr == mutant.busy_in_addr);
    assert (original.busy_out_ce == mutant.busy_out_ce);
    assert (original.busy_out_we == mutant.busy_out_we);
    assert (original.busy_out_addr == mutant.busy_out_addr);
    assert (!(original.busy_in_ce && original.busy_in_we) || original.busy_in_wdata == mutant.busy_in_wdata);
    assert (!(original.busy_out_ce && original.busy_out_we) || original.busy_out_wdata == mutant.busy_out_wdata);
  end

  // Induction needs the state behind the outputs. Every register but the write rows and the last
  // toggle stage is the same in both copies. A write row may differ only while nothing is about to
  // be written from it or flipped in it.
  always_comb begin
    assert (u_original.priority_onehot == u_mutant.priority_onehot);
    assert (u_original.in_row == u_mutant.in_row);
    assert (u_original.out_row == u_mutant.out_row);
    assert (u_original.fetch_in_presented == u_mutant.fetch_in_presented);
    assert (u_original.fetch_out_presented == u_mutant.fetch_out_presented);
    assert (u_original.fetch_in_data == u_mutant.fetch_in_data);
    assert (u_original.fetch_out_data == u_mutant.fetch_out_data);
    assert (u_original.toggle_presented == u_mutant.toggle_presented);
    assert (u_original.toggle_data == u_mutant.toggle_data);
    assert (u_original.toggle_flip == u_mutant.toggle_flip);
    assert (u_original.toggle_on_input == u_mutant.toggle_on_input);
    assert (u_original.toggle_target == u_mutant.toggle_target);
    assert (u_original.cached_output == u_mutant.cached_output);
    assert (u_original.sweep_presented == u_mutant.sweep_presented);
    assert (u_original.sweep_data == u_mutant.sweep_data);
    assert (u_original.sweep_write == u_mutant.sweep_write);
    assert (u_original.sweep_presented_input == u_mutant.sweep_presented_input);
    assert (u_original.sweep_presented_output == u_mutant.sweep_presented_output);
    assert (u_original.sweep_presented_slot == u_mutant.sweep_presented_slot);
    assert (u_original.sweep_data_input == u_mutant.sweep_data_input);
    assert (u_original.sweep_data_output == u_mutant.sweep_data_output);
    assert (u_original.sweep_data_slot == u_mutant.sweep_data_slot);
    assert (u_original.sweep_write_input == u_mutant.sweep_write_input);
    assert (u_original.sweep_write_output == u_mutant.sweep_write_output);
    assert (u_original.u_in_row_icg.u_icg.enable_latched == u_mutant.u_in_row_icg.u_icg.enable_latched);
    assert (u_original.u_out_row_icg.u_icg.enable_latched == u_mutant.u_out_row_icg.u_icg.enable_latched);
    assert (reset_seen ? !u_mutant.toggle_write : u_original.toggle_write == u_mutant.toggle_write);
    assert (u_original.in_write_row == u_mutant.in_write_row
            || (!u_original.toggle_flip && !u_original.sweep_write && !(u_original.busy_in_ce && u_original.busy_in_we)));
    assert (u_original.out_write_row == u_mutant.out_write_row
            || (!u_original.toggle_flip && !u_original.sweep_write && !(u_original.busy_out_ce && u_original.busy_out_we)));
    assert (!(toggle_stages != '0 && sweep_stages != '0));
    if (reset_seen) begin
      assert (toggle_stages == {u_original.toggle_write, u_original.toggle_flip, u_original.toggle_data, u_original.toggle_presented});
      assert (sweep_stages == {u_original.sweep_write, u_original.sweep_data, u_original.sweep_presented});
    end
  end

endmodule
