module tsa_allocator #(
  parameter int FRAME = 256
) (
  input  logic          clk,
  input  logic          srst_n,
  input  logic          init_done,
  input  logic          scan_en,

  input  logic          enable,
  output logic          settled,

  input  logic          pause_req,
  output logic          paused,

  input  logic          upd_valid,
  output logic          upd_ready,
  input  logic [1:0]    upd_op,
  input  logic [4:0]    upd_input,
  input  logic [4:0]    upd_output,
  input  logic [7:0]    upd_value,

  input  logic          pair_valid,
  output logic          pair_ready,
  input  logic          pair_write,
  input  logic [9:0]    pair_index,
  input  logic [7:0]    pair_wdata,
  output logic          pair_done,
  output logic [15:0]   pair_rdata,

  output logic          ev_direct,
  output logic          ev_swap,
  output logic          ev_hop,
  output logic          ev_walk,
  output logic          ev_release,
  output logic          ev_blocked,
  output logic          ev_round_end,

  output logic          req_ce,
  output logic          req_we,
  output logic [5:0]    req_addr,
  output logic [255:0]  req_wdata,
  input  logic [255:0]  req_rdata,

  output logic          busy_in_ce,
  output logic          busy_in_we,
  output logic [5:0]    busy_in_addr,
  output logic [255:0]  busy_in_wdata,
  input  logic [255:0]  busy_in_rdata,

  output logic          busy_out_ce,
  output logic          busy_out_we,
  output logic [5:0]    busy_out_addr,
  output logic [255:0]  busy_out_wdata,
  input  logic [255:0]  busy_out_rdata,

  output logic          in_view_ce,
  output logic          in_view_we,
  output logic [7:0]    in_view_addr,
  output logic [191:0]  in_view_wdata,
  input  logic [191:0]  in_view_rdata,

  output logic          out_view_ce,
  output logic          out_view_we,
  output logic [7:0]    out_view_addr,
  output logic [191:0]  out_view_wdata,
  input  logic [191:0]  out_view_rdata
);

  localparam int SLOT_W = $clog2(FRAME);

  // request front end and scanner
  logic              load_request;
  logic [5:0]        load_word;
  logic              load_grant;
  logic              close_request;
  logic              close_grant;
  logic              open_valid;
  logic [5:0]        open_index;
  logic [255:0]      open_word;
  logic              target_changed;
  logic              write_pending;
  logic              settled_state;

  // operation handoff
  logic              op_valid;
  logic              op_ready;
  logic [3:0]        op_pair;
  logic [4:0]        op_input;
  logic [4:0]        op_output;
  logic [15:0]       pair_short;
  logic              open_over;
  logic              scanner_parked;
  logic              op_blocked;
  logic [3:0]        blocked_pair;
  logic              alloc_idle;
  logic              count_inc;
  logic [3:0]        count_pair;

  // release sweep
  logic              sweep_needed;
  logic              sweep_idle;
  logic              mask_pending;
  logic              scanner_turn;
  logic              sweep_at_rest;
  logic              engine_idle;
  logic              invalidate;
  logic              sweep_view_read;
  logic              sweep_view_write;
  logic [SLOT_W-1:0] sweep_slot;
  logic [31:0]       sweep_in_clear;
  logic [31:0]       sweep_out_clear;
  logic [191:0]      row_in;
  logic [191:0]      row_out;
  logic              sweep_busy_issue;
  logic [4:0]        sweep_busy_input;
  logic [4:0]        sweep_busy_output;
  logic              release_valid;
  logic              release_ready;
  logic [4:0]        release_input;
  logic [4:0]        release_output;
  logic              release_in_flight;

  // slot search control
  logic              fetch;
  logic [4:0]        fetch_input;
  logic [4:0]        fetch_output;
  logic              take_direct;
  logic              take_swap;
  logic              toggle_start;
  logic              toggle_input_side;
  logic [4:0]        toggle_port;
  logic              found_common;
  logic              found_input_free;
  logic              found_output_free;
  logic [SLOT_W-1:0] slot;
  logic [SLOT_W-1:0] slot_a;
  logic [SLOT_W-1:0] slot_b;
  logic              cached_input_valid;
  logic [4:0]        cached_input;
  logic              cached_input_full;
  logic [31:0]       input_full;
  logic [31:0]       output_full;
  logic              busy_ports_idle;

  // walker control
  logic              read_issue;
  logic              read_into_b;
  logic [SLOT_W-1:0] read_slot;
  logic              write_issue;
  logic              write_from_b;
  logic [SLOT_W-1:0] write_slot;
  logic [4:0]        edit_input;
  logic [4:0]        edit_output;
  logic              walk_start;
  logic [4:0]        walk_output;
  logic              walk_end;
  logic              hop;
  logic              end_on_input;
  logic [4:0]        end_port;
  logic              views_idle;

  tsa_req_table u_req_table (
    .clk            (clk),
    .srst_n         (srst_n),
    .init_done      (init_done),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_op         (upd_op),
    .upd_input      (upd_input),
    .upd_output     (upd_output),
    .upd_value      (upd_value),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_write     (pair_write),
    .pair_index     (pair_index),
    .pair_wdata     (pair_wdata),
    .pair_done      (pair_done),
    .pair_rdata     (pair_rdata),
    .load_request   (load_request),
    .load_word      (load_word),
    .load_grant     (load_grant),
    .close_request  (close_request),
    .close_grant    (close_grant),
    .open_valid     (open_valid),
    .open_index     (open_index),
    .open_word      (open_word),
    .target_changed (target_changed),
    .write_pending  (write_pending),
    .count_inc      (count_inc),
    .count_pair     (count_pair),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_input  (release_input),
    .release_output (release_output),
    .release_in_flight (release_in_flight),
    .req_ce         (req_ce),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_rdata      (req_rdata)
  );

  tsa_scanner u_scanner (
    .clk                (clk),
    .srst_n             (srst_n),
    .init_done          (init_done),
    .enable             (enable),
    .pause_req          (pause_req),
    .sweep_needed       (sweep_needed),
    .sweep_idle         (sweep_idle),
    .mask_pending       (mask_pending),
    .scanner_turn       (scanner_turn),
    .release_event      (ev_release),
    .open_valid         (open_valid),
    .open_index         (open_index),
    .open_word          (open_word),
    .load_request       (load_request),
    .load_word          (load_word),
    .load_grant         (load_grant),
    .close_request      (close_request),
    .close_grant        (close_grant),
    .target_changed     (target_changed),
    .input_full         (input_full),
    .output_full        (output_full),
    .cached_input_valid (cached_input_valid),
    .cached_input       (cached_input),
    .cached_input_full  (cached_input_full),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_pair            (op_pair),
    .op_input           (op_input),
    .op_output          (op_output),
    .pair_short         (pair_short),
    .open_over          (open_over),
    .parked             (scanner_parked),
    .op_blocked         (op_blocked),
    .blocked_pair       (blocked_pair),
    .count_change       (count_inc),
    .settled_state      (settled_state),
    .ev_blocked         (ev_blocked),
    .ev_round_end       (ev_round_end)
  );

  tsa_alloc_ctrl #(
    .FRAME (FRAME)
  ) u_alloc_ctrl (
    .clk               (clk),
    .srst_n            (srst_n),
    .init_done         (init_done),
    .enable            (enable),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_pair           (op_pair),
    .op_input          (op_input),
    .op_output         (op_output),
    .pair_short        (pair_short),
    .op_blocked        (op_blocked),
    .blocked_pair      (blocked_pair),
    .idle              (alloc_idle),
    .count_inc         (count_inc),
    .count_pair        (count_pair),
    .fetch             (fetch),
    .fetch_input       (fetch_input),
    .fetch_output      (fetch_output),
    .take_direct       (take_direct),
    .take_swap         (take_swap),
    .toggle_start      (toggle_start),
    .toggle_input_side (toggle_input_side),
    .toggle_port       (toggle_port),
    .found_common      (found_common),
    .found_input_free  (found_input_free),
    .found_output_free (found_output_free),
    .slot              (slot),
    .slot_a            (slot_a),
    .slot_b            (slot_b),
    .read_issue        (read_issue),
    .read_into_b       (read_into_b),
    .read_slot         (read_slot),
    .write_issue       (write_issue),
    .write_from_b      (write_from_b),
    .write_slot        (write_slot),
    .edit_input        (edit_input),
    .edit_output       (edit_output),
    .walk_start        (walk_start),
    .walk_output       (walk_output),
    .walk_end          (walk_end),
    .hop               (hop),
    .end_on_input      (end_on_input),
    .end_port          (end_port),
    .ev_direct         (ev_direct),
    .ev_swap           (ev_swap),
    .ev_hop            (ev_hop),
    .ev_walk           (ev_walk)
  );

  tsa_slot_search #(
    .FRAME (FRAME)
  ) u_slot_search (
    .clk                (clk),
    .srst_n             (srst_n),
    .scan_en            (scan_en),
    .fetch              (fetch),
    .fetch_input        (fetch_input),
    .fetch_output       (fetch_output),
    .take_direct        (take_direct),
    .take_swap          (take_swap),
    .invalidate         (invalidate),
    .sweep_issue        (sweep_busy_issue),
    .sweep_input        (sweep_busy_input),
    .sweep_output       (sweep_busy_output),
    .sweep_slot         (sweep_slot),
    .toggle_start       (toggle_start),
    .toggle_input_side  (toggle_input_side),
    .toggle_port        (toggle_port),
    .found_common       (found_common),
    .found_input_free   (found_input_free),
    .found_output_free  (found_output_free),
    .slot               (slot),
    .slot_a             (slot_a),
    .slot_b             (slot_b),
    .cached_input_valid (cached_input_valid),
    .cached_input       (cached_input),
    .cached_input_full  (cached_input_full),
    .input_full         (input_full),
    .output_full        (output_full),
    .ports_idle         (busy_ports_idle),
    .busy_in_ce         (busy_in_ce),
    .busy_in_we         (busy_in_we),
    .busy_in_addr       (busy_in_addr),
    .busy_in_wdata      (busy_in_wdata),
    .busy_in_rdata      (busy_in_rdata),
    .busy_out_ce        (busy_out_ce),
    .busy_out_we        (busy_out_we),
    .busy_out_addr      (busy_out_addr),
    .busy_out_wdata     (busy_out_wdata),
    .busy_out_rdata     (busy_out_rdata)
  );

  tsa_walker #(
    .FRAME (FRAME)
  ) u_walker (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .read_issue     (read_issue),
    .read_into_b    (read_into_b),
    .read_slot      (read_slot),
    .write_issue    (write_issue),
    .write_from_b   (write_from_b),
    .write_slot     (write_slot),
    .edit_input     (edit_input),
    .edit_output    (edit_output),
    .walk_start     (walk_start),
    .walk_output    (walk_output),
    .walk_end       (walk_end),
    .hop            (hop),
    .end_on_input   (end_on_input),
    .end_port       (end_port),
    .sweep_read     (sweep_view_read),
    .sweep_write    (sweep_view_write),
    .sweep_slot     (sweep_slot),
    .sweep_in_clear (sweep_in_clear),
    .sweep_out_clear(sweep_out_clear),
    .row_in         (row_in),
    .row_out        (row_out),
    .views_idle     (views_idle),
    .in_view_ce     (in_view_ce),
    .in_view_we     (in_view_we),
    .in_view_addr   (in_view_addr),
    .in_view_wdata  (in_view_wdata),
    .in_view_rdata  (in_view_rdata),
    .out_view_ce    (out_view_ce),
    .out_view_we    (out_view_we),
    .out_view_addr  (out_view_addr),
    .out_view_wdata (out_view_wdata),
    .out_view_rdata (out_view_rdata)
  );

  assign engine_idle = scanner_parked && alloc_idle && views_idle && busy_ports_idle;

  tsa_sweep #(
    .FRAME (FRAME)
  ) u_sweep (
    .clk             (clk),
    .srst_n          (srst_n),
    .init_done       (init_done),
    .enable          (enable),
    .pause_req       (pause_req),
    .req_ce          (req_ce),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .open_over       (open_over),
    .word_closed     (close_grant),
    .engine_idle     (engine_idle),
    .sweep_needed    (sweep_needed),
    .sweep_idle      (sweep_idle),
    .mask_pending    (mask_pending),
    .scanner_turn    (scanner_turn),
    .at_rest         (sweep_at_rest),
    .invalidate      (invalidate),
    .view_read       (sweep_view_read),
    .view_write      (sweep_view_write),
    .view_slot       (sweep_slot),
    .in_clear        (sweep_in_clear),
    .out_clear       (sweep_out_clear),
    .row_in          (row_in),
    .row_out         (row_out),
    .busy_issue      (sweep_busy_issue),
    .busy_input      (sweep_busy_input),
    .busy_output     (sweep_busy_output),
    .count_valid     (release_valid),
    .count_ready     (release_ready),
    .count_input     (release_input),
    .count_output    (release_output),
    .count_in_flight (release_in_flight),
    .ev_release      (ev_release)
  );

  // The commit copy owns the out-view while paused. Target updates and
  // register port accesses go on in the request memory, because the scanner
  // holds its word and starts no operation until the pause ends.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      settled <= 1'b0;
      paused <= 1'b0;
    end else begin
      settled <= enable && settled_state && !target_changed && !upd_valid && !write_pending && alloc_idle && views_idle && busy_ports_idle && sweep_idle && !sweep_needed && !mask_pending;
      paused <= pause_req && alloc_idle && views_idle && busy_ports_idle && sweep_at_rest;
    end
  end

endmodule
