module tsa_commit #(
  parameter int FRAME = 256
) (
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     commit_request,
  input  logic                     abort_request,
  input  logic                     paused,
  output logic                     pause_req,
  output logic                     waiting,
  output logic                     copying,
  input  logic                     read_valid,
  input  logic [$clog2(FRAME)-1:0] read_row,
  output logic                     read_from_out_view,
  output logic                     out_view_owned,
  output logic                     out_view_ce,
  output logic [7:0]               out_view_addr,
  input  logic [191:0]             out_view_rdata,
  output logic                     live_ce,
  output logic                     live_we,
  output logic [7:0]               live_addr,
  output logic [191:0]             live_wdata
);

  localparam int SLOT_W = $clog2(FRAME);
  localparam logic [SLOT_W-1:0] LAST_ROW = SLOT_W'(FRAME - 1);

  typedef enum logic [1:0] {
    IDLE,
    PAUSE,
    COPY,
    FINISH
  } state_t;

  state_t            state;
  logic              start;
  logic              read_out_view;
  logic              read_live;
  logic              copy_read;
  logic [SLOT_W-1:0] copy_read_row;
  logic              copy_reads_done;
  logic              copy_read_issued;
  logic              copy_data_ready;
  logic [SLOT_W-1:0] copy_write_row;
  logic              route_issued;

  // The new frame starts at the strobe of slot 0, and from then on every
  // strobe of this frame reads the out-view. Copied rows are equal in both
  // tables, so the readout needs no record of which rows are done.
  assign start = state == PAUSE && paused && read_valid && read_row == '0;
  assign read_out_view = read_valid && (state == COPY || start);
  assign read_live = read_valid && !(state == COPY || start);
  assign copy_read = state == COPY && !copy_reads_done && !read_valid;

  // commit sequence
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (commit_request && !abort_request) begin
            state <= PAUSE;
          end
        end
        PAUSE: begin
          if (start) begin
            state <= COPY;
          end else if (abort_request) begin
            state <= IDLE;
          end
        end
        COPY: begin
          if (copy_data_ready && copy_write_row == LAST_ROW) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The commit owns the out-view from the start strobe until one cycle after
  // the last live write.
  assign pause_req = state != IDLE;
  assign out_view_owned = state == COPY || state == FINISH;
  assign waiting = state == PAUSE;
  assign copying = out_view_owned;

  // copy pipeline: out-view read, registered row, live write
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      copy_read_row <= '0;
      copy_reads_done <= 1'b0;
      copy_read_issued <= 1'b0;
      copy_data_ready <= 1'b0;
      copy_write_row <= '0;
    end else begin
      copy_read_issued <= copy_read;
      copy_data_ready <= copy_read_issued;
      if (start) begin
        copy_reads_done <= 1'b0;
      end else if (copy_read && copy_read_row == LAST_ROW) begin
        copy_reads_done <= 1'b1;
      end
      if (copy_read) begin
        copy_read_row <= copy_read_row == LAST_ROW ? '0 : copy_read_row + 1'b1;
      end
      if (copy_data_ready) begin
        copy_write_row <= copy_write_row == LAST_ROW ? '0 : copy_write_row + 1'b1;
      end
    end
  end

  // Both port sets hold zero through the init sweep, which is merged with
  // them by OR at the top.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_view_ce <= 1'b0;
      out_view_addr <= '0;
      route_issued <= 1'b0;
      read_from_out_view <= 1'b0;
      live_ce <= 1'b0;
      live_we <= 1'b0;
      live_addr <= '0;
      live_wdata <= '0;
    end else begin
      out_view_ce <= read_out_view || copy_read;
      if (read_out_view) begin
        out_view_addr <= 8'(read_row);
      end else if (copy_read) begin
        out_view_addr <= 8'(copy_read_row);
      end
      route_issued <= read_out_view;
      read_from_out_view <= route_issued;
      live_ce <= read_live || copy_data_ready;
      live_we <= copy_data_ready;
      if (copy_data_ready) begin
        live_addr <= 8'(copy_write_row);
        live_wdata <= out_view_rdata;
      end else if (read_live) begin
        live_addr <= 8'(read_row);
      end
    end
  end

endmodule
