module tsa_scanner (
  input  logic          clk,
  input  logic          srst_n,
  input  logic          init_done,
  input  logic          enable,
  input  logic          pause_req,
  input  logic          sweep_needed,
  input  logic          sweep_idle,
  input  logic          mask_pending,
  input  logic          scanner_turn,
  input  logic          release_event,

  input  logic          open_valid,
  input  logic [5:0]    open_index,
  input  logic [255:0]  open_word,
  output logic          load_request,
  output logic [5:0]    load_word,
  input  logic          load_grant,
  output logic          close_request,
  input  logic          close_grant,
  input  logic          target_changed,

  input  logic [31:0]   input_full,
  input  logic [31:0]   output_full,
  input  logic          cached_input_valid,
  input  logic [4:0]    cached_input,
  input  logic          cached_input_full,

  output logic          op_valid,
  input  logic          op_ready,
  output logic [3:0]    op_pair,
  output logic [4:0]    op_input,
  output logic [4:0]    op_output,
  output logic [15:0]   pair_short,
  output logic          open_over,
  output logic          parked,
  input  logic          op_blocked,
  input  logic [3:0]    blocked_pair,
  input  logic          count_change,

  output logic          settled_state,
  output logic          ev_blocked,
  output logic          ev_round_end
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SCAN,
    CLOSE,
    YIELD
  } state_t;

  state_t       state;
  logic [5:0]   word;
  logic         round_clean;
  logic         change_now;
  logic [15:0]  blocked_mask;
  logic [15:0]  blocked_now;
  logic [15:0]  pair_over;
  logic         scanner_may_go;
  logic [3:0]   pick_pointer;
  logic [15:0]  pick_priority;
  logic [15:0]  pick_grant;
  logic         pick_found;

  logic [4:0]   word_input;
  logic         word_half;
  logic         input_is_full;
  logic [15:0]  output_is_full;
  logic [15:0]  serve;
  logic [15:0]  report;
  logic [15:0]  report_lowest;
  logic         scanning;
  logic         word_done;
  logic         accept;

  assign word_input = open_index[5:1];
  assign word_half = open_index[0];

  // pair status of the open word
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pair_short[k] = open_word[16*k+8 +: 8] < open_word[16*k +: 8];
      pair_over[k] = open_word[16*k+8 +: 8] > open_word[16*k +: 8];
      output_is_full[k] = output_full[{word_half, 4'(k)}];
    end
  end

  // The full flag of an input is written one cycle after its cached row
  // changes, so the cached row decides for the current input.
  assign input_is_full = (cached_input_valid && cached_input == word_input) ? cached_input_full : input_full[word_input];

  always_comb begin
    blocked_now = '0;
    blocked_now[blocked_pair] = op_blocked;
  end

  assign open_over = open_valid && (|pair_over);
  assign serve = pair_short & ~output_is_full & {16{!input_is_full}} & ~blocked_mask & ~blocked_now;
  assign report = pair_short & (output_is_full | {16{input_is_full}}) & ~blocked_mask & ~blocked_now;
  assign report_lowest = report & (~report + 16'd1);

  assign scanning = (state == SCAN) && open_valid && enable && !pause_req;

  // rotating pair priority
  always_comb begin
    pick_priority = '0;
    pick_priority[pick_pointer] = 1'b1;
  end

  tsa_find_first #(
    .WIDTH (16)
  ) u_pick (
    .request         (serve),
    .priority_onehot (pick_priority),
    .grant           (pick_grant),
    .index           (op_pair),
    .found           (pick_found)
  );

  assign op_valid = scanning && pick_found;
  assign op_input = word_input;
  assign op_output = {word_half, op_pair};
  assign accept = op_valid && op_ready;

  assign word_done = scanning && !pick_found && !(|report) && !op_blocked && op_ready;

  // A clean word is closed in the same cycle as the next word is loaded.
  // The last word of a round is not, because the round may settle there, nor
  // a word after which the sweep takes its turn.
  assign close_request = (state == CLOSE) && !pause_req;
  assign load_request = ((state == LOAD) || ((state == CLOSE) && (word != 6'd63) && !sweep_needed)) && !pause_req;

  // The scanner and the sweep take turns while a pair is above its target.
  assign scanner_may_go = sweep_idle && (scanner_turn || (!sweep_needed && !mask_pending));
  assign parked = (state == IDLE) || (state == YIELD);
  assign load_word = (state == CLOSE) ? word + 1'b1 : word;

  assign change_now = target_changed || count_change || release_event || !enable;

  // word and round sequence
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      word <= '0;
      round_clean <= 1'b0;
      settled_state <= 1'b0;
      blocked_mask <= '0;
      pick_pointer <= '0;
      ev_blocked <= 1'b0;
      ev_round_end <= 1'b0;
    end else begin
      ev_blocked <= 1'b0;
      ev_round_end <= 1'b0;
      if (change_now) begin
        round_clean <= 1'b0;
      end
      if (target_changed || !enable) begin
        settled_state <= 1'b0;
      end
      unique case (state)
        IDLE: begin
          if (init_done && enable && !settled_state && !pause_req && scanner_may_go) begin
            state <= LOAD;
            word <= '0;
            round_clean <= !change_now;
          end
        end
        LOAD: begin
          if (load_grant) begin
            state <= SCAN;
            blocked_mask <= '0;
          end
        end
        SCAN: begin
          if (word_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_grant) begin
            if (word == 6'd63) begin
              ev_round_end <= 1'b1;
              if (round_clean && !change_now && !sweep_needed) begin
                settled_state <= 1'b1;
                state <= IDLE;
              end else begin
                round_clean <= !change_now;
                state <= sweep_needed ? YIELD : LOAD;
              end
            end else if (sweep_needed) begin
              state <= YIELD;
            end else if (load_grant) begin
              state <= SCAN;
              blocked_mask <= '0;
            end else begin
              state <= LOAD;
            end
            word <= word + 1'b1;
          end
        end
        YIELD: begin
          if (scanner_may_go) begin
            state <= LOAD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (op_blocked) begin
        ev_blocked <= 1'b1;
        blocked_mask <= blocked_mask | blocked_now;
      end else if (scanning && (|report)) begin
        ev_blocked <= 1'b1;
        blocked_mask <= blocked_mask | report_lowest;
      end
      if (accept) begin
        pick_pointer <= op_pair + 1'b1;
      end
    end
  end

endmodule
