// The kit macro is a black box here, with its pins brought out so that the check can compare what
// each copy of the wrapper drives into it. The same macro behind the same pins gives the same rdata.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [63:0] any_data;

  assign rd_out = any_data;

endmodule

module check (
  input logic        clk,
  input logic        scan_mode,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata
);

  tsa_sram_256x64 original (.clk, .scan_mode, .ce, .we, .addr, .wdata, .rdata());
  tsa_sram_256x64_mutant mutant (.clk, .scan_mode, .ce, .we, .addr, .wdata, .rdata());

  // functional operation holds scan_mode at 0
  always_comb assume (!scan_mode);

  // tsa_walker raises out_view_we only with out_view_ce, and the init sweep drives both
  always_comb assume (!we || ce);

  // The mutant's macro makes the writes of the original and no other, so the contents stay
  // equal, and it reads wherever the original reads, so rdata is equal after each read of the
  // original. The design samples rdata only in the cycle after a read.
  always_comb begin
    assert ((original.u_ram.ce_in && original.u_ram.we_in) == (mutant.u_ram.ce_in && mutant.u_ram.we_in));
    if (original.u_ram.ce_in) assert (mutant.u_ram.ce_in);
    assert (original.u_ram.we_in == mutant.u_ram.we_in);
    assert (original.u_ram.addr_in == mutant.u_ram.addr_in);
    assert (original.u_ram.wd_in == mutant.u_ram.wd_in);
    assert (original.u_ram.clk == mutant.u_ram.clk);
  end

endmodule
