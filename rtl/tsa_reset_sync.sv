module tsa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic srst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan mode drives the domain's reset straight from the pin
  assign srst_n = scan_mode ? rst_n : stage[1];

endmodule
