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

  logic functional_mode;

  // Scan mode drives the domain's reset straight from the pin. The bypass is
  // built from kit cells because a mapped mux kept a consensus term through
  // which the raw reset reached every flop with scan_mode tied low.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(stage[1]),
    .A2(functional_mode),
    .B1(rst_n),
    .B2(scan_mode),
    .Y(srst_n)
  );

endmodule
