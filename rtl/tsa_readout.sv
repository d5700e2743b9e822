module tsa_readout #(
  parameter int FRAME = 256
) (
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     init_done,
  input  logic                     xbar_strobe,
  input  logic [$clog2(FRAME)-1:0] xbar_slot,
  output logic                     read_valid,
  output logic [$clog2(FRAME)-1:0] read_row,
  input  logic                     read_from_out_view,
  input  logic [191:0]             live_rdata,
  input  logic [191:0]             out_view_rdata,
  output logic [191:0]             xbar_cfg,
  output logic                     xbar_cfg_valid
);

  localparam int SLOT_W = $clog2(FRAME);

  logic              strobe;
  logic [SLOT_W-1:0] slot;
  logic              slot_in_frame;
  logic              read_issued;
  logic              read_returned;

  // strobe and slot
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      strobe <= 1'b0;
      slot <= '0;
    end else begin
      strobe <= xbar_strobe;
      slot <= xbar_slot;
    end
  end

  if (FRAME == 2 ** SLOT_W) begin : g_full_slot_range
    assign slot_in_frame = 1'b1;
  end else begin : g_partial_slot_range
    assign slot_in_frame = slot < SLOT_W'(FRAME);
  end

  // the row is read through the commit's ports
  assign read_valid = strobe && slot_in_frame && init_done;
  assign read_row = slot;

  // configuration register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      xbar_cfg <= '0;
      xbar_cfg_valid <= 1'b0;
    end else begin
      read_issued <= read_valid;
      read_returned <= read_issued;
      xbar_cfg_valid <= read_returned;
      if (read_returned) begin
        xbar_cfg <= read_from_out_view ? out_view_rdata : live_rdata;
      end
    end
  end

endmodule
