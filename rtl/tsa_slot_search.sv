module tsa_slot_search #(
  parameter int FRAME = 256,
  parameter int SLOT_W = $clog2(FRAME)
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              scan_en,

  input  logic              fetch,
  input  logic [4:0]        fetch_input,
  input  logic [4:0]        fetch_output,

  input  logic              take_direct,
  input  logic              take_swap,

  input  logic              invalidate,
  input  logic              sweep_issue,
  input  logic [4:0]        sweep_input,
  input  logic [4:0]        sweep_output,
  input  logic [SLOT_W-1:0] sweep_slot,

  input  logic              toggle_start,
  input  logic              toggle_input_side,
  input  logic [4:0]        toggle_port,

  output logic              found_common,
  output logic              found_input_free,
  output logic              found_output_free,
  output logic [SLOT_W-1:0] slot,
  output logic [SLOT_W-1:0] slot_a,
  output logic [SLOT_W-1:0] slot_b,

  output logic              cached_input_valid,
  output logic [4:0]        cached_input,
  output logic              cached_input_full,
  output logic [31:0]       input_full,
  output logic [31:0]       output_full,
  output logic              ports_idle,

  output logic              busy_in_ce,
  output logic              busy_in_we,
  output logic [5:0]        busy_in_addr,
  output logic [255:0]      busy_in_wdata,
  input  logic [255:0]      busy_in_rdata,

  output logic              busy_out_ce,
  output logic              busy_out_we,
  output logic [5:0]        busy_out_addr,
  output logic [255:0]      busy_out_wdata,
  input  logic [255:0]      busy_out_rdata
);

  logic [FRAME-1:0]  in_row;
  logic [FRAME-1:0]  out_row;
  logic [FRAME-1:0]  in_row_next;
  logic [FRAME-1:0]  out_row_next;
  logic [FRAME-1:0]  in_write_row;
  logic [FRAME-1:0]  out_write_row;
  logic [FRAME-1:0]  in_write_row_next;
  logic [FRAME-1:0]  out_write_row_next;
  logic [4:0]        cached_output;

  logic [FRAME-1:0]  priority_onehot;
  logic [FRAME-1:0]  common_request;
  logic [FRAME-1:0]  common_grant;
  logic [SLOT_W-1:0] common_index;
  logic [FRAME-1:0]  input_free_grant;
  logic [SLOT_W-1:0] input_free_index;
  logic [FRAME-1:0]  output_free_grant;
  logic [SLOT_W-1:0] output_free_index;

  logic [FRAME-1:0]  toggle_mask;
  logic [FRAME-1:0]  in_set_mask;
  logic [FRAME-1:0]  out_set_mask;
  logic              in_row_change;
  logic              out_row_change;

  logic              fetch_in;
  logic              fetch_out;
  logic              fetch_in_presented;
  logic              fetch_out_presented;
  logic              fetch_in_data;
  logic              fetch_out_data;
  logic              toggle_presented;
  logic              toggle_data;
  logic              toggle_flip;
  logic              toggle_write;
  logic              toggle_on_input;
  logic [4:0]        toggle_target;

  // sweep read-modify-write stages
  logic              sweep_presented;
  logic              sweep_data;
  logic              sweep_write;
  logic [4:0]        sweep_presented_input;
  logic [4:0]        sweep_presented_output;
  logic [SLOT_W-1:0] sweep_presented_slot;
  logic [4:0]        sweep_data_input;
  logic [4:0]        sweep_data_output;
  logic [SLOT_W-1:0] sweep_data_slot;
  logic [4:0]        sweep_write_input;
  logic [4:0]        sweep_write_output;
  logic [FRAME-1:0]  sweep_clear_mask;

  logic [5:0]        in_port_requests;
  logic [5:0]        out_port_requests;
  logic              in_row_enable;
  logic              out_row_enable;
  logic              in_write_enable;
  logic              out_write_enable;
  logic              in_row_clk;
  logic              out_row_clk;
  logic              in_write_clk;
  logic              out_write_clk;

  assign common_request = ~in_row & ~out_row;

  tsa_find_first #(
    .WIDTH (FRAME)
  ) u_common (
    .request         (common_request),
    .priority_onehot (priority_onehot),
    .grant           (common_grant),
    .index           (common_index),
    .found           (found_common)
  );

  tsa_find_first #(
    .WIDTH (FRAME)
  ) u_input_free (
    .request         (~in_row),
    .priority_onehot (priority_onehot),
    .grant           (input_free_grant),
    .index           (input_free_index),
    .found           (found_input_free)
  );

  tsa_find_first #(
    .WIDTH (FRAME)
  ) u_output_free (
    .request         (~out_row),
    .priority_onehot (priority_onehot),
    .grant           (output_free_grant),
    .index           (output_free_index),
    .found           (found_output_free)
  );

  // The priority is held one-hot and moves to the slot after the one taken,
  // which keeps a decoder out of the search path.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      priority_onehot <= FRAME'(1);
      slot <= '0;
      slot_a <= '0;
      slot_b <= '0;
    end else begin
      if (take_direct) begin
        slot <= common_index;
        priority_onehot <= {common_grant[FRAME-2:0], common_grant[FRAME-1]};
      end
      if (take_swap) begin
        slot_a <= input_free_index;
        slot_b <= output_free_index;
      end
    end
  end

  // cached row updates
  always_comb begin
    sweep_clear_mask = '0;
    sweep_clear_mask[sweep_data_slot] = 1'b1;
    toggle_mask = '0;
    toggle_mask[slot_a] = 1'b1;
    toggle_mask[slot_b] = 1'b1;
  end

  assign in_set_mask = take_direct ? common_grant : (take_swap ? input_free_grant : '0);
  assign out_set_mask = take_direct ? common_grant : (take_swap ? output_free_grant : '0);
  assign in_row_change = take_direct || take_swap;
  assign out_row_change = in_row_change;

  assign in_row_next = fetch_in_data ? busy_in_rdata[FRAME-1:0] : (in_row | in_set_mask);
  assign out_row_next = fetch_out_data ? busy_out_rdata[FRAME-1:0] : (out_row | out_set_mask);

  // The write rows follow the cached rows so that a changed row is written
  // through in the next cycle. During the end-vertex toggle and the sweep's
  // releases they hold the row being modified instead, and they follow the
  // cached rows again after the write.
  always_comb begin
    in_write_row_next = in_row_next;
    if (sweep_data) begin
      in_write_row_next = busy_in_rdata[FRAME-1:0] & ~sweep_clear_mask;
    end else if (toggle_data && toggle_on_input) begin
      in_write_row_next = busy_in_rdata[FRAME-1:0];
    end else if (toggle_flip && toggle_on_input) begin
      in_write_row_next = in_write_row ^ toggle_mask;
    end
  end

  always_comb begin
    out_write_row_next = out_row_next;
    if (sweep_data) begin
      out_write_row_next = busy_out_rdata[FRAME-1:0] & ~sweep_clear_mask;
    end else if (toggle_data && !toggle_on_input) begin
      out_write_row_next = busy_out_rdata[FRAME-1:0];
    end else if (toggle_flip && !toggle_on_input) begin
      out_write_row_next = out_write_row ^ toggle_mask;
    end
  end

  assign in_row_enable = fetch_in_data || in_row_change;
  assign out_row_enable = fetch_out_data || out_row_change;
  assign in_write_enable = in_row_enable || toggle_data || toggle_flip || toggle_write || sweep_data;
  assign out_write_enable = out_row_enable || toggle_data || toggle_flip || toggle_write || sweep_data;

  tsa_icg u_in_row_icg (
    .clk         (clk),
    .enable      (in_row_enable),
    .test_enable (scan_en),
    .gated_clk   (in_row_clk)
  );

  tsa_icg u_out_row_icg (
    .clk         (clk),
    .enable      (out_row_enable),
    .test_enable (scan_en),
    .gated_clk   (out_row_clk)
  );

  tsa_icg u_in_write_icg (
    .clk         (clk),
    .enable      (in_write_enable),
    .test_enable (scan_en),
    .gated_clk   (in_write_clk)
  );

  tsa_icg u_out_write_icg (
    .clk         (clk),
    .enable      (out_write_enable),
    .test_enable (scan_en),
    .gated_clk   (out_write_clk)
  );

  always_ff @(posedge in_row_clk) begin
    in_row <= in_row_next;
  end

  always_ff @(posedge out_row_clk) begin
    out_row <= out_row_next;
  end

  always_ff @(posedge in_write_clk) begin
    in_write_row <= in_write_row_next;
  end

  always_ff @(posedge out_write_clk) begin
    out_write_row <= out_write_row_next;
  end

  assign cached_input_full = &in_row;

  // A cached row is always written through, so a row that is already cached
  // is not fetched again.
  assign fetch_in = fetch && !(cached_input_valid && cached_input == fetch_input);
  assign fetch_out = fetch && !(cached_input_valid && cached_output == fetch_output);

  // fetch and toggle sequence
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fetch_in_presented <= 1'b0;
      fetch_out_presented <= 1'b0;
      fetch_in_data <= 1'b0;
      fetch_out_data <= 1'b0;
      toggle_presented <= 1'b0;
      toggle_data <= 1'b0;
      toggle_flip <= 1'b0;
      toggle_write <= 1'b0;
      toggle_on_input <= 1'b0;
      toggle_target <= '0;
      cached_input_valid <= 1'b0;
      cached_input <= '0;
      cached_output <= '0;
    end else begin
      fetch_in_presented <= fetch_in;
      fetch_out_presented <= fetch_out;
      fetch_in_data <= fetch_in_presented;
      fetch_out_data <= fetch_out_presented;
      toggle_presented <= toggle_start;
      toggle_data <= toggle_presented;
      toggle_flip <= toggle_data;
      toggle_write <= toggle_flip;
      if (toggle_start) begin
        toggle_on_input <= toggle_input_side;
        toggle_target <= toggle_port;
      end
      if (fetch) begin
        cached_input_valid <= 1'b1;
        cached_input <= fetch_input;
        cached_output <= fetch_output;
      end else if (invalidate) begin
        cached_input_valid <= 1'b0;
      end
    end
  end

  // sweep stages
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sweep_presented <= 1'b0;
      sweep_data <= 1'b0;
      sweep_write <= 1'b0;
    end else begin
      sweep_presented <= sweep_issue;
      sweep_data <= sweep_presented;
      sweep_write <= sweep_data;
    end
  end

  always_ff @(posedge clk) begin
    sweep_presented_input <= sweep_input;
    sweep_presented_output <= sweep_output;
    sweep_presented_slot <= sweep_slot;
    sweep_data_input <= sweep_presented_input;
    sweep_data_output <= sweep_presented_output;
    sweep_data_slot <= sweep_presented_slot;
    sweep_write_input <= sweep_data_input;
    sweep_write_output <= sweep_data_output;
  end

  // busy memory ports
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy_in_ce <= 1'b0;
      busy_in_we <= 1'b0;
      busy_in_addr <= '0;
      busy_out_ce <= 1'b0;
      busy_out_we <= 1'b0;
      busy_out_addr <= '0;
    end else begin
      busy_in_ce <= 1'b0;
      busy_in_we <= 1'b0;
      busy_out_ce <= 1'b0;
      busy_out_we <= 1'b0;
      if (fetch_in) begin
        busy_in_ce <= 1'b1;
        busy_in_addr <= {1'b0, fetch_input};
      end
      if (fetch_out) begin
        busy_out_ce <= 1'b1;
        busy_out_addr <= {1'b0, fetch_output};
      end
      if (in_row_change) begin
        busy_in_ce <= 1'b1;
        busy_in_we <= 1'b1;
        busy_in_addr <= {1'b0, cached_input};
      end
      if (out_row_change) begin
        busy_out_ce <= 1'b1;
        busy_out_we <= 1'b1;
        busy_out_addr <= {1'b0, cached_output};
      end
      if (toggle_start && toggle_input_side) begin
        busy_in_ce <= 1'b1;
        busy_in_addr <= {1'b0, toggle_port};
      end
      if (toggle_start && !toggle_input_side) begin
        busy_out_ce <= 1'b1;
        busy_out_addr <= {1'b0, toggle_port};
      end
      if (toggle_flip && toggle_on_input) begin
        busy_in_ce <= 1'b1;
        busy_in_we <= 1'b1;
        busy_in_addr <= {1'b0, toggle_target};
      end
      if (toggle_flip && !toggle_on_input) begin
        busy_out_ce <= 1'b1;
        busy_out_we <= 1'b1;
        busy_out_addr <= {1'b0, toggle_target};
      end
      if (sweep_issue) begin
        busy_in_ce <= 1'b1;
        busy_in_addr <= {1'b0, sweep_input};
        busy_out_ce <= 1'b1;
        busy_out_addr <= {1'b0, sweep_output};
      end
      if (sweep_write) begin
        busy_in_ce <= 1'b1;
        busy_in_we <= 1'b1;
        busy_in_addr <= {1'b0, sweep_write_input};
        busy_out_ce <= 1'b1;
        busy_out_we <= 1'b1;
        busy_out_addr <= {1'b0, sweep_write_output};
      end
    end
  end

  assign busy_in_wdata = 256'(in_write_row);
  assign busy_out_wdata = 256'(out_write_row);

  // full flags
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      input_full <= '0;
      output_full <= '0;
    end else begin
      if (busy_in_ce && busy_in_we) begin
        input_full[busy_in_addr[4:0]] <= &in_write_row;
      end
      if (busy_out_ce && busy_out_we) begin
        output_full[busy_out_addr[4:0]] <= &out_write_row;
      end
    end
  end

  assign ports_idle = !busy_in_ce && !busy_out_ce && !fetch_in_presented && !fetch_out_presented && !fetch_in_data && !fetch_out_data && !toggle_presented && !toggle_data && !toggle_flip && !sweep_presented && !sweep_data && !sweep_write;

  // busy port checks
  assign in_port_requests = {sweep_issue, sweep_write, fetch_in, in_row_change, toggle_start && toggle_input_side, toggle_flip && toggle_on_input};
  assign out_port_requests = {sweep_issue, sweep_write, fetch_out, out_row_change, toggle_start && !toggle_input_side, toggle_flip && !toggle_on_input};

  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert ((in_port_requests & (in_port_requests - 6'd1)) == 6'd0)
        else $error("input busy port requested twice");
      assert ((out_port_requests & (out_port_requests - 6'd1)) == 6'd0)
        else $error("output busy port requested twice");
      assert (!(sweep_issue && cached_input_valid))
        else $error("sweep release with a busy row still cached");
      assert (!(sweep_data && !busy_in_rdata[sweep_data_slot]))
        else $error("sweep release of a slot that input %0d does not hold", sweep_data_input);
      assert (!(sweep_data && !busy_out_rdata[sweep_data_slot]))
        else $error("sweep release of a slot that output %0d does not hold", sweep_data_output);
      assert (!(in_row_change && (fetch_in_presented || fetch_out_presented || fetch_in_data || fetch_out_data || toggle_presented || toggle_data || toggle_flip)))
        else $error("cached busy row changed during a fetch or toggle");
      assert (!(fetch && (toggle_presented || toggle_data || toggle_flip)))
        else $error("busy row fetched before the end vertex toggle is written");
      assert (!(toggle_start && toggle_input_side && toggle_port == cached_input))
        else $error("end vertex toggle aimed at the cached input row");
      assert (!(toggle_start && !toggle_input_side && toggle_port == cached_output))
        else $error("end vertex toggle aimed at the cached output row");
    end
  end

endmodule
