module tsa_walker #(
  parameter int FRAME = 256,
  parameter int SLOT_W = $clog2(FRAME)
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              scan_en,

  input  logic              read_issue,
  input  logic              read_into_b,
  input  logic [SLOT_W-1:0] read_slot,

  input  logic              write_issue,
  input  logic              write_from_b,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [4:0]        edit_input,
  input  logic [4:0]        edit_output,

  input  logic              walk_start,
  input  logic [4:0]        walk_output,
  output logic              walk_end,
  output logic              hop,
  output logic              end_on_input,
  output logic [4:0]        end_port,

  input  logic              sweep_read,
  input  logic              sweep_write,
  input  logic [SLOT_W-1:0] sweep_slot,
  input  logic [31:0]       sweep_in_clear,
  input  logic [31:0]       sweep_out_clear,
  output logic [191:0]      row_in,
  output logic [191:0]      row_out,

  output logic              views_idle,

  output logic              in_view_ce,
  output logic              in_view_we,
  output logic [7:0]        in_view_addr,
  output logic [191:0]      in_view_wdata,
  input  logic [191:0]      in_view_rdata,

  output logic              out_view_ce,
  output logic              out_view_we,
  output logic [7:0]        out_view_addr,
  output logic [191:0]      out_view_wdata,
  input  logic [191:0]      out_view_rdata
);

  logic [191:0] in_a;
  logic [191:0] in_b;
  logic [191:0] out_a;
  logic [191:0] out_b;
  logic [191:0] in_a_next;
  logic [191:0] in_b_next;
  logic [191:0] out_a_next;
  logic [191:0] out_b_next;

  logic         read_presented;
  logic         read_presented_b;
  logic         capture_a;
  logic         capture_b;

  // The current vertex is held once per row cache to keep the fanout of
  // each copy low.
  logic [31:0]  vertex_out_a;
  logic [31:0]  vertex_out_b;
  logic [31:0]  vertex_in_a;
  logic [31:0]  vertex_in_b;
  logic [31:0]  next_vertex_out;
  logic [31:0]  next_vertex_in;
  logic [5:0]   field_from_output;
  logic [5:0]   field_from_input;
  logic [5:0]   hop_count;
  logic         walking;

  logic         in_a_enable;
  logic         in_b_enable;
  logic         out_a_enable;
  logic         out_b_enable;
  logic         in_a_clk;
  logic         in_b_clk;
  logic         out_a_clk;
  logic         out_b_clk;

  logic [191:0] in_edited;
  logic [191:0] out_edited;
  logic [191:0] in_swept;
  logic [191:0] out_swept;
  logic [5:0]   in_field_new;
  logic [5:0]   out_field_new;
  logic [5:0]   in_field_old;
  logic [5:0]   out_field_old;

  // read data capture
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_presented <= 1'b0;
      read_presented_b <= 1'b0;
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      read_presented <= read_issue || sweep_read;
      read_presented_b <= read_issue && read_into_b;
      capture_a <= read_presented && !read_presented_b;
      capture_b <= read_presented_b;
    end
  end

  // followed fields of the current vertex
  always_comb begin
    field_from_output = '0;
    field_from_input = '0;
    for (int v = 0; v < 32; v++) begin
      field_from_output = field_from_output | ({6{vertex_out_a[v]}} & out_a[6*v +: 6]);
      field_from_input = field_from_input | ({6{vertex_in_b[v]}} & in_b[6*v +: 6]);
    end
  end

  always_comb begin
    next_vertex_in = '0;
    next_vertex_out = '0;
    next_vertex_in[field_from_output[4:0]] = field_from_output[5];
    next_vertex_out[field_from_input[4:0]] = field_from_input[5];
  end

  assign hop = walking && (field_from_output[5] || field_from_input[5]);
  assign walk_end = walking && !field_from_output[5] && !field_from_input[5];

  always_comb begin
    end_port = '0;
    for (int v = 0; v < 32; v++) begin
      if (vertex_out_a[v] || vertex_in_a[v]) begin
        end_port = end_port | 5'(v);
      end
    end
  end

  assign end_on_input = |vertex_in_a;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      walking <= 1'b0;
      vertex_out_a <= '0;
      vertex_out_b <= '0;
      vertex_in_a <= '0;
      vertex_in_b <= '0;
      hop_count <= '0;
    end else begin
      if (walk_start) begin
        walking <= 1'b1;
        vertex_out_a <= 32'b1 << walk_output;
        vertex_out_b <= 32'b1 << walk_output;
        vertex_in_a <= '0;
        vertex_in_b <= '0;
        hop_count <= '0;
      end else if (walking) begin
        walking <= !walk_end;
        vertex_out_a <= next_vertex_out;
        vertex_out_b <= next_vertex_out;
        vertex_in_a <= next_vertex_in;
        vertex_in_b <= next_vertex_in;
        hop_count <= hop_count + 6'(hop);
      end
    end
  end

  // Each hop exchanges the vertex's own fields of rows a and b in its view.
  // The next vertex is read from the old field, so no hop overwrites a field
  // that a later hop reads.
  always_comb begin
    for (int v = 0; v < 32; v++) begin
      in_a_next[6*v +: 6] = vertex_in_a[v] ? in_b[6*v +: 6] : in_a[6*v +: 6];
      in_b_next[6*v +: 6] = vertex_in_b[v] ? in_a[6*v +: 6] : in_b[6*v +: 6];
      out_a_next[6*v +: 6] = vertex_out_a[v] ? out_b[6*v +: 6] : out_a[6*v +: 6];
      out_b_next[6*v +: 6] = vertex_out_b[v] ? out_a[6*v +: 6] : out_b[6*v +: 6];
    end
    if (capture_a) begin
      in_a_next = in_view_rdata;
      out_a_next = out_view_rdata;
    end
    if (capture_b) begin
      in_b_next = in_view_rdata;
      out_b_next = out_view_rdata;
    end
  end

  assign in_a_enable = capture_a || walking;
  assign in_b_enable = capture_b || walking;
  assign out_a_enable = capture_a || walking;
  assign out_b_enable = capture_b || walking;

  tsa_icg u_in_a_icg (
    .clk         (clk),
    .enable      (in_a_enable),
    .test_enable (scan_en),
    .gated_clk   (in_a_clk)
  );

  tsa_icg u_in_b_icg (
    .clk         (clk),
    .enable      (in_b_enable),
    .test_enable (scan_en),
    .gated_clk   (in_b_clk)
  );

  tsa_icg u_out_a_icg (
    .clk         (clk),
    .enable      (out_a_enable),
    .test_enable (scan_en),
    .gated_clk   (out_a_clk)
  );

  tsa_icg u_out_b_icg (
    .clk         (clk),
    .enable      (out_b_enable),
    .test_enable (scan_en),
    .gated_clk   (out_b_clk)
  );

  always_ff @(posedge in_a_clk) begin
    in_a <= in_a_next;
  end

  always_ff @(posedge in_b_clk) begin
    in_b <= in_b_next;
  end

  always_ff @(posedge out_a_clk) begin
    out_a <= out_a_next;
  end

  always_ff @(posedge out_b_clk) begin
    out_b <= out_b_next;
  end

  assign row_in = in_a;
  assign row_out = out_a;

  // row a edit
  assign in_field_new = {1'b1, edit_output};
  assign out_field_new = {1'b1, edit_input};

  always_comb begin
    in_field_old = '0;
    out_field_old = '0;
    for (int v = 0; v < 32; v++) begin
      in_edited[6*v +: 6] = (5'(v) == edit_input) ? in_field_new : in_a[6*v +: 6];
      out_edited[6*v +: 6] = (5'(v) == edit_output) ? out_field_new : out_a[6*v +: 6];
      if (5'(v) == edit_input) begin
        in_field_old = in_a[6*v +: 6];
      end
      if (5'(v) == edit_output) begin
        out_field_old = out_a[6*v +: 6];
      end
    end
  end

  // row a with the sweep's released fields cleared
  always_comb begin
    for (int v = 0; v < 32; v++) begin
      in_swept[6*v +: 6] = sweep_in_clear[v] ? 6'b0 : in_a[6*v +: 6];
      out_swept[6*v +: 6] = sweep_out_clear[v] ? 6'b0 : out_a[6*v +: 6];
    end
  end

  // view memory ports
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_view_ce <= 1'b0;
      in_view_we <= 1'b0;
      in_view_addr <= '0;
      out_view_ce <= 1'b0;
      out_view_we <= 1'b0;
      out_view_addr <= '0;
    end else begin
      in_view_ce <= read_issue || write_issue || sweep_read || sweep_write;
      in_view_we <= write_issue || sweep_write;
      out_view_ce <= read_issue || write_issue || sweep_read || sweep_write;
      out_view_we <= write_issue || sweep_write;
      if (read_issue) begin
        in_view_addr <= 8'(read_slot);
        out_view_addr <= 8'(read_slot);
      end
      if (write_issue) begin
        in_view_addr <= 8'(write_slot);
        out_view_addr <= 8'(write_slot);
      end
      if (sweep_read || sweep_write) begin
        in_view_addr <= 8'(sweep_slot);
        out_view_addr <= 8'(sweep_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      in_view_wdata <= write_from_b ? in_b : in_edited;
      out_view_wdata <= write_from_b ? out_b : out_edited;
    end else if (sweep_write) begin
      in_view_wdata <= in_swept;
      out_view_wdata <= out_swept;
    end
  end

  assign views_idle = !in_view_ce && !read_presented && !capture_a && !capture_b && !walking;

  // row consistency
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert ($countones({read_issue, write_issue, sweep_read, sweep_write}) <= 1)
        else $error("two view accesses issued together");
      assert (!(write_issue && !write_from_b && (in_field_old[5] || out_field_old[5])))
        else $error("new edge written over a valid field");
      assert (!(sweep_write && $countones(sweep_in_clear) != $countones(sweep_out_clear)))
        else $error("sweep clears %0d in-view and %0d out-view fields", $countones(sweep_in_clear), $countones(sweep_out_clear));
      for (int v = 0; v < 32; v++) begin
        assert (!(sweep_write && sweep_in_clear[v] && !(in_a[6*v+5] && sweep_out_clear[in_a[6*v +: 5]] && out_a[6*in_a[6*v +: 5] +: 6] == {1'b1, 5'(v)})))
          else $error("released edge of input %0d missing from the out-view row", v);
      end
      assert (hop_count <= 6'd62)
        else $error("alternating path longer than 62 edges");
    end
  end

endmodule
