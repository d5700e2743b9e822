module tsa_demand (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        init_done,
  input  logic        dmd_valid,
  input  logic [31:0] dmd_data,
  output logic        dmd_ready,
  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [1:0]  upd_op,
  output logic [4:0]  upd_input,
  output logic [4:0]  upd_output,
  output logic [7:0]  upd_value,
  output logic        empty
);

  localparam logic [1:0] OP_NONE = 2'd3;

  logic [19:0] incoming;
  logic        take;
  logic        head_free;
  logic        head_valid;
  logic [19:0] head;
  logic        skid_valid;
  logic [19:0] skid;

  // Ready falls in the cycle in which rst_n is asserted, so no word is taken
  // at the next edge.
  assign dmd_ready = !skid_valid && srst_n && init_done;

  // words with no operation are taken and dropped
  assign take = dmd_valid && dmd_ready && dmd_data[31:30] != OP_NONE;
  assign incoming = {dmd_data[31:30], dmd_data[28:24], dmd_data[20:16], dmd_data[7:0]};
  assign head_free = !head_valid || upd_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
    end else if (head_free && skid_valid) begin
      head <= skid;
      skid_valid <= take;
      if (take) begin
        skid <= incoming;
      end
    end else if (head_free) begin
      head_valid <= take;
      if (take) begin
        head <= incoming;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid <= incoming;
    end
  end

  assign upd_valid = head_valid;
  assign upd_op = head[19:18];
  assign upd_input = head[17:13];
  assign upd_output = head[12:8];
  assign upd_value = head[7:0];
  assign empty = !head_valid;

endmodule
