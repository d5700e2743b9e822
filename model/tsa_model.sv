package tsa_model_pkg;

  localparam int PORTS = 32;
  localparam int FRAME = 256;
  localparam int COUNT_MAX = 255;
  localparam int WORDS = 64;
  localparam int WORD_PAIRS = 16;

  localparam int OP_SET = 0;
  localparam int OP_ADD = 1;
  localparam int OP_SUBTRACT = 2;
  localparam int OP_NOP = 3;

  // costs of the throughput budget, in core cycles
  localparam int DIRECT_CYCLES = 2;
  localparam int PAIR_CHANGE_CYCLES = 8;
  localparam int SWAP_CYCLES = 10;
  localparam int SWEEP_ROW_CYCLES = 5;
  localparam int RELEASE_ROW_CYCLES = 11;
  localparam int RELEASE_HIT_CYCLES = 2;
  localparam int PORT_WRITE_CYCLES = 2;
  localparam int TURN_ROWS = 16;

  // Loop bounds are variables because Verilator unrolls loops with constant bounds, which made the
  // testbench take many minutes to compile.
  int port_count = PORTS;
  int pair_count = PORTS * PORTS;
  int slot_count = FRAME;
  int word_count = WORDS;
  int word_pair_count = WORD_PAIRS;

  // walker activity seen by the bound observer
  bit walker_bound = 0;
  longint walks_observed = 0;
  longint hops_observed = 0;
  longint walk_cycles_observed = 0;

  // core clock edges with rst_n held low, for the clock-gate observer
  int core_reset_edges = 0;

  // A stream word can wait this many cycles inside the core before it is applied, so a register
  // access within that window may meet it in either order.
  localparam int STREAM_SLACK = 48;

  typedef logic [6*PORTS-1:0] row_t;

  typedef struct {
    longint cycle;
    int op;
    int value;
  } demand_event_t;

  typedef struct {
    longint cycle;
    int value;
  } target_value_t;

  function automatic logic [31:0] demand_word(int op, int i, int j, int value);
    logic [31:0] word;
    word = '0;
    word[31:30] = 2'(op);
    word[28:24] = 5'(i);
    word[20:16] = 5'(j);
    word[7:0] = 8'(value);
    return word;
  endfunction

  function automatic int apply_op(int target, int op, int value);
    case (op)
      OP_SET: return value;
      OP_ADD: return (target + value > COUNT_MAX) ? COUNT_MAX : target + value;
      OP_SUBTRACT: return (target < value) ? 0 : target - value;
      default: return target;
    endcase
  endfunction

  function automatic int field_valid(row_t row, int j);
    return int'(row[6*j+5]);
  endfunction

  function automatic int field_input(row_t row, int j);
    return int'(row[6*j+:5]);
  endfunction

  // first fault of a row as a partial permutation
  function automatic string row_fault(row_t row);
    bit [PORTS-1:0] seen;
    seen = '0;
    for (int j = 0; j < port_count; j++) begin
      if (!row[6*j+5]) begin
        if (row[6*j+:5] != 5'd0) return $sformatf("output %0d is unconnected but carries input %0d", j, row[6*j+:5]);
      end else begin
        if (seen[row[6*j+:5]]) return $sformatf("input %0d appears twice (again at output %0d)", row[6*j+:5], j);
        seen[row[6*j+:5]] = 1'b1;
      end
    end
    return "";
  endfunction

  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real fraction();
      bit [63:0] value;
      value = next();
      return real'(value >> 11) / 9007199254740992.0;
    endfunction

    function void permutation(ref int order[PORTS]);
      int k;
      int swap_value;
      for (int n = 0; n < port_count; n++) order[n] = n;
      for (int n = port_count - 1; n > 0; n--) begin
        k = below(n + 1);
        swap_value = order[n];
        order[n] = order[k];
        order[k] = swap_value;
      end
    endfunction
  endclass

  // targets as set through the ports
  class target_model;
    // A target holds several possible values only while the order of two updates is free.
    int possible[PORTS][PORTS][$];
    demand_event_t words[PORTS][PORTS][$];
    target_value_t history[PORTS][PORTS][$];

    function new();
      clear(0);
    endfunction

    function void clear(longint cycle);
      for (int i = 0; i < port_count; i++) begin
        for (int j = 0; j < port_count; j++) begin
          possible[i][j] = '{0};
          words[i][j] = {};
          history[i][j] = {};
          history[i][j].push_back('{cycle, 0});
        end
      end
    endfunction

    function void remember(int i, int j, longint cycle);
      for (int n = 0; n < possible[i][j].size(); n++) history[i][j].push_back('{cycle, possible[i][j][n]});
      while (history[i][j].size() > 96) void'(history[i][j].pop_front());
    endfunction

    function void keep_unique(int i, int j);
      int unique_values[$];
      for (int n = 0; n < possible[i][j].size(); n++) begin
        bit found;
        found = 0;
        for (int m = 0; m < unique_values.size(); m++) if (unique_values[m] == possible[i][j][n]) found = 1;
        if (!found) unique_values.push_back(possible[i][j][n]);
      end
      possible[i][j] = unique_values;
    endfunction

    function void apply_word(logic [31:0] word, longint cycle);
      int op;
      int i;
      int j;
      int value;
      op = int'(word[31:30]);
      i = int'(word[28:24]);
      j = int'(word[20:16]);
      value = int'(word[7:0]);
      if (op == OP_NOP) return;
      for (int n = 0; n < possible[i][j].size(); n++) possible[i][j][n] = apply_op(possible[i][j][n], op, value);
      keep_unique(i, j);
      words[i][j].push_back('{cycle, op, value});
      while (words[i][j].size() > 64) void'(words[i][j].pop_front());
      remember(i, j, cycle);
    endfunction

    // register write placed among the stream words it may have met
    function void write_results(int i, int j, int value, longint start_cycle, ref int results[$]);
      int met[$];
      int result;
      for (int n = 0; n < words[i][j].size(); n++) if (words[i][j][n].cycle >= start_cycle - STREAM_SLACK) met.push_back(n);
      for (int k = 0; k <= met.size(); k++) begin
        result = value;
        for (int m = k; m < met.size(); m++) result = apply_op(result, words[i][j][met[m]].op, words[i][j][met[m]].value);
        results.push_back(result);
      end
    endfunction

    function void apply_write(int i, int j, int value, longint start_cycle, longint cycle);
      int results[$];
      write_results(i, j, value, start_cycle, results);
      possible[i][j] = results;
      keep_unique(i, j);
      remember(i, j, cycle);
    endfunction

    // write dropped by a register port reset
    function void maybe_write(int i, int j, int value, longint start_cycle, longint cycle);
      int results[$];
      write_results(i, j, value, start_cycle, results);
      foreach (results[n]) possible[i][j].push_back(results[n]);
      keep_unique(i, j);
      remember(i, j, cycle);
    endfunction

    function bit is_possible(int i, int j, int value);
      for (int n = 0; n < possible[i][j].size(); n++) if (possible[i][j][n] == value) return 1;
      return 0;
    endfunction

    // values a read may return
    function bit read_matches(int i, int j, int value, longint start_cycle);
      longint window_start;
      longint window_cycle;
      window_start = start_cycle - STREAM_SLACK;
      window_cycle = -1;
      for (int n = history[i][j].size() - 1; n >= 0; n--) begin
        if (history[i][j][n].cycle >= window_start) begin
          if (history[i][j][n].value == value) return 1;
        end else begin
          if (window_cycle < 0) window_cycle = history[i][j][n].cycle;
          if (history[i][j][n].cycle != window_cycle) break;
          if (history[i][j][n].value == value) return 1;
        end
      end
      return is_possible(i, j, value);
    endfunction

    function void settle_on(int i, int j, int value, longint cycle);
      possible[i][j] = '{value};
      remember(i, j, cycle);
    endfunction

    function bit certain(int i, int j);
      return possible[i][j].size() == 1;
    endfunction

    function int current(int i, int j);
      return possible[i][j][0];
    endfunction

    function int highest(int i, int j);
      int top;
      top = 0;
      for (int n = 0; n < possible[i][j].size(); n++) if (possible[i][j][n] > top) top = possible[i][j][n];
      return top;
    endfunction

    function int input_sum(int i);
      int total;
      total = 0;
      for (int j = 0; j < port_count; j++) total += possible[i][j][0];
      return total;
    endfunction

    function int output_sum(int j);
      int total;
      total = 0;
      for (int i = 0; i < port_count; i++) total += possible[i][j][0];
      return total;
    endfunction

    function bit oversubscribed();
      for (int k = 0; k < port_count; k++) begin
        if (input_sum(k) > FRAME || output_sum(k) > FRAME) return 1;
      end
      return 0;
    endfunction
  endclass

  // frame read back by strobes
  class frame_view;
    row_t rows[FRAME];
    bit present[FRAME];
    int count[PORTS][PORTS];
    int input_load[PORTS];
    int output_load[PORTS];

    function new();
      for (int s = 0; s < slot_count; s++) begin
        rows[s] = '0;
        present[s] = 0;
      end
    endfunction

    function bit complete();
      for (int s = 0; s < slot_count; s++) if (!present[s]) return 0;
      return 1;
    endfunction

    // pair tally and faulty rows
    function int tally(string label);
      int faults;
      string fault;
      faults = 0;
      for (int i = 0; i < port_count; i++) begin
        input_load[i] = 0;
        output_load[i] = 0;
        for (int j = 0; j < port_count; j++) count[i][j] = 0;
      end
      for (int s = 0; s < slot_count; s++) begin
        fault = row_fault(rows[s]);
        if (fault != "") begin
          faults++;
          if (faults <= 4) $display("ERROR %s: slot %0d: %s", label, s, fault);
        end
        for (int j = 0; j < port_count; j++) begin
          if (rows[s][6*j+5]) begin
            count[rows[s][6*j+:5]][j]++;
            input_load[rows[s][6*j+:5]]++;
            output_load[j]++;
          end
        end
      end
      return faults;
    endfunction

    function bit same_as(frame_view other);
      for (int s = 0; s < slot_count; s++) if (rows[s] != other.rows[s]) return 0;
      return 1;
    endfunction

    function void copy_from(frame_view other);
      for (int s = 0; s < slot_count; s++) begin
        rows[s] = other.rows[s];
        present[s] = other.present[s];
      end
    endfunction
  endclass

  // edge colouring with rotating priorities
  class colouring_model;
    bit [FRAME-1:0] busy_in[PORTS];
    bit [FRAME-1:0] busy_out[PORTS];
    int in_field[FRAME][PORTS];
    int out_field[FRAME][PORTS];
    int target[PORTS][PORTS];
    int allocated[PORTS][PORTS];
    int word_pointer[WORDS];
    int slot_pointer;
    int sweep_row;
    int scan_word;
    longint direct;
    longint swaps;
    longint path_edges;
    longint releases;
    longint blocked;
    longint pair_runs;
    longint turns;
    longint sweep_rows;
    longint release_rows;
    longint port_cycles;
    longint cycles;
    int longest_path;

    function new();
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < port_count; k++) begin
        busy_in[k] = '0;
        busy_out[k] = '0;
      end
      for (int s = 0; s < slot_count; s++) begin
        for (int k = 0; k < port_count; k++) begin
          in_field[s][k] = -1;
          out_field[s][k] = -1;
        end
      end
      for (int i = 0; i < port_count; i++) begin
        for (int j = 0; j < port_count; j++) begin
          target[i][j] = 0;
          allocated[i][j] = 0;
        end
      end
      for (int w = 0; w < word_count; w++) word_pointer[w] = 0;
      slot_pointer = 0;
      sweep_row = 0;
      scan_word = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      direct = 0;
      swaps = 0;
      path_edges = 0;
      releases = 0;
      blocked = 0;
      pair_runs = 0;
      turns = 0;
      sweep_rows = 0;
      release_rows = 0;
      port_cycles = 0;
      cycles = 0;
      longest_path = 0;
    endfunction

    function void load_frame(frame_view frame);
      clear();
      for (int s = 0; s < slot_count; s++) begin
        for (int j = 0; j < port_count; j++) begin
          if (frame.rows[s][6*j+5]) place(int'(frame.rows[s][6*j+:5]), j, s);
        end
      end
      for (int i = 0; i < port_count; i++) begin
        for (int j = 0; j < port_count; j++) target[i][j] = allocated[i][j];
      end
    endfunction

    function int first_free(bit [FRAME-1:0] busy, int from);
      int s;
      for (int n = 0; n < slot_count; n++) begin
        s = (from + n) % FRAME;
        if (!busy[s]) return s;
      end
      return -1;
    endfunction

    function int free_slots(bit [FRAME-1:0] busy);
      return FRAME - $countones(busy);
    endfunction

    function void place(int i, int j, int s);
      in_field[s][i] = j;
      out_field[s][j] = i;
      busy_in[i][s] = 1'b1;
      busy_out[j][s] = 1'b1;
      allocated[i][j]++;
    endfunction

    function void remove(int i, int j, int s);
      in_field[s][i] = -1;
      out_field[s][j] = -1;
      busy_in[i][s] = 1'b0;
      busy_out[j][s] = 1'b0;
      allocated[i][j]--;
    endfunction

    // alternating a/b path from output j
    function int walk(int j, int a, int b, output int end_vertex, output bit end_is_input, ref int edge_input[$], ref int edge_output[$], ref int edge_slot[$]);
      int vertex;
      bit at_input;
      int colour;
      int next;
      vertex = j;
      at_input = 0;
      colour = a;
      forever begin
        if (at_input) next = in_field[colour][vertex];
        else next = out_field[colour][vertex];
        if (next < 0 || edge_slot.size() > 2 * PORTS) break;
        if (at_input) begin
          edge_input.push_back(vertex);
          edge_output.push_back(next);
        end else begin
          edge_input.push_back(next);
          edge_output.push_back(vertex);
        end
        edge_slot.push_back(colour);
        vertex = next;
        at_input = !at_input;
        colour = (colour == a) ? b : a;
      end
      end_vertex = vertex;
      end_is_input = at_input;
      return edge_slot.size();
    endfunction

    function int swap_and_place(int i, int j, int a, int b);
      int edge_input[$];
      int edge_output[$];
      int edge_slot[$];
      int end_vertex;
      bit end_is_input;
      int length;
      length = walk(j, a, b, end_vertex, end_is_input, edge_input, edge_output, edge_slot);
      foreach (edge_slot[n]) remove(edge_input[n], edge_output[n], edge_slot[n]);
      foreach (edge_slot[n]) place(edge_input[n], edge_output[n], (edge_slot[n] == a) ? b : a);
      place(i, j, a);
      return length;
    endfunction

    // one slot for a pair, 0 when blocked
    function bit assign_one(int i, int j);
      bit [FRAME-1:0] common;
      int s;
      int a;
      int b;
      int length;
      common = busy_in[i] | busy_out[j];
      s = first_free(common, slot_pointer);
      if (s >= 0) begin
        place(i, j, s);
        direct++;
        slot_pointer = (s + 1) % FRAME;
        return 1;
      end
      a = first_free(busy_in[i], slot_pointer);
      b = first_free(busy_out[j], slot_pointer);
      if (a < 0 || b < 0) return 0;
      length = swap_and_place(i, j, a, b);
      swaps++;
      path_edges += length;
      if (length > longest_path) longest_path = length;
      slot_pointer = (a + 1) % FRAME;
      return 1;
    endfunction

    function void apply_word(logic [31:0] word);
      int i;
      int j;
      i = int'(word[28:24]);
      j = int'(word[20:16]);
      target[i][j] = apply_op(target[i][j], int'(word[31:30]), int'(word[7:0]));
    endfunction

    function bit any_over();
      for (int i = 0; i < port_count; i++) begin
        for (int j = 0; j < port_count; j++) if (allocated[i][j] > target[i][j]) return 1;
      end
      return 0;
    endfunction

    // A row holds each pair once, so releasing a hit never changes another lookup of the same row.
    function int sweep_step(output int hits);
      int s;
      int j;
      s = sweep_row;
      hits = 0;
      for (int i = 0; i < port_count; i++) begin
        j = in_field[s][i];
        if (j >= 0 && allocated[i][j] > target[i][j]) begin
          remove(i, j, s);
          releases++;
          hits++;
        end
      end
      sweep_row = (s + 1) % FRAME;
      sweep_rows++;
      if (hits == 0) return SWEEP_ROW_CYCLES;
      release_rows++;
      return RELEASE_ROW_CYCLES + RELEASE_HIT_CYCLES * hits;
    endfunction

    // next short pair with a free slot at both ends, in scanner order from the current word
    function int next_short(int words_searched);
      int w;
      int i;
      int j;
      for (int n = 0; n < words_searched; n++) begin
        w = (scan_word + n) % WORDS;
        i = w / 2;
        for (int m = 0; m < word_pair_count; m++) begin
          j = (w % 2) * WORD_PAIRS + (word_pointer[w] + m) % WORD_PAIRS;
          if (allocated[i][j] < target[i][j] && free_slots(busy_in[i]) > 0 && free_slots(busy_out[j]) > 0) begin
            scan_word = w;
            return i * PORTS + j;
          end
        end
      end
      return -1;
    endfunction

    function int serve_pair(int i, int j);
      longint direct_before;
      longint swaps_before;
      longint edges_before;
      direct_before = direct;
      swaps_before = swaps;
      edges_before = path_edges;
      while (allocated[i][j] < target[i][j]) begin
        if (!assign_one(i, j)) begin
          blocked++;
          break;
        end
      end
      word_pointer[2 * i + j / WORD_PAIRS] = (j + 1) % WORD_PAIRS;
      pair_runs++;
      return int'(PAIR_CHANGE_CYCLES + DIRECT_CYCLES * (direct - direct_before) + SWAP_CYCLES * (swaps - swaps_before) + (path_edges - edges_before));
    endfunction

    // Stream words take the request memory port, as do the count writes of the sweep. A row's lookup
    // waits while a stream write has not reached the over mask, so a burst of words is taken before
    // the sweep goes on. While any pair is over, turns of the sweep alternate with the scanner serving
    // the next word of its round. The final clean round is left out.
    function void run_update(ref logic [31:0] words[$]);
      longint now;
      longint port_free;
      int taken;
      int hits;
      int pair;
      int word;
      now = 0;
      port_free = 0;
      taken = 0;
      forever begin
        while (taken < words.size() && port_free <= now) begin
          apply_word(words[taken]);
          port_free += PORT_WRITE_CYCLES;
          port_cycles += PORT_WRITE_CYCLES;
          taken++;
        end
        if (any_over() && taken < words.size()) begin
          if (port_free < now) port_free = now;
          while (taken < words.size()) begin
            apply_word(words[taken]);
            port_free += PORT_WRITE_CYCLES;
            port_cycles += PORT_WRITE_CYCLES;
            taken++;
          end
          now = port_free;
        end else if (any_over()) begin
          turns++;
          for (int row = 0; row < TURN_ROWS && any_over(); row++) begin
            now += sweep_step(hits);
            if (hits > 0) begin
              if (port_free < now) port_free = now;
              port_free += PORT_WRITE_CYCLES * hits;
              port_cycles += PORT_WRITE_CYCLES * hits;
            end
          end
          word = scan_word;
          pair = next_short(1);
          while (pair >= 0) begin
            now += serve_pair(pair / PORTS, pair % PORTS);
            pair = next_short(1);
          end
          scan_word = (word + 1) % WORDS;
        end else begin
          pair = next_short(WORDS);
          if (pair >= 0) now += serve_pair(pair / PORTS, pair % PORTS);
          else if (taken < words.size()) now = port_free;
          else break;
        end
      end
      cycles += (now > port_free) ? now : port_free;
    endfunction

    function void report(string label);
      $display("MODEL %s_direct %0d", label, direct);
      $display("MODEL %s_swaps %0d", label, swaps);
      if (swaps > 0) $display("MODEL %s_mean_path_edges %0.2f", label, real'(path_edges) / real'(swaps));
      else $display("MODEL %s_mean_path_edges 0.00", label);
      $display("MODEL %s_longest_path_edges %0d", label, longest_path);
      $display("MODEL %s_pair_runs %0d", label, pair_runs);
      $display("MODEL %s_releases %0d", label, releases);
      $display("MODEL %s_sweep_turns %0d", label, turns);
      $display("MODEL %s_sweep_rows %0d", label, sweep_rows);
      $display("MODEL %s_release_rows %0d", label, release_rows);
      if (release_rows > 0) $display("MODEL %s_hits_per_release_row %0.2f", label, real'(releases) / real'(release_rows));
      $display("MODEL %s_request_port_cycles %0d", label, port_cycles);
      $display("MODEL %s_estimated_cycles %0d", label, cycles);
    endfunction

    // path of a request whose input and output have one free slot each
    function int forced_path(int i, int j, output int a, output int b, output int end_vertex, output bit end_is_input);
      int edge_input[$];
      int edge_output[$];
      int edge_slot[$];
      a = -1;
      b = -1;
      end_vertex = -1;
      end_is_input = 0;
      if (free_slots(busy_in[i]) != 1 || free_slots(busy_out[j]) != 1) return -1;
      a = first_free(busy_in[i], 0);
      b = first_free(busy_out[j], 0);
      if (a == b) return 0;
      return walk(j, a, b, end_vertex, end_is_input, edge_input, edge_output, edge_slot);
    endfunction

    // request with forced slots
    function int apply_forced(int i, int j);
      int a;
      int b;
      int end_vertex;
      bit end_is_input;
      int length;
      length = forced_path(i, j, a, b, end_vertex, end_is_input);
      if (length < 0) return -1;
      if (length == 0) place(i, j, a);
      else void'(swap_and_place(i, j, a, b));
      return length;
    endfunction
  endclass

endpackage
