module tsa #(
  parameter int FRAME = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     csr_clk,
  input  logic                     csr_rst_n,
  input  logic                     xbar_strobe,
  input  logic [$clog2(FRAME)-1:0] xbar_slot,
  output logic [191:0]             xbar_cfg,
  output logic                     xbar_cfg_valid,
  input  logic                     dmd_valid,
  input  logic [31:0]              dmd_data,
  output logic                     dmd_ready,
  input  logic                     csr_req,
  input  logic                     csr_we,
  input  logic [11:0]              csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_ack,
  output logic                     csr_err,
  output logic [31:0]              csr_rdata,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  localparam int SLOT_W = $clog2(FRAME);

  logic              core_srst_n;
  logic              csr_srst_n;
  logic              init_done;
  logic              init_write;
  logic [7:0]        init_row;

  logic              access_valid;
  logic              access_write;
  logic [11:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic              access_error;

  logic              enable;
  logic              settled;
  logic              intake_empty;
  logic              commit_request;
  logic              abort_request;
  logic              commit_waiting;
  logic              commit_copying;
  logic              pause_req;
  logic              paused;

  logic              upd_valid;
  logic              upd_ready;
  logic [1:0]        upd_op;
  logic [4:0]        upd_input;
  logic [4:0]        upd_output;
  logic [7:0]        upd_value;

  logic              pair_valid;
  logic              pair_ready;
  logic              pair_write;
  logic [9:0]        pair_index;
  logic [7:0]        pair_wdata;
  logic              pair_done;
  logic [15:0]       pair_rdata;

  logic              ev_direct;
  logic              ev_swap;
  logic              ev_hop;
  logic              ev_walk;
  logic              ev_release;
  logic              ev_blocked;
  logic              ev_round_end;

  logic              read_valid;
  logic [SLOT_W-1:0] read_row;
  logic              read_from_out_view;

  logic              engine_req_ce;
  logic              engine_req_we;
  logic [5:0]        engine_req_addr;
  logic [255:0]      engine_req_wdata;
  logic              engine_busy_in_ce;
  logic              engine_busy_in_we;
  logic [5:0]        engine_busy_in_addr;
  logic [255:0]      engine_busy_in_wdata;
  logic              engine_busy_out_ce;
  logic              engine_busy_out_we;
  logic [5:0]        engine_busy_out_addr;
  logic [255:0]      engine_busy_out_wdata;
  logic              engine_in_view_ce;
  logic              engine_in_view_we;
  logic [7:0]        engine_in_view_addr;
  logic [191:0]      engine_in_view_wdata;
  logic              engine_out_view_ce;
  logic              engine_out_view_we;
  logic [7:0]        engine_out_view_addr;
  logic [191:0]      engine_out_view_wdata;

  logic              commit_out_view_owned;
  logic              commit_out_view_ce;
  logic [7:0]        commit_out_view_addr;
  logic              commit_live_ce;
  logic              commit_live_we;
  logic [7:0]        commit_live_addr;
  logic [191:0]      commit_live_wdata;

  logic              req_ce;
  logic              req_we;
  logic [5:0]        req_addr;
  logic [255:0]      req_wdata;
  logic [255:0]      req_rdata;
  logic              busy_in_ce;
  logic              busy_in_we;
  logic [5:0]        busy_in_addr;
  logic [255:0]      busy_in_wdata;
  logic [255:0]      busy_in_rdata;
  logic              busy_out_ce;
  logic              busy_out_we;
  logic [5:0]        busy_out_addr;
  logic [255:0]      busy_out_wdata;
  logic [255:0]      busy_out_rdata;
  logic              in_view_ce;
  logic              in_view_we;
  logic [7:0]        in_view_addr;
  logic [191:0]      in_view_wdata;
  logic [191:0]      in_view_rdata;
  logic              engine_owns_out_view;
  logic              out_view_ce;
  logic              out_view_we;
  logic [7:0]        out_view_addr;
  logic [191:0]      out_view_wdata;
  logic [191:0]      out_view_rdata;
  logic              live_ce;
  logic              live_we;
  logic [7:0]        live_addr;
  logic [191:0]      live_wdata;
  logic [191:0]      live_rdata;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  tsa_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .srst_n   (core_srst_n)
  );

  tsa_reset_sync u_csr_reset_sync (
    .clk      (csr_clk),
    .rst_n    (csr_rst_n),
    .scan_mode(scan_mode),
    .srst_n   (csr_srst_n)
  );

  // register port
  tsa_csr_cdc u_csr_cdc (
    .csr_clk     (csr_clk),
    .csr_srst_n  (csr_srst_n),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_err     (csr_err),
    .csr_rdata   (csr_rdata),
    .clk         (clk),
    .srst_n      (core_srst_n),
    .init_done   (init_done),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  tsa_csr #(
    .FRAME(FRAME)
  ) u_csr (
    .clk           (clk),
    .srst_n        (core_srst_n),
    .init_done     (init_done),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .enable        (enable),
    .commit_request(commit_request),
    .abort_request (abort_request),
    .settled       (settled),
    .intake_empty  (intake_empty),
    .commit_waiting(commit_waiting),
    .commit_copying(commit_copying),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_write    (pair_write),
    .pair_index    (pair_index),
    .pair_wdata    (pair_wdata),
    .pair_done     (pair_done),
    .pair_rdata    (pair_rdata),
    .ev_direct     (ev_direct),
    .ev_swap       (ev_swap),
    .ev_hop        (ev_hop),
    .ev_walk       (ev_walk),
    .ev_release    (ev_release),
    .ev_blocked    (ev_blocked),
    .ev_round_end  (ev_round_end)
  );

  // demand stream
  tsa_demand u_demand (
    .clk       (clk),
    .srst_n    (core_srst_n),
    .init_done (init_done),
    .dmd_valid (dmd_valid),
    .dmd_data  (dmd_data),
    .dmd_ready (dmd_ready),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_op    (upd_op),
    .upd_input (upd_input),
    .upd_output(upd_output),
    .upd_value (upd_value),
    .empty     (intake_empty)
  );

  // allocator
  tsa_allocator #(
    .FRAME(FRAME)
  ) u_allocator (
    .clk           (clk),
    .srst_n        (core_srst_n),
    .init_done     (init_done),
    .scan_en       (scan_en),
    .enable        (enable),
    .settled       (settled),
    .pause_req     (pause_req),
    .paused        (paused),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_op        (upd_op),
    .upd_input     (upd_input),
    .upd_output    (upd_output),
    .upd_value     (upd_value),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_write    (pair_write),
    .pair_index    (pair_index),
    .pair_wdata    (pair_wdata),
    .pair_done     (pair_done),
    .pair_rdata    (pair_rdata),
    .ev_direct     (ev_direct),
    .ev_swap       (ev_swap),
    .ev_hop        (ev_hop),
    .ev_walk       (ev_walk),
    .ev_release    (ev_release),
    .ev_blocked    (ev_blocked),
    .ev_round_end  (ev_round_end),
    .req_ce        (engine_req_ce),
    .req_we        (engine_req_we),
    .req_addr      (engine_req_addr),
    .req_wdata     (engine_req_wdata),
    .req_rdata     (req_rdata),
    .busy_in_ce    (engine_busy_in_ce),
    .busy_in_we    (engine_busy_in_we),
    .busy_in_addr  (engine_busy_in_addr),
    .busy_in_wdata (engine_busy_in_wdata),
    .busy_in_rdata (busy_in_rdata),
    .busy_out_ce   (engine_busy_out_ce),
    .busy_out_we   (engine_busy_out_we),
    .busy_out_addr (engine_busy_out_addr),
    .busy_out_wdata(engine_busy_out_wdata),
    .busy_out_rdata(busy_out_rdata),
    .in_view_ce    (engine_in_view_ce),
    .in_view_we    (engine_in_view_we),
    .in_view_addr  (engine_in_view_addr),
    .in_view_wdata (engine_in_view_wdata),
    .in_view_rdata (in_view_rdata),
    .out_view_ce   (engine_out_view_ce),
    .out_view_we   (engine_out_view_we),
    .out_view_addr (engine_out_view_addr),
    .out_view_wdata(engine_out_view_wdata),
    .out_view_rdata(out_view_rdata)
  );

  // commit, readout and init
  tsa_commit #(
    .FRAME(FRAME)
  ) u_commit (
    .clk               (clk),
    .srst_n            (core_srst_n),
    .commit_request    (commit_request),
    .abort_request     (abort_request),
    .paused            (paused),
    .pause_req         (pause_req),
    .waiting           (commit_waiting),
    .copying           (commit_copying),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_from_out_view(read_from_out_view),
    .out_view_owned    (commit_out_view_owned),
    .out_view_ce       (commit_out_view_ce),
    .out_view_addr     (commit_out_view_addr),
    .out_view_rdata    (out_view_rdata),
    .live_ce           (commit_live_ce),
    .live_we           (commit_live_we),
    .live_addr         (commit_live_addr),
    .live_wdata        (commit_live_wdata)
  );

  tsa_readout #(
    .FRAME(FRAME)
  ) u_readout (
    .clk               (clk),
    .srst_n            (core_srst_n),
    .init_done         (init_done),
    .xbar_strobe       (xbar_strobe),
    .xbar_slot         (xbar_slot),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_from_out_view(read_from_out_view),
    .live_rdata        (live_rdata),
    .out_view_rdata    (out_view_rdata),
    .xbar_cfg          (xbar_cfg),
    .xbar_cfg_valid    (xbar_cfg_valid)
  );

  tsa_init #(
    .FRAME(FRAME)
  ) u_init (
    .clk         (clk),
    .srst_n      (core_srst_n),
    .write_enable(init_write),
    .row         (init_row),
    .init_done   (init_done)
  );

  // memory ports, owned by the init sweep until init_done
  assign req_ce = init_done ? engine_req_ce : init_write;
  assign req_we = init_done ? engine_req_we : init_write;
  assign req_addr = init_done ? engine_req_addr : init_row[5:0];
  assign req_wdata = init_done ? engine_req_wdata : '0;

  assign busy_in_ce = init_done ? engine_busy_in_ce : init_write;
  assign busy_in_we = init_done ? engine_busy_in_we : init_write;
  assign busy_in_addr = init_done ? engine_busy_in_addr : init_row[5:0];
  assign busy_in_wdata = init_done ? engine_busy_in_wdata : '0;

  assign busy_out_ce = init_done ? engine_busy_out_ce : init_write;
  assign busy_out_we = init_done ? engine_busy_out_we : init_write;
  assign busy_out_addr = init_done ? engine_busy_out_addr : init_row[5:0];
  assign busy_out_wdata = init_done ? engine_busy_out_wdata : '0;

  assign in_view_ce = init_done ? engine_in_view_ce : init_write;
  assign in_view_we = init_done ? engine_in_view_we : init_write;
  assign in_view_addr = init_done ? engine_in_view_addr : init_row;
  assign in_view_wdata = init_done ? engine_in_view_wdata : '0;

  // The init sweep and the commit hold their ports at zero while the other
  // one is active, so an OR merges them. The commit never writes the out-view.
  assign engine_owns_out_view = init_done && !commit_out_view_owned;
  assign out_view_ce = engine_owns_out_view ? engine_out_view_ce : init_write | commit_out_view_ce;
  assign out_view_we = engine_owns_out_view ? engine_out_view_we : init_write;
  assign out_view_addr = engine_owns_out_view ? engine_out_view_addr : init_row | commit_out_view_addr;
  assign out_view_wdata = engine_owns_out_view ? engine_out_view_wdata : '0;

  assign live_ce = init_write | commit_live_ce;
  assign live_we = init_write | commit_live_we;
  assign live_addr = init_row | commit_live_addr;
  assign live_wdata = commit_live_wdata;

  // memories
  tsa_sram_64x256 u_req_mem (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (req_ce),
    .we       (req_we),
    .addr     (req_addr),
    .wdata    (req_wdata),
    .rdata    (req_rdata)
  );

  tsa_sram_64x256 u_busy_in (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (busy_in_ce),
    .we       (busy_in_we),
    .addr     (busy_in_addr),
    .wdata    (busy_in_wdata),
    .rdata    (busy_in_rdata)
  );

  tsa_sram_64x256 u_busy_out (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (busy_out_ce),
    .we       (busy_out_we),
    .addr     (busy_out_addr),
    .wdata    (busy_out_wdata),
    .rdata    (busy_out_rdata)
  );

  tsa_sram_256x64 u_in_view_0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (in_view_ce),
    .we       (in_view_we),
    .addr     (in_view_addr),
    .wdata    (in_view_wdata[63:0]),
    .rdata    (in_view_rdata[63:0])
  );

  tsa_sram_256x64 u_in_view_1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (in_view_ce),
    .we       (in_view_we),
    .addr     (in_view_addr),
    .wdata    (in_view_wdata[127:64]),
    .rdata    (in_view_rdata[127:64])
  );

  tsa_sram_256x64 u_in_view_2 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (in_view_ce),
    .we       (in_view_we),
    .addr     (in_view_addr),
    .wdata    (in_view_wdata[191:128]),
    .rdata    (in_view_rdata[191:128])
  );

  tsa_sram_256x64 u_out_view_0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (out_view_ce),
    .we       (out_view_we),
    .addr     (out_view_addr),
    .wdata    (out_view_wdata[63:0]),
    .rdata    (out_view_rdata[63:0])
  );

  tsa_sram_256x64 u_out_view_1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (out_view_ce),
    .we       (out_view_we),
    .addr     (out_view_addr),
    .wdata    (out_view_wdata[127:64]),
    .rdata    (out_view_rdata[127:64])
  );

  tsa_sram_256x64 u_out_view_2 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (out_view_ce),
    .we       (out_view_we),
    .addr     (out_view_addr),
    .wdata    (out_view_wdata[191:128]),
    .rdata    (out_view_rdata[191:128])
  );

  tsa_sram_256x64 u_live_0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (live_ce),
    .we       (live_we),
    .addr     (live_addr),
    .wdata    (live_wdata[63:0]),
    .rdata    (live_rdata[63:0])
  );

  tsa_sram_256x64 u_live_1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (live_ce),
    .we       (live_we),
    .addr     (live_addr),
    .wdata    (live_wdata[127:64]),
    .rdata    (live_rdata[127:64])
  );

  tsa_sram_256x64 u_live_2 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ce       (live_ce),
    .we       (live_we),
    .addr     (live_addr),
    .wdata    (live_wdata[191:128]),
    .rdata    (live_rdata[191:128])
  );

endmodule
