module tsa_init #(
  parameter int FRAME = 256
) (
  input  logic       clk,
  input  logic       srst_n,
  output logic       write_enable,
  output logic [7:0] row,
  output logic       init_done
);

  localparam logic [7:0] LAST_ROW = 8'(FRAME - 1);

  // The sweep ends with the row at 0, because the top merges the row into the
  // live and out-view addresses by OR.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      if (row == LAST_ROW) begin
        row <= '0;
        init_done <= 1'b1;
      end else begin
        row <= row + 8'd1;
      end
    end
  end

  assign write_enable = !init_done;

endmodule
