// Reduced case of the over mask: a 1,024-bit word written in 16-bit slices by address, with a synchronous reset
// from a two-stage synchroniser and a scan bypass. KIT_CELLS selects how the bypass is written: by the kit's cells, as
// the RTL's reset synchroniser has it, or as an assignment of the same logic.
module gating_reset #(
  parameter bit KIT_CELLS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic [9:0]   sel,
  output logic         any,
  output logic         bit_o
);
  logic [1:0] stage;
  logic       srst_n;
  logic       fm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  if (KIT_CELLS) begin : g_cells
    INVx1_ASAP7_75t_L u_mode_inverter (.A(scan_mode), .Y(fm));
    AO22x1_ASAP7_75t_L u_bypass (.A1(stage[1]), .A2(fm), .B1(rst_n), .B2(scan_mode), .Y(srst_n));
  end else begin : g_assign
    assign fm = ~scan_mode;
    assign srst_n = (stage[1] & fm) | (rst_n & scan_mode);
  end
  logic [1023:0] over_mask;
  logic [15:0] word_over;
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_over[k] = wdata[16*k+8 +: 8] > wdata[16*k +: 8];
    end
  end
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      over_mask <= '0;
    end else if (ce && we) begin
      for (int w = 0; w < 64; w++) begin
        if (addr == 6'(w)) begin
          over_mask[16*w +: 16] <= word_over;
        end
      end
    end
  end
  assign any = |over_mask;
  assign bit_o = over_mask[sel];
endmodule
