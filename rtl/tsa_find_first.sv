module tsa_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [WIDTH-1:0]   priority_onehot,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  // This is the carry chain of the rotating-priority arbiter (Dally and
  // Towles, figures 18.5 to 18.7), duplicated so that the carry wraps past the
  // top bit without a loop. Both copies are taken from one Sklansky prefix
  // tree instead of a ripple chain.
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] leaf_generate;
  logic [SPAN-1:0] leaf_propagate;
  logic [SPAN-1:0] prefix_generate;
  logic [SPAN-1:0] prefix_propagate;
  logic [WIDTH-1:0] carry_1;
  logic [WIDTH-1:0] carry_2;
  logic wrap_carry;

  // leaf terms
  always_comb begin
    leaf_generate = '0;
    leaf_propagate = '1;
    for (int n = 0; n < WIDTH; n++) begin
      leaf_generate[n] = priority_onehot[n] & ~request[n];
      leaf_propagate[n] = ~request[n];
    end
  end

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [SPAN-1:0] level_generate;
    logic [SPAN-1:0] level_propagate;
    logic [SPAN-1:0] below_generate;
    logic [SPAN-1:0] below_propagate;
    if (level == 0) begin : g_first
      assign below_generate = leaf_generate;
      assign below_propagate = leaf_propagate;
    end else begin : g_next
      assign below_generate = g_level[level-1].level_generate;
      assign below_propagate = g_level[level-1].level_propagate;
    end
    for (genvar n = 0; n < SPAN; n++) begin : g_bit
      if (((n >> level) % 2) == 1) begin : g_combine
        localparam int LOWER = ((n >> level) << level) - 1;
        assign level_generate[n] = below_generate[n] | (below_propagate[n] & below_generate[LOWER]);
        assign level_propagate[n] = below_propagate[n] & below_propagate[LOWER];
      end else begin : g_pass
        assign level_generate[n] = below_generate[n];
        assign level_propagate[n] = below_propagate[n];
      end
    end
  end

  assign prefix_generate = g_level[LEVELS-1].level_generate;
  assign prefix_propagate = g_level[LEVELS-1].level_propagate;
  assign wrap_carry = prefix_generate[SPAN-1];

  // carries into each bit
  always_comb begin
    carry_1[0] = 1'b0;
    carry_2[0] = wrap_carry;
    for (int n = 1; n < WIDTH; n++) begin
      carry_1[n] = prefix_generate[n-1];
      carry_2[n] = prefix_generate[n-1] | (prefix_propagate[n-1] & wrap_carry);
    end
  end

  assign grant = ((priority_onehot | carry_1) & request) | ((priority_onehot | carry_2) & request);
  assign found = |request;

  // one-hot to binary
  always_comb begin
    index = '0;
    for (int n = 0; n < WIDTH; n++) begin
      if (grant[n]) begin
        index = index | INDEX_W'(n);
      end
    end
  end

endmodule
