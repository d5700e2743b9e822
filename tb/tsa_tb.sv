module tsa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tsa_model_pkg::*;

  localparam real CSR_PERIOD_NS = 8.0;
  localparam real CSR_DRIVE_NS = 1.0;
  localparam int LATENCY_LIMIT = 5;
  localparam int COUNTER_SLACK = 8;
  localparam int SWEEP_SETTLE_LIMIT = 3000;
  localparam int PAUSE_LEAD = 10;
  localparam int STOP_CYCLES = 150;
  localparam int STOP_HOLD_CYCLES = 400;
  localparam int TURN_SERVE_LIMIT = 3000;
  localparam int CLEAN_ROUND_LIMIT = 2000;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h400;
  localparam logic [11:0] ADDRESS_STATUS = 12'h401;
  localparam logic [11:0] ADDRESS_BLOCKED = 12'h402;
  localparam logic [11:0] ADDRESS_DIRECT_COUNT = 12'h403;
  localparam logic [11:0] ADDRESS_SWAP_COUNT = 12'h404;
  localparam logic [11:0] ADDRESS_HOP_COUNT = 12'h405;
  localparam logic [11:0] ADDRESS_WALK_CYCLES = 12'h406;
  localparam logic [11:0] ADDRESS_RELEASE_COUNT = 12'h407;
  localparam logic [11:0] ADDRESS_ACTIVE_CYCLES = 12'h408;
  localparam logic [11:0] ADDRESS_INFO = 12'h409;

  localparam int CSR_OK = 0;
  localparam int CSR_ERROR = 1;
  localparam int CSR_DROPPED = 2;
  localparam int CSR_TIMEOUT = 3;

  localparam int STATUS_SETTLED = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_COMMIT_WAITING = 2;
  localparam int STATUS_COMMIT_COPYING = 3;

  // ports
  // The resets start high and fall at time 0, so that the synchronisers see an edge.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic csr_clk = 1'b0;
  logic csr_rst_n = 1'b1;
  logic xbar_strobe = 1'b0;
  logic [7:0] xbar_slot = '0;
  logic [191:0] xbar_cfg;
  logic xbar_cfg_valid;
  logic dmd_valid = 1'b0;
  logic [31:0] dmd_data = '0;
  logic dmd_ready;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_err;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .xbar_strobe(xbar_strobe),
    .xbar_slot(xbar_slot),
    .xbar_cfg(xbar_cfg),
    .xbar_cfg_valid(xbar_cfg_valid),
    .dmd_valid(dmd_valid),
    .dmd_data(dmd_data),
    .dmd_ready(dmd_ready),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_err(csr_err),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real drive_ns = 0.2;
  real watchdog_ns = 1.0e6;
  int errors = 0;

  random_source rng;
  target_model targets;
  colouring_model estimator;

  // core side state
  longint cycle = 0;
  bit stream_taken = 0;
  longint words_taken = 0;
  longint first_take_cycle = -1;
  int core_resets = 0;
  bit core_quiet = 1;
  longint quiet_from = 0;
  longint released_at = -1;
  bit control_enable = 0;

  // stream sender
  logic [31:0] stream_queue[$];
  int stream_gap_percent = 0;
  bit stream_garbage = 1;

  // register port
  longint csr_cycle = 0;
  longint unsettled_read_at = -1;
  bit csr_ack_seen = 0;
  bit csr_err_seen = 0;
  logic [31:0] csr_rdata_seen = '0;
  int csr_resets = 0;
  realtime csr_aligned_at = -1.0;
  longint csr_start_cycle = 0;

  // port_recovery test
  bit recovery_watch = 0;
  bit recovery_fresh = 0;
  bit recovery_swept = 0;
  string recovery_case = "power-up";
  int request_cycles = 0;
  int ack_cycles = 0;
  int stray_acks = 0;

  // readout
  typedef struct {
    longint sampled;
    int slot;
    int pass;
    bit optional;
  } strobe_t;

  strobe_t strobes_pending[$];
  bit strobe_run = 0;
  bit skip_slot[FRAME];
  int strobe_next = 0;
  int strobe_pass = 0;
  int strobe_gap = 8;
  longint last_strobe_edge = -100;
  int latency_max = 0;
  longint rows_seen = 0;
  logic [191:0] last_cfg = '0;
  frame_view pass_frames[4];
  int pass_number[4];
  frame_view checked_frame;
  longint checked_total = 0;

  // The stimulus draws on the random source at every cycle, so a run that measures a figure keeps
  // the timing of every step before the measurement, and its frame checks until then take one step
  // at a time.
  bit figure_pending = 0;

  // loop counts of the tests
  int reset_kinds = 3;
  int access_kinds = 2;
  int stream_words = 2500;
  int register_writes = 300;
  int open_word_updates = 1200;
  int block_count = 4;
  int full_blocks = 2;
  int path_scenarios = 3;
  int port_reset_offsets = 7;
  int core_reset_steps = 24;
  int swap_cases = 4;
  int cache_delays[$] = '{40, 48, 56, 64, 80, -1};
  int open_word_first = 48;
  int open_word_last = 76;
  int pause_first = 40;
  int pause_cases = 60;
  string pause_name[2] = '{"enable drop", "commit"};
  int turn_permutations = 8;
  int turn_gap = 32;
  int turn_raise_words = 10;
  int turn_input = 9;
  int turn_output = 4;
  int turn_raise = 4;
  int stop_raise_permutations = 15;
  int stop_swap_gaps[$] = '{300, 700, 700, 700, 700, 700, 700, 700};
  int stop_sweep_gaps[$] = '{200, 400, 400, 400, 400, 400, 400, 400};
  int withdraw_offsets[$] = '{14, 15, 16, 17, 18, 19, 20, 21};
  int handover_delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // swap counters of the parts of a run
  longint phase_swaps[$];
  longint phase_hops[$];
  longint phase_walk_cycles[$];
  string phase_names[$];
  longint phase_walks_from = 0;
  longint phase_hops_from = 0;

  // traffic
  bit traffic_on = 0;
  int traffic_input_limit = 160;
  int traffic_pairs[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns * 0.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    random_source phase_source;
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase_source = new(longint'(phase_seed) * 7919 + 17);
    #(0.3 + 7.4 * phase_source.fraction());
    forever #(CSR_PERIOD_NS / 2.0) csr_clk = ~csr_clk;
  end

  initial begin
    forever begin
      #10000.0;
      if ($realtime >= watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // core side monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    stream_taken = 1'b0;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    // stream
    if (!rst_n && dmd_ready) fail("dmd_ready is high while rst_n is asserted");
    if (rst_n && released_at >= 0 && cycle - released_at < FRAME && dmd_ready)
      fail($sformatf("dmd_ready rose %0d cycles after rst_n was released, before an init sweep of %0d cycles could end", cycle - released_at, FRAME));
    if (dmd_valid && dmd_ready && rst_n) begin
      stream_taken = 1'b1;
      targets.apply_word(dmd_data, cycle);
      words_taken++;
      if (first_take_cycle < 0) first_take_cycle = cycle;
    end

    // reset and init window
    if (!rst_n) begin
      if (!core_quiet) quiet_from = cycle;
      core_quiet = 1'b1;
      released_at = -1;
    end else begin
      if (released_at < 0 && core_quiet) released_at = cycle;
      if (dmd_ready) core_quiet = 1'b0;
    end
    if (core_quiet && cycle > 2 && cycle - quiet_from >= 2) begin
      if (xbar_cfg_valid !== 1'b0) fail("xbar_cfg_valid is high during core reset or init");
      if (xbar_cfg !== '0) fail("xbar_cfg is not 0 during core reset or init");
    end

    // readout
    readout_edge();
  end

  function automatic void readout_edge();
    strobe_t entry;
    int latency;
    int index;
    string fault;
    if (xbar_strobe === 1'b1) begin
      if (cycle - last_strobe_edge < 4) fail("bench sent strobes closer than four cycles");
      last_strobe_edge = cycle;
      entry.sampled = cycle;
      entry.slot = int'(xbar_slot);
      entry.pass = strobe_pass;
      entry.optional = core_quiet || !rst_n;
      strobes_pending.push_back(entry);
    end
    if (xbar_cfg_valid === 1'b1 && !core_quiet) begin
      while (strobes_pending.size() > 0 && strobes_pending[0].optional && cycle - 1 - strobes_pending[0].sampled > LATENCY_LIMIT)
        void'(strobes_pending.pop_front());
      if (strobes_pending.size() == 0) begin
        fail("xbar_cfg_valid without a strobe");
      end else begin
        entry = strobes_pending.pop_front();
        latency = int'(cycle - 1 - entry.sampled);
        if (latency < 1 || latency > LATENCY_LIMIT)
          fail($sformatf("row of slot %0d loaded %0d edges after its strobe", entry.slot, latency));
        if (latency > latency_max) latency_max = latency;
        fault = row_fault(xbar_cfg);
        if (fault != "") fail($sformatf("row of slot %0d: %s", entry.slot, fault));
        index = entry.pass % 4;
        if (pass_number[index] != entry.pass) begin
          pass_number[index] = entry.pass;
          for (int s = 0; s < slot_count; s++) pass_frames[index].present[s] = 0;
        end
        pass_frames[index].rows[entry.slot] = xbar_cfg;
        pass_frames[index].present[entry.slot] = 1;
        rows_seen++;
      end
    end else if (!core_quiet && rst_n && xbar_cfg !== last_cfg && cycle > 4) begin
      fail("xbar_cfg changed without xbar_cfg_valid");
    end
    while (strobes_pending.size() > 0 && cycle - 1 - strobes_pending[0].sampled > LATENCY_LIMIT) begin
      if (!strobes_pending[0].optional) fail($sformatf("no row for the strobe of slot %0d", strobes_pending[0].slot));
      void'(strobes_pending.pop_front());
    end
    last_cfg = xbar_cfg;
  endfunction

  // register port monitor
  always @(posedge csr_clk) begin
    csr_cycle = csr_cycle + 1;
    csr_ack_seen = (csr_ack === 1'b1);
    if (csr_ack_seen) begin
      csr_err_seen = csr_err;
      csr_rdata_seen = csr_rdata;
      if (!csr_req && !recovery_watch) fail("csr_ack without a request");
    end
    if (!csr_rst_n && csr_ack === 1'b1) fail("csr_ack is high while csr_rst_n is asserted");
  end

  // Stimulus is driven at the falling edge by one static process, which costs Verilator less than a
  // timed loop for each input.
  always @(negedge clk) begin
    if (traffic_on && stream_queue.size() < 6) traffic_word();
    drive_stream();
    drive_strobe();
  end

  function automatic void drive_stream();
    if (stream_taken) void'(stream_queue.pop_front());
    if (dmd_valid && !stream_taken) return;
    if (stream_queue.size() > 0 && rng.below(100) >= stream_gap_percent) begin
      dmd_valid = 1'b1;
      dmd_data = stream_queue[0];
    end else begin
      dmd_valid = 1'b0;
      dmd_data = 32'(rng.next());
    end
  endfunction

  function automatic void drive_strobe();
    if (xbar_strobe) begin
      xbar_strobe = 1'b0;
      strobe_gap = 1;
      return;
    end
    strobe_gap++;
    if (strobe_run && strobe_gap >= 4) begin
      while (skip_slot[strobe_next] && strobe_next != 0) strobe_next = (strobe_next + 1) % FRAME;
      if (strobe_next == 0) strobe_pass++;
      xbar_slot = 8'(strobe_next);
      xbar_strobe = 1'b1;
      strobe_next = (strobe_next + 1) % FRAME;
    end else begin
      xbar_slot = 8'(rng.next());
    end
  endfunction

  function automatic void traffic_word();
    int i;
    int j;
    int op;
    int value;
    int pair;
    if (traffic_pairs.size() > 0) begin
      pair = traffic_pairs[rng.below(traffic_pairs.size())];
      i = pair / PORTS;
      j = pair % PORTS;
    end else begin
      i = rng.below(PORTS);
      j = rng.below(PORTS);
    end
    value = rng.between(1, 4);
    if (targets.highest(i, j) > 8 || targets.input_sum(i) + value > traffic_input_limit || targets.output_sum(j) + value > traffic_input_limit)
      op = OP_SUBTRACT;
    else
      op = (rng.below(3) == 0) ? OP_SUBTRACT : OP_ADD;
    if (rng.below(20) == 0) op = OP_NOP;
    send_op(op, i, j, value);
  endfunction

  function automatic void send_word(logic [31:0] word);
    logic [31:0] noise;
    noise = 32'(rng.next());
    if (stream_garbage) begin
      word[29] = noise[29];
      word[23:21] = noise[23:21];
      word[15:8] = noise[15:8];
    end
    stream_queue.push_back(word);
  endfunction

  function automatic void send_op(int op, int i, int j, int value);
    send_word(demand_word(op, i, j, value));
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic align_csr();
    @(posedge csr_clk);
    #(CSR_DRIVE_NS);
    csr_aligned_at = $realtime;
  endtask

  // reset at a random point of one register port cycle
  task automatic reset_in_cycle(int kind, int offset);
    #(offset * CSR_PERIOD_NS + 0.2 + 6.6 * rng.fraction());
    if (kind == 1) begin
      core_reset_pulse();
    end else if (kind == 0) begin
      assert_csr_reset();
      #(4.0 * CSR_PERIOD_NS - 0.01);
      csr_rst_n = 1'b1;
    end else begin
      assert_core_reset();
      assert_csr_reset();
      #(4.0 * CSR_PERIOD_NS - 0.02);
      rst_n = 1'b1;
      csr_rst_n = 1'b1;
    end
  endtask

  task automatic wait_stream_idle();
    int waited;
    waited = 0;
    while (stream_queue.size() > 0 || dmd_valid) begin
      core_cycles(1);
      waited++;
      if (waited > 200000) begin
        fail("stream words not taken");
        return;
      end
    end
  endtask

  // One process drives every register access, so that Verilator compiles the access once and not
  // at every call.
  class csr_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int outcome;
    longint start_cycle;
  endclass

  csr_request csr_requests[$];
  longint csr_issued = 0;
  longint csr_completed = 0;

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output int outcome);
    csr_request request;
    longint serial;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    csr_requests.push_back(request);
    csr_issued++;
    serial = csr_issued;
    // A wait on the comparison would give every call site a trigger of its own, and Verilator
    // evaluates all of them at every time step. The change of the counter is one trigger.
    while (csr_completed < serial) @(csr_completed);
    read_data = request.read_data;
    outcome = request.outcome;
  endtask

  initial begin
    csr_request request;
    int start_resets;
    int start_core_resets;
    int waited;
    int value_at_start;
    int i;
    int j;
    forever begin
      wait (csr_requests.size() > 0);
      request = csr_requests.pop_front();
      i = int'(request.address) / PORTS;
      j = int'(request.address) % PORTS;
      while (!csr_rst_n) #(1.0);
      if ($realtime != csr_aligned_at) begin
        @(posedge csr_clk);
        #(CSR_DRIVE_NS);
      end
      csr_req = 1'b1;
      csr_we = request.write;
      csr_addr = request.address;
      csr_wdata = request.data;
      csr_start_cycle = cycle;
      request.start_cycle = cycle;
      start_resets = csr_resets;
      start_core_resets = core_resets;
      value_at_start = (request.address < 12'h400) ? targets.current(i, j) : 0;
      request.read_data = '0;
      waited = 0;
      forever begin
        @(posedge csr_clk);
        #(CSR_DRIVE_NS);
        csr_aligned_at = $realtime;
        if (csr_ack_seen && csr_resets == start_resets) begin
          csr_req = 1'b0;
          request.outcome = csr_err_seen ? CSR_ERROR : CSR_OK;
          request.read_data = csr_rdata_seen;
          break;
        end
        if (csr_resets != start_resets) begin
          csr_req = 1'b0;
          request.outcome = CSR_DROPPED;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("register access to 0x%03h not acknowledged", request.address));
          csr_req = 1'b0;
          request.outcome = CSR_TIMEOUT;
          break;
        end
      end

      // effect on the targets
      if (request.address < 12'h400 && core_resets != start_core_resets) begin
        if (request.outcome == CSR_OK && !request.write && request.read_data[7:0] != 8'(value_at_start))
          fail($sformatf("read of pair (%0d,%0d) across a core reset returned target %0d without csr_err, not %0d", i, j, request.read_data[7:0], value_at_start));
      end else if (request.address < 12'h400 && request.write) begin
        if (request.outcome == CSR_OK) targets.apply_write(i, j, int'(request.data[7:0]), request.start_cycle, cycle);
        else if (request.outcome == CSR_DROPPED) targets.maybe_write(i, j, int'(request.data[7:0]), request.start_cycle, cycle);
      end
      if (request.write && request.address == ADDRESS_CONTROL && request.outcome == CSR_OK && core_resets == start_core_resets) control_enable = request.data[0];
      csr_completed++;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int outcome;
    csr_access(1'b1, address, data, ignored, outcome);
    if (outcome != CSR_OK) fail($sformatf("write of 0x%08h to 0x%03h ended with outcome %0d", data, address, outcome));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int outcome;
    csr_access(1'b0, address, '0, data, outcome);
    if (outcome != CSR_OK) fail($sformatf("read of 0x%03h ended with outcome %0d", address, outcome));
  endtask

  task automatic write_pair(int i, int j, int value);
    write_register(12'(i * PORTS + j), 32'(value));
  endtask

  task automatic read_pair(input int i, input int j, output int target, output int allocated);
    logic [31:0] data;
    longint start;
    start = cycle;
    read_register(12'(i * PORTS + j), data);
    target = int'(data[7:0]);
    allocated = int'(data[15:8]);
    if (data[31:16] != 0) fail($sformatf("pair (%0d,%0d) reads reserved bits 0x%04h", i, j, data[31:16]));
    if (!targets.read_matches(i, j, target, start))
      fail($sformatf("pair (%0d,%0d) reads target %0d, the model allows %p", i, j, target, targets.possible[i][j]));
    else if (!targets.certain(i, j) && targets.is_possible(i, j, target) && stream_queue.size() == 0 && !dmd_valid)
      targets.settle_on(i, j, target, cycle);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  task automatic set_enable(bit on);
    write_register(ADDRESS_CONTROL, {31'd0, on});
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = ADDRESS_DIRECT_COUNT; address <= ADDRESS_ACTIVE_CYCLES; address++) write_register(address, 32'hffff_ffff);
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] data;
    read_register(address, data);
    value = longint'(data);
  endtask

  // poll until settled
  task automatic wait_settled(input longint limit, output longint settled_cycle);
    logic [31:0] status;
    longint start;
    longint read_start;
    start = cycle;
    settled_cycle = -1;
    unsettled_read_at = -1;
    forever begin
      read_start = cycle;
      read_status(status);
      if (status[STATUS_SETTLED]) begin
        settled_cycle = cycle;
        return;
      end
      unsettled_read_at = read_start;
      if (cycle - start > limit) begin
        fail($sformatf("allocator not settled after %0d cycles (STATUS 0x%0h)", cycle - start, status));
        return;
      end
    end
  endtask

  task automatic settle(longint limit);
    longint ignored;
    wait_stream_idle();
    wait_settled(limit, ignored);
  endtask

  // Counters of an update that started between two known cycles and settled by the last status read.
  // ACTIVE_CYCLES then lies between the last read that saw the allocator busy and that settled read.
  task automatic check_counters(input string label, input longint assigned, input longint released, input longint start_early, input longint start_late, input longint settled_cycle);
    longint direct;
    longint swaps;
    longint releases;
    longint active;
    longint active_low;
    longint active_high;
    read_counter(ADDRESS_DIRECT_COUNT, direct);
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_RELEASE_COUNT, releases);
    read_counter(ADDRESS_ACTIVE_CYCLES, active);
    active_low = (unsettled_read_at < 0) ? 0 : unsettled_read_at - start_late - COUNTER_SLACK;
    active_high = settled_cycle - start_early + COUNTER_SLACK;
    if (direct + swaps != assigned) fail($sformatf("%s: %0d direct and %0d swaps for %0d assigned slots", label, direct, swaps, assigned));
    if (releases != released) fail($sformatf("%s: RELEASE_COUNT %0d for %0d released slots", label, releases, released));
    if (active < active_low || active > active_high) fail($sformatf("%s: ACTIVE_CYCLES %0d outside the %0d to %0d cycles that the bench saw", label, active, active_low, active_high));
    note($sformatf("%s: direct %0d, swaps %0d, releases %0d, active cycles %0d of %0d to %0d", label, direct, swaps, releases, active, active_low, active_high));
  endtask

  // The slots of the last checked frame less those of an earlier one must match the counters since
  // their clear.
  task automatic check_identity(input string label, input longint total_before);
    longint direct;
    longint swaps;
    longint releases;
    read_counter(ADDRESS_DIRECT_COUNT, direct);
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_RELEASE_COUNT, releases);
    if (checked_total - total_before != direct + swaps - releases)
      fail($sformatf("%s: the frame went from %0d to %0d slots, but %0d direct + %0d swaps - %0d releases is %0d", label, total_before, checked_total, direct, swaps, releases, direct + swaps - releases));
    else
      note($sformatf("%s: %0d slots changed, as %0d direct + %0d swaps - %0d releases", label, checked_total - total_before, direct, swaps, releases));
  endtask

  // resets
  task automatic start_up();
    int refused;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    #(10 * CSR_PERIOD_NS + 3.0 * rng.fraction());
    rst_n = 1'b1;
    #(2.0 * rng.fraction());
    csr_rst_n = 1'b1;
    wait_init_done(refused);
  endtask

  // poll until the core answers
  task automatic wait_init_done(output int refused);
    logic [31:0] status;
    int outcome;
    refused = 0;
    forever begin
      csr_access(1'b0, ADDRESS_STATUS, '0, status, outcome);
      if (outcome == CSR_OK) break;
      if (outcome != CSR_ERROR) return;
      refused++;
      if (refused > 400) begin
        fail("the core never left init");
        return;
      end
    end
    if (!status[STATUS_INIT_DONE]) fail($sformatf("STATUS 0x%0h answered without init done", status));
    if (status[STATUS_SETTLED] || status[STATUS_COMMIT_WAITING] || status[STATUS_COMMIT_COPYING]) fail($sformatf("STATUS 0x%0h after init", status));
  endtask

  // A reset that falls on a rising clock edge races the bench's own sampling at that edge, so it is
  // moved 5 ps later.
  task automatic assert_core_reset();
    real phase;
    phase = $realtime - period_ns * $floor($realtime / period_ns);
    if (phase > period_ns / 2.0 - 0.002 && phase < period_ns / 2.0 + 0.002) #(0.005);
    rst_n = 1'b0;
    core_resets++;
    foreach (strobes_pending[k]) strobes_pending[k].optional = 1;
    targets.clear(cycle);
    control_enable = 0;
    #(0.01);
    if (dmd_ready !== 1'b0) fail("dmd_ready did not fall when rst_n was asserted");
  endtask

  task automatic assert_csr_reset();
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_resets++;
    #(0.01);
    if (csr_ack !== 1'b0) fail("csr_ack did not fall when csr_rst_n was asserted");
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(4.0 * period_ns - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic restart_core();
    int ignored;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * rng.fraction()));
    core_reset_pulse();
    wait_init_done(ignored);
  endtask

  // readout
  task automatic read_live_frame(frame_view frame);
    int pass;
    int index;
    if (!strobe_run) fail("a frame read needs strobes running");
    pass = strobe_pass + 1;
    while (strobe_pass <= pass) core_cycles(1);
    core_cycles(LATENCY_LIMIT + 2);
    index = pass % 4;
    if (pass_number[index] != pass) begin
      fail($sformatf("no rows recorded for pass %0d", pass));
      return;
    end
    frame.copy_from(pass_frames[index]);
    for (int s = 0; s < slot_count; s++) begin
      if (!skip_slot[s] && !frame.present[s]) fail($sformatf("slot %0d missing from pass %0d", s, pass));
    end
  endtask

  // The pass begun by the commit's slot 0 strobe already shows the committed frame, so it is read
  // instead of waiting for the next pass. A pass that cannot be told apart falls back to the next.
  task automatic commit_and_read(frame_view frame);
    int anchor;
    int commit_pass;
    int index;
    request_commit(anchor);

    // With the allocator stopped, a pass begun after the acknowledge shows the committed frame, so
    // the next pass begins now.
    if (!figure_pending) begin
      anchor = strobe_pass;
      strobe_next = 0;
    end
    find_commit_pass(anchor, commit_pass);
    if (commit_pass < 0) begin
      read_live_frame(frame);
      return;
    end
    while (strobe_pass <= commit_pass) core_cycles(1);
    core_cycles(LATENCY_LIMIT + 2);
    index = commit_pass % 4;
    if (pass_number[index] != commit_pass) begin
      fail($sformatf("no rows recorded for pass %0d", commit_pass));
      return;
    end
    frame.copy_from(pass_frames[index]);
    for (int s = 0; s < slot_count; s++) begin
      if (!skip_slot[s] && !frame.present[s]) fail($sformatf("slot %0d missing from pass %0d", s, commit_pass));
    end
  endtask

  // pair registers of a frame check
  task automatic read_pair_sample(input bit all_pairs, output int pairs[$], output int counts[$]);
    int target;
    int allocated;
    int sampled_input;
    int i;
    int j;
    for (int p = 0; p < pair_count; p++) begin
      if (targets.certain(p / PORTS, p % PORTS)) continue;
      read_pair(p / PORTS, p % PORTS, target, allocated);
      pairs.push_back(p);
      counts.push_back(allocated);
    end
    if (all_pairs) begin
      for (int p = 0; p < pair_count; p++) begin
        read_pair(p / PORTS, p % PORTS, target, allocated);
        pairs.push_back(p);
        counts.push_back(allocated);
      end
    end else begin
      sampled_input = rng.below(PORTS);
      for (j = 0; j < port_count; j++) begin
        read_pair(sampled_input, j, target, allocated);
        pairs.push_back(sampled_input * PORTS + j);
        counts.push_back(allocated);
      end
      for (int n = 0; n < port_count; n++) begin
        i = rng.below(PORTS);
        j = rng.below(PORTS);
        read_pair(i, j, target, allocated);
        pairs.push_back(i * PORTS + j);
        counts.push_back(allocated);
      end
    end
  endtask

  // commit and full check
  task automatic check_frame(input string label, input bit all_pairs, output int short_pairs);
    frame_view live;
    int faults;
    int target;
    int used;
    int pairs[$];
    int counts[$];
    bit oversubscribed;
    longint blocked;
    short_pairs = 0;
    live = new();
    settle(400000);

    // The pair registers are read while the committed frame is read back, as the allocator is settled.
    if (figure_pending) begin
      commit_and_read(live);
      read_pair_sample(all_pairs, pairs, counts);
    end else begin
      fork
        commit_and_read(live);
        read_pair_sample(all_pairs, pairs, counts);
      join
    end
    faults = live.tally(label);
    if (faults > 0) fail($sformatf("%s: %0d rows are not partial permutations", label, faults));
    checked_frame.copy_from(live);
    checked_total = live.input_load.sum();

    // pair registers
    foreach (pairs[n]) begin
      if (live.count[pairs[n] / PORTS][pairs[n] % PORTS] != counts[n])
        fail($sformatf("%s: pair (%0d,%0d) has %0d slots in the frame, PAIR says %0d", label, pairs[n] / PORTS, pairs[n] % PORTS, live.count[pairs[n] / PORTS][pairs[n] % PORTS], counts[n]));
    end

    // slots against targets
    oversubscribed = targets.oversubscribed();
    for (int p = 0; p < pair_count; p++) begin
      target = targets.current(p / PORTS, p % PORTS);
      used = live.count[p / PORTS][p % PORTS];
      if (used > target) fail($sformatf("%s: pair (%0d,%0d) has %0d slots over target %0d", label, p / PORTS, p % PORTS, used, target));
      if (!oversubscribed && used != target) fail($sformatf("%s: pair (%0d,%0d) has %0d slots, target %0d", label, p / PORTS, p % PORTS, used, target));
      if (used < target) begin
        short_pairs++;
        if (live.input_load[p / PORTS] < FRAME && live.output_load[p % PORTS] < FRAME)
          fail($sformatf("%s: pair (%0d,%0d) short (%0d of %0d) with free slots at input (%0d used) and output (%0d used)",
                         label, p / PORTS, p % PORTS, used, target, live.input_load[p / PORTS], live.output_load[p % PORTS]));
      end
    end
    read_counter(ADDRESS_BLOCKED, blocked);
    if (blocked != longint'(short_pairs)) fail($sformatf("%s: BLOCKED reads %0d with %0d short pairs", label, blocked, short_pairs));
    if (all_pairs) note($sformatf("%s: frame checked, %0d slots used, %0d short pairs, every pair register read", label, live.input_load.sum(), short_pairs));
    else note($sformatf("%s: frame checked, %0d slots used, %0d short pairs, a sample of pair registers read", label, live.input_load.sum(), short_pairs));
  endtask

  // commit and slot counts
  task automatic check_frame_counts(input string label, input frame_view live);
    int faults;
    settle(400000);
    commit_and_read(live);
    faults = live.tally(label);
    if (faults > 0) fail($sformatf("%s: %0d rows are not partial permutations", label, faults));
    checked_total = live.input_load.sum();
    for (int p = 0; p < pair_count; p++) begin
      if (live.count[p / PORTS][p % PORTS] != targets.current(p / PORTS, p % PORTS))
        fail($sformatf("%s: pair (%0d,%0d) has %0d slots in the frame, target %0d", label, p / PORTS, p % PORTS, live.count[p / PORTS][p % PORTS], targets.current(p / PORTS, p % PORTS)));
    end
  endtask

  // loads
  task automatic add_permutations(int count, bit skip_input, int skipped_input, ref int matrix[PORTS][PORTS]);
    int order[PORTS];
    repeat (count) begin
      rng.permutation(order);
      for (int i = 0; i < port_count; i++) if (!(skip_input && i == skipped_input)) matrix[i][order[i]]++;
    end
  endtask

  task automatic send_matrix(int op, ref int matrix[PORTS][PORTS]);
    int pairs[$];
    int k;
    int swap_value;
    for (int p = 0; p < pair_count; p++) if (matrix[p / PORTS][p % PORTS] > 0) pairs.push_back(p);
    for (int n = pairs.size() - 1; n > 0; n--) begin
      k = rng.below(n + 1);
      swap_value = pairs[n];
      pairs[n] = pairs[k];
      pairs[k] = swap_value;
    end
    foreach (pairs[n]) send_op(op, pairs[n] / PORTS, pairs[n] % PORTS, matrix[pairs[n] / PORTS][pairs[n] % PORTS]);
  endtask

  function automatic void clear_matrix(ref int matrix[PORTS][PORTS]);
    for (int i = 0; i < port_count; i++) for (int j = 0; j < port_count; j++) matrix[i][j] = 0;
  endfunction

  // workload
  task automatic measure_direct(input int per_pair, output longint active);
    longint direct;
    longint swaps;
    longint ignored;
    restart_core();
    for (int k = 0; k < port_count; k++) send_op(OP_SET, k, k, per_pair);
    wait_stream_idle();
    core_cycles(64);
    clear_counters();
    set_enable(1);
    wait_settled(100000, ignored);
    read_counter(ADDRESS_ACTIVE_CYCLES, active);
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_DIRECT_COUNT, direct);
    if (swaps != 0) fail($sformatf("direct burst of %0d slots took %0d swaps", PORTS * per_pair, swaps));
    if (direct != longint'(PORTS * per_pair)) fail($sformatf("direct burst of %0d slots counted %0d direct assignments", PORTS * per_pair, direct));
    note($sformatf("direct burst of %0d slots: %0d active cycles", PORTS * per_pair, active));
  endtask

  // random 75% load, 192 slots on every input and output, counted from its first word
  task automatic build_load(ref int load[PORTS][PORTS]);
    longint settled_cycle;
    int short_pairs;
    set_enable(1);
    wait_settled(100000, settled_cycle);
    clear_counters();
    clear_matrix(load);
    add_permutations(192, 0, 0, load);
    first_take_cycle = -1;
    send_matrix(OP_SET, load);
    wait_stream_idle();
    wait_settled(200000, settled_cycle);
    check_counters("load", PORTS * 192, 0, first_take_cycle - 1, first_take_cycle, settled_cycle);
    check_frame("load", 0, short_pairs);
    estimator.load_frame(checked_frame);
  endtask

  // One update in one stream, timed from its first word taken to the settled status. The model
  // starts from the frame read back before the update.
  task automatic measure_update(input string label, input string figure, input int assigned, input int released, input bit all_pairs, ref logic [31:0] words[$]);
    longint settled_cycle;
    longint hops;
    longint walk_cycles;
    int short_pairs;
    longint total_before;
    total_before = checked_total;
    clear_counters();
    foreach (words[n]) send_word(words[n]);
    first_take_cycle = -1;
    wait_stream_idle();
    wait_settled(200000, settled_cycle);
    $display("FIGURE %s %0d", figure, settled_cycle - first_take_cycle);
    figure_pending = 0;
    read_counter(ADDRESS_HOP_COUNT, hops);
    read_counter(ADDRESS_WALK_CYCLES, walk_cycles);
    note($sformatf("%s: %0d words settled in %0d cycles, %0d hops, %0d walk cycles", label, words.size(), settled_cycle - first_take_cycle, hops, walk_cycles));
    check_counters(label, assigned, released, first_take_cycle - 1, first_take_cycle, settled_cycle);
    check_frame(label, all_pairs, short_pairs);
    check_identity(label, total_before);
    estimator.clear_counters();
    estimator.run_update(words);
    estimator.report(label);
  endtask

  // Augmenting path from one input, searched breadth first, and flipped into the matching.
  function automatic bit augment(int start, ref bit allowed[PORTS][PORTS], ref int column_order[PORTS], ref int match_in[PORTS], ref int match_out[PORTS]);
    int queue[$];
    int reached_from[PORTS];
    bit seen[PORTS];
    int i;
    int j;
    int previous;
    for (int k = 0; k < port_count; k++) begin
      reached_from[k] = -1;
      seen[k] = 0;
    end
    queue.push_back(start);
    while (queue.size() > 0) begin
      i = queue.pop_front();
      for (int n = 0; n < port_count; n++) begin
        j = column_order[n];
        if (!allowed[i][j] || seen[j]) continue;
        seen[j] = 1;
        reached_from[j] = i;
        if (match_out[j] < 0) begin
          while (j >= 0) begin
            i = reached_from[j];
            previous = match_in[i];
            match_in[i] = j;
            match_out[j] = i;
            j = previous;
          end
          return 1;
        end
        queue.push_back(match_out[j]);
      end
    end
    return 0;
  endfunction

  // random permutation inside the allowed pairs, 0 when there is none
  function automatic bit random_matching(ref bit allowed[PORTS][PORTS], ref int order[PORTS]);
    int input_order[PORTS];
    int column_order[PORTS];
    int match_in[PORTS];
    int match_out[PORTS];
    rng.permutation(input_order);
    rng.permutation(column_order);
    for (int k = 0; k < port_count; k++) begin
      match_in[k] = -1;
      match_out[k] = -1;
    end
    for (int n = 0; n < port_count; n++) begin
      if (!augment(input_order[n], allowed, column_order, match_in, match_out)) return 0;
    end
    for (int i = 0; i < port_count; i++) order[i] = match_in[i];
    return 1;
  endfunction

  function automatic void shuffle_words(ref logic [31:0] words[$]);
    int k;
    logic [31:0] word;
    for (int n = words.size() - 1; n > 0; n--) begin
      k = rng.below(n + 1);
      word = words[n];
      words[n] = words[k];
      words[k] = word;
    end
  endfunction

  task automatic test_workload();
    int load[PORTS][PORTS];
    int order[PORTS];
    logic [31:0] words[$];
    longint active_small;
    longint active_large;
    real direct_rate;

    figure_pending = 1;
    strobe_run = 1;

    // direct rate from an empty frame
    measure_direct(4, active_small);
    measure_direct(12, active_large);
    direct_rate = real'(active_large - active_small) / real'(PORTS * 8);

    // all-raise update of 1,024 requests
    restart_core();
    build_load(load);
    repeat (32) begin
      rng.permutation(order);
      for (int i = 0; i < port_count; i++) words.push_back(demand_word(OP_ADD, i, order[i], 1));
    end
    measure_update("update", "update_cycles", 1024, 0, 1, words);

    $display("FIGURE direct_cycles_per_slot %0.3f", direct_rate);
    $display("FIGURE readout_latency_cycles %0d", latency_max);
  endtask

  // All-lower update, 32 permutations of pairs that still have a slot to give. Each is drawn among
  // the pairs not lowered yet while there is such a permutation, so that nearly every loaded pair is
  // lowered once.
  task automatic test_lower();
    int load[PORTS][PORTS];
    bit lowered[PORTS][PORTS];
    bit allowed[PORTS][PORTS];
    int order[PORTS];
    logic [31:0] words[$];
    figure_pending = 1;
    strobe_run = 1;
    build_load(load);
    for (int p = 0; p < pair_count; p++) lowered[p / PORTS][p % PORTS] = 0;
    repeat (32) begin
      for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0 && !lowered[p / PORTS][p % PORTS];
      if (!random_matching(allowed, order)) begin
        for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0;
        if (!random_matching(allowed, order)) begin
          fail("no permutation left among the loaded pairs");
          return;
        end
      end
      for (int i = 0; i < port_count; i++) begin
        load[i][order[i]]--;
        lowered[i][order[i]] = 1;
        words.push_back(demand_word(OP_SUBTRACT, i, order[i], 1));
      end
    end
    note($sformatf("lower: %0d distinct pairs lowered", lowered.sum() with (item.sum() with (int'(item)))));
    measure_update("lower", "release_update_cycles", 0, 1024, 0, words);
  endtask

  // Moved circuits. 16 permutations of distinct loaded pairs lose a slot and 16 permutations of other
  // pairs gain one, so every input and output stays at 192 slots.
  task automatic test_mixed();
    int load[PORTS][PORTS];
    bit lowered[PORTS][PORTS];
    bit allowed[PORTS][PORTS];
    int order[PORTS];
    logic [31:0] words[$];
    figure_pending = 1;
    strobe_run = 1;
    build_load(load);
    for (int p = 0; p < pair_count; p++) lowered[p / PORTS][p % PORTS] = 0;
    repeat (16) begin
      for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0 && !lowered[p / PORTS][p % PORTS];
      if (!random_matching(allowed, order)) begin
        fail("no permutation of distinct loaded pairs left to lower");
        return;
      end
      for (int i = 0; i < port_count; i++) begin
        lowered[i][order[i]] = 1;
        words.push_back(demand_word(OP_SUBTRACT, i, order[i], 1));
      end
    end
    for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = !lowered[p / PORTS][p % PORTS];
    repeat (16) begin
      if (!random_matching(allowed, order)) begin
        fail("no permutation of unlowered pairs left to raise");
        return;
      end
      for (int i = 0; i < port_count; i++) words.push_back(demand_word(OP_ADD, i, order[i], 1));
    end
    shuffle_words(words);
    measure_update("mixed", "mixed_update_cycles", 512, 512, 0, words);
  endtask

  // resets
  task automatic reset_during_access(int kind, bit write, int offset);
    int i;
    int j;
    int value;
    logic [31:0] data;
    int outcome;
    int refused;
    int target;
    int allocated;
    i = rng.below(PORTS);
    j = rng.below(PORTS);
    value = rng.between(0, 6);
    core_cycles(rng.between(8, 40));
    align_csr();
    fork
      begin
        csr_access(write, 12'(i * PORTS + j), 32'(value), data, outcome);
        if (kind == 0 && outcome == CSR_ERROR) fail("access ended with csr_err across a register port reset");
        if (kind == 0 && outcome == CSR_OK && !write && !targets.read_matches(i, j, int'(data[7:0]), csr_start_cycle))
          fail($sformatf("read of pair (%0d,%0d) across a register port reset returned %0d", i, j, data[7:0]));
      end
      reset_in_cycle(kind, offset);
    join

    // first access after the reset
    if (kind == 0) begin
      read_pair(rng.below(PORTS), rng.below(PORTS), target, allocated);
    end else begin
      csr_access(1'b0, 12'(rng.below(1024)), '0, data, outcome);
      if (outcome != CSR_ERROR) fail($sformatf("first access after a core reset ended with outcome %0d, not csr_err", outcome));
      csr_access(1'b1, 12'(rng.below(1024)), 32'(rng.between(1, 9)), data, outcome);
      if (outcome != CSR_ERROR) fail($sformatf("write during init ended with outcome %0d, not csr_err", outcome));
      wait_init_done(refused);
      set_enable(1);
    end
  endtask

  task automatic read_sample_targets(int count);
    int target;
    int allocated;
    read_pair(0, 0, target, allocated);
    for (int n = 0; n < count; n++) read_pair(rng.below(PORTS), rng.below(PORTS), target, allocated);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    longint start;
    int access_cycles;
    int load[PORTS][PORTS];
    int outcome;
    int short_pairs;
    int target;
    int allocated;
    string kinds[3];
    kinds = '{"register port", "core", "both"};
    strobe_run = 1;
    set_enable(1);
    clear_matrix(load);
    add_permutations(40, 0, 0, load);
    send_matrix(OP_SET, load);
    traffic_input_limit = 120;
    traffic_on = 1;

    // length of an undisturbed access
    align_csr();
    start = csr_cycle;
    csr_access(1'b0, 12'h000, '0, data, outcome);
    access_cycles = int'(csr_cycle - start);
    note($sformatf("a read took %0d register port cycles", access_cycles));

    // each reset in each cycle of a read and of a write
    for (int kind = 0; kind < reset_kinds; kind++) begin
      for (int write = 0; write < access_kinds; write++) begin
        for (int offset = 0; offset <= access_cycles; offset++) begin
          traffic_on = 1;
          reset_during_access(kind, write[0], offset);
          read_sample_targets(4);
        end
      end

      // The frame check holds the slots of every pair to its target, so every target that the
      // register port resets had to keep is checked without reading each one back.
      if (kind == 0) begin
        traffic_on = 0;
        check_frame("after the register port resets", 0, short_pairs);
      end
      note($sformatf("%s reset sweep done", kinds[kind]));
    end

    // a core reset without traffic clears every target
    traffic_on = 0;
    wait_stream_idle();
    restart_core();
    for (int n = 0; n < 2 * port_count; n++) begin
      read_pair(rng.below(PORTS), rng.below(PORTS), target, allocated);
      if (target != 0 || allocated != 0) fail($sformatf("pair reads target %0d, allocated %0d after a core reset", target, allocated));
    end
    set_enable(1);
    clear_matrix(load);
    add_permutations(30, 0, 0, load);
    send_matrix(OP_SET, load);
    check_frame("after resets", 0, short_pairs);
  endtask

  // oversubscription
  task automatic test_oversub();
    int load[PORTS][PORTS];
    int short_pairs;
    strobe_run = 1;
    set_enable(1);
    clear_matrix(load);
    add_permutations(100, 0, 0, load);
    for (int j = 0; j < port_count; j++) load[0][j] += 10;
    for (int i = 1; i < port_count; i++) begin
      load[i][3] += 9;
      load[i][24] += 9;
    end
    load[7][12] += 150;
    send_matrix(OP_SET, load);
    check_frame("oversubscribed", 0, short_pairs);
    if (short_pairs == 0) fail("oversubscribed load left no pair short");

    // relieve input 0 and outputs 3 and 24
    for (int j = 0; j < port_count; j++) send_op(OP_SUBTRACT, 0, j, 10);
    for (int i = 1; i < port_count; i++) send_op(OP_SUBTRACT, i, 24, 9);
    for (int i = 1; i < port_count; i++) write_pair(i, 3, targets.current(i, 3) > 9 ? targets.current(i, 3) - 9 : 0);
    check_frame("relieved", 0, short_pairs);
    full_output_halves();
  endtask

  // Outputs 0 to 7 and 24 to 31 are filled, so that each pair index of a word has a full output in one
  // half and room in the other. Each full output takes 255 slots from a lone pair and one from an input
  // that has room, so the fill is all direct. Inputs 16 to 31 then ask for both outputs of one index,
  // and only the pairs to full outputs may stay short.
  task automatic full_output_halves();
    int full_output;
    int short_pairs;
    restart_core();
    set_enable(1);
    for (int k = 0; k < 16; k++) begin
      full_output = (k < 8) ? k : k + 16;
      send_op(OP_SET, k, full_output, FRAME - 1);
      send_op(OP_SET, 16 + (k + 1) % 16, full_output, 1);
    end
    settle(100000);
    for (int k = 0; k < 16; k++) begin
      send_op(OP_SET, 16 + k, k, 2);
      send_op(OP_SET, 16 + k, 16 + k, 2);
    end
    check_frame("full output halves", 0, short_pairs);
    if (short_pairs != 16) fail($sformatf("full output halves: %0d short pairs, 16 lead to full outputs", short_pairs));
  endtask

  // A lone pair on its input and output is its own only release candidate, so a diagonal of them is
  // filled and released quickly. 130 slots a pair carry every counter past 4096.
  task automatic release_diagonal();
    longint enable_start;
    longint enable_end;
    longint settled_cycle;
    clear_counters();
    for (int k = 0; k < port_count; k++) send_op(OP_SET, k, k, 130);
    wait_stream_idle();
    core_cycles(64);
    enable_start = cycle;
    set_enable(1);
    enable_end = cycle;
    wait_settled(100000, settled_cycle);
    check_counters("diagonal fill", PORTS * 130, 0, enable_start, enable_end, settled_cycle);

    clear_counters();
    first_take_cycle = -1;
    for (int k = 0; k < port_count; k++) send_op(OP_SET, k, k, 0);
    wait_stream_idle();
    wait_settled(200000, settled_cycle);
    check_counters("diagonal release", 0, PORTS * 130, first_take_cycle - 1, first_take_cycle, settled_cycle);
  endtask

  // The raise of (1,2) is taken back at offsets that span the cycles in which the scanner takes the
  // pair up, so its busy rows are fetched and no slot is assigned. A last raise of (1,2) at the
  // nearly full input 1 must still find the input's busy slots.
  task automatic release_withdrawn_raise();
    frame_view live;
    longint settled_cycle;
    live = new();
    restart_core();
    set_enable(1);
    send_op(OP_SET, 1, 1, FRAME - 1);
    settle(20000);
    foreach (withdraw_offsets[n]) begin
      send_op(OP_ADD, 0, 0, 1);
      send_op(OP_ADD, 1, 2, 1);
      wait_stream_idle();
      core_cycles(withdraw_offsets[n]);
      send_op(OP_SUBTRACT, 1, 2, 1);
      wait_stream_idle();
      wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
    end
    send_op(OP_ADD, 0, 0, 1);
    send_op(OP_ADD, 1, 2, 1);
    check_frame_counts("withdrawn raise", live);
    note($sformatf("withdrawn raise: %0d raises taken back, frame checked", withdraw_offsets.size()));
  endtask

  // The raise that fills input 5 leaves (5,2) short at a full input, and every BLOCKED read from the
  // raise until the allocator settles may count that one pair at most once.
  task automatic release_full_input_blocked();
    logic [31:0] status;
    longint blocked;
    longint start;
    restart_core();
    set_enable(1);
    send_op(OP_SET, 5, 0, FRAME - 2);
    settle(20000);
    send_op(OP_ADD, 5, 1, 2);
    send_op(OP_ADD, 5, 2, 1);
    wait_stream_idle();
    start = cycle;
    status = '0;
    while (!status[STATUS_SETTLED] && cycle - start < CLEAN_ROUND_LIMIT) begin
      repeat (4) begin
        read_counter(ADDRESS_BLOCKED, blocked);
        if (blocked > 1) fail($sformatf("full input: BLOCKED reads %0d with one short pair", blocked));
      end
      read_status(status);
    end
    if (!status[STATUS_SETTLED]) fail($sformatf("full input: not settled %0d cycles after the raise", cycle - start));
    if (blocked != 1) fail($sformatf("full input: BLOCKED reads %0d once settled", blocked));
    note($sformatf("full input: BLOCKED read to 1 until settled, %0d cycles after the raise", cycle - start));
  endtask

  // While the sweep looks for a slot of (5,20), which is over its target, the pair is raised back
  // and two cycles later (0,16) of word 1 is lowered and (0,17) raised. The count of (0,16) must
  // come down with its released slot, so the frame ends consistent.
  task automatic release_handover();
    frame_view live;
    longint settled_cycle;
    live = new();
    restart_core();
    set_enable(1);
    send_op(OP_SET, 0, 16, FRAME / 2);
    send_op(OP_SET, 5, 20, 4);
    settle(20000);
    foreach (handover_delays[n]) begin
      send_op(OP_SUBTRACT, 5, 20, 1);
      wait_stream_idle();
      core_cycles(handover_delays[n]);
      send_op(OP_ADD, 5, 20, 1);
      wait_stream_idle();
      send_op(OP_SUBTRACT, 0, 16, 1);
      send_op(OP_ADD, 0, 17, 1);
      wait_stream_idle();
      wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
    end
    check_frame_counts("handover", live);
    note($sformatf("handover: %0d delays, frame checked", handover_delays.size()));
  endtask

  // release
  task automatic test_release();
    int load[PORTS][PORTS];
    int short_pairs;
    int old_value;
    int new_value;
    int i;
    int j;
    int expected_releases;
    int lowered;
    longint counter;
    strobe_run = 1;
    release_diagonal();
    set_enable(1);
    clear_matrix(load);
    add_permutations(150, 0, 0, load);
    send_matrix(OP_SET, load);
    check_frame("loaded", 0, short_pairs);
    clear_counters();

    expected_releases = 0;
    lowered = 0;
    while (lowered < 300) begin
      i = rng.below(PORTS);
      j = rng.below(PORTS);
      old_value = targets.current(i, j);
      if (old_value == 0) continue;
      case (rng.below(4))
        0: begin
          new_value = 0;
          send_op(OP_SUBTRACT, i, j, old_value + rng.between(0, 20));
        end
        1: begin
          new_value = rng.between(0, old_value - 1);
          send_op(OP_SUBTRACT, i, j, old_value - new_value);
        end
        2: begin
          new_value = rng.between(0, old_value - 1);
          send_op(OP_SET, i, j, new_value);
        end
        default: begin
          new_value = rng.between(0, old_value - 1);
          wait_stream_idle();
          write_pair(i, j, new_value);
        end
      endcase
      wait_stream_idle();
      expected_releases += old_value - new_value;
      lowered++;
    end
    settle(200000);
    read_counter(ADDRESS_RELEASE_COUNT, counter);
    if (counter != longint'(expected_releases)) fail($sformatf("RELEASE_COUNT %0d, %0d slots were released", counter, expected_releases));
    read_counter(ADDRESS_DIRECT_COUNT, counter);
    if (counter != 0) fail($sformatf("lowering targets made %0d direct assignments", counter));
    read_counter(ADDRESS_SWAP_COUNT, counter);
    if (counter != 0) fail($sformatf("lowering targets made %0d swaps", counter));
    note($sformatf("%0d slots released", expected_releases));
    check_frame("released", 0, short_pairs);

    // refill the freed slots
    clear_matrix(load);
    add_permutations(20, 0, 0, load);
    send_matrix(OP_ADD, load);
    check_frame("refilled", 0, short_pairs);

    // cases of the busy-row caches and the sweep's handover
    release_withdrawn_raise();
    release_full_input_blocked();
    release_handover();
  endtask

  // commit
  // pass begun by the commit's slot 0 strobe
  task automatic find_commit_pass(input int anchor, output int commit_pass);
    logic [31:0] status;
    int pass_start;
    longint start;
    bit started;
    commit_pass = -1;
    started = 0;
    start = cycle;
    forever begin
      pass_start = strobe_pass;
      read_status(status);
      if (status[STATUS_COMMIT_WAITING]) begin
        anchor = pass_start;
      end else if (!started) begin
        started = 1;
        if (strobe_pass == anchor + 1) commit_pass = strobe_pass;
      end
      if (!status[STATUS_COMMIT_WAITING] && !status[STATUS_COMMIT_COPYING]) break;
      if (cycle - start > 16 * FRAME) begin
        fail($sformatf("commit not finished (STATUS 0x%0h)", status));
        break;
      end
    end
  endtask

  task automatic request_commit(output int anchor);
    anchor = strobe_pass;
    write_register(ADDRESS_CONTROL, {29'd0, 1'b0, 1'b1, control_enable});
  endtask

  task automatic test_commit();
    int load[PORTS][PORTS];
    int short_pairs;
    int commit_pass;
    int target;
    int allocated;
    logic [31:0] status;
    frame_view old_frame;
    frame_view new_frame;
    frame_view seen;
    int watched[$];
    int allocated_before[$];
    int anchor;
    old_frame = new();
    new_frame = new();
    seen = new();
    strobe_run = 1;
    set_enable(1);
    clear_matrix(load);
    add_permutations(60, 0, 0, load);
    send_matrix(OP_SET, load);
    check_frame("first frame", 0, short_pairs);
    old_frame.copy_from(checked_frame);

    // commit with strobes running
    clear_matrix(load);
    add_permutations(30, 0, 0, load);
    send_matrix(OP_ADD, load);
    settle(200000);
    request_commit(anchor);
    find_commit_pass(anchor, commit_pass);
    read_live_frame(new_frame);
    if (commit_pass < 0) begin
      fail("could not tell which pass the commit started in");
    end else begin
      seen.copy_from(pass_frames[commit_pass % 4]);
      if (pass_number[commit_pass % 4] != commit_pass || !seen.same_as(new_frame)) fail("the pass that began with the commit does not show the committed frame throughout");
      seen.copy_from(pass_frames[(commit_pass - 1) % 4]);
      if (pass_number[(commit_pass - 1) % 4] == commit_pass - 1 && !seen.same_as(old_frame)) fail("the pass before the commit does not show the old frame");
    end
    if (new_frame.same_as(old_frame)) fail("commit left the live frame unchanged");
    check_frame("committed with strobes running", 0, short_pairs);
    old_frame.copy_from(checked_frame);

    // commit with strobes stopped, then aborted
    strobe_run = 0;
    core_cycles(8);
    write_register(ADDRESS_CONTROL, 32'h3);
    read_status(status);
    if (!status[STATUS_COMMIT_WAITING]) fail($sformatf("STATUS 0x%0h does not show the commit waiting", status));
    for (int k = 0; k < word_pair_count; k++) begin
      watched.push_back(rng.below(PORTS * PORTS));
      send_op(OP_ADD, watched[k] / PORTS, watched[k] % PORTS, 2);
    end
    wait_stream_idle();
    foreach (watched[k]) begin
      read_pair(watched[k] / PORTS, watched[k] % PORTS, target, allocated);
      allocated_before.push_back(allocated);
    end
    core_cycles(1500);
    write_register(ADDRESS_CONTROL, 32'h3);
    read_status(status);
    if (!status[STATUS_COMMIT_WAITING] || status[STATUS_COMMIT_COPYING] || status[STATUS_SETTLED])
      fail($sformatf("STATUS 0x%0h while a commit waits for slot 0 with targets pending", status));
    foreach (watched[k]) begin
      read_pair(watched[k] / PORTS, watched[k] % PORTS, target, allocated);
      if (allocated != allocated_before[k]) fail($sformatf("pair (%0d,%0d) allocated %0d to %0d while the commit waited", watched[k] / PORTS, watched[k] % PORTS, allocated_before[k], allocated));
    end
    write_register(ADDRESS_CONTROL, 32'h5);
    read_status(status);
    if (status[STATUS_COMMIT_WAITING] || status[STATUS_COMMIT_COPYING]) fail($sformatf("STATUS 0x%0h after the abort", status));
    settle(200000);
    foreach (watched[k]) begin
      read_pair(watched[k] / PORTS, watched[k] % PORTS, target, allocated);
      if (allocated != target) fail($sformatf("pair (%0d,%0d) allocated %0d of %0d after the abort", watched[k] / PORTS, watched[k] % PORTS, allocated, target));
    end

    // commit and abort together cancel a waiting commit
    write_register(ADDRESS_CONTROL, 32'h3);
    read_status(status);
    if (!status[STATUS_COMMIT_WAITING]) fail($sformatf("STATUS 0x%0h does not show the second commit waiting", status));
    write_register(ADDRESS_CONTROL, 32'h7);
    read_status(status);
    if (status[STATUS_COMMIT_WAITING] || status[STATUS_COMMIT_COPYING]) fail($sformatf("STATUS 0x%0h after a write of commit and abort together", status));
    strobe_run = 1;
    read_live_frame(seen);
    if (!seen.same_as(old_frame)) fail("the aborted commit changed the live frame");

    // commit with slots 7 and 255 skipped
    clear_matrix(load);
    add_permutations(30, 0, 0, load);
    send_matrix(OP_ADD, load);
    settle(200000);
    skip_slot[7] = 1;
    skip_slot[255] = 1;
    request_commit(anchor);
    find_commit_pass(anchor, commit_pass);
    read_live_frame(seen);
    skip_slot[7] = 0;
    skip_slot[255] = 0;
    read_live_frame(new_frame);
    for (int s = 0; s < slot_count; s++) begin
      if (s != 7 && s != 255 && seen.rows[s] != new_frame.rows[s]) fail($sformatf("slot %0d differs between the passes after a commit with skipped slots", s));
    end
    if (old_frame.rows[7] == new_frame.rows[7] || old_frame.rows[255] == new_frame.rows[255]) note("a skipped slot's row did not change in this frame");
    check_frame("committed with skipped slots", 0, short_pairs);

    // the check commits the same frame again, so the rows of the skipped slots are compared here
    for (int s = 0; s < slot_count; s++) begin
      if (new_frame.rows[s] != checked_frame.rows[s]) fail($sformatf("slot %0d of the commit with skipped slots differs from the frame under construction", s));
    end

    // commit while allocating, and a second request that is ignored
    clear_matrix(load);
    add_permutations(20, 0, 0, load);
    send_matrix(OP_ADD, load);
    core_cycles(200);
    request_commit(anchor);
    write_register(ADDRESS_CONTROL, 32'h3);
    find_commit_pass(anchor, commit_pass);
    read_live_frame(seen);
    read_live_frame(new_frame);
    if (!seen.same_as(new_frame)) fail("the live frame changed after a commit while the allocator ran on");
    if (commit_pass >= 0 && pass_number[commit_pass % 4] == commit_pass) begin
      seen.copy_from(pass_frames[commit_pass % 4]);
      if (!seen.same_as(new_frame)) fail("the pass that began with a commit during allocation differs from the frame it committed");
    end
    check_frame("committed while allocating", 0, short_pairs);
  endtask

  // stream backpressure
  task automatic test_backpressure();
    int target;
    int allocated;
    int short_pairs;
    int pair;
    int value;
    logic [31:0] data;
    strobe_run = 1;

    // saturation with the allocator off
    send_op(OP_SET, 1, 1, 250);
    send_op(OP_ADD, 1, 1, 10);
    send_op(OP_SET, 2, 2, 3);
    send_op(OP_SUBTRACT, 2, 2, 10);
    send_op(OP_SET, 3, 3, 255);
    send_op(OP_ADD, 3, 3, 255);
    send_op(OP_SET, 4, 4, 7);
    send_op(OP_NOP, 4, 4, 100);
    send_op(OP_SUBTRACT, 5, 5, 1);
    wait_stream_idle();
    core_cycles(20);
    read_pair(1, 1, target, allocated);
    if (target != 255) fail($sformatf("add did not saturate at 255: %0d", target));
    read_pair(2, 2, target, allocated);
    if (target != 0) fail($sformatf("subtract did not saturate at 0: %0d", target));
    read_pair(3, 3, target, allocated);
    read_pair(4, 4, target, allocated);
    read_pair(5, 5, target, allocated);
    read_register(ADDRESS_INFO, data);
    if (data != 32'(FRAME)) fail($sformatf("INFO reads 0x%0h", data));
    begin
      int outcome;
      csr_access(1'b0, 12'h40a, '0, data, outcome);
      if (outcome != CSR_ERROR) fail("read of an unmapped address did not give csr_err");
      csr_access(1'b1, 12'hfff, 32'h1, data, outcome);
      if (outcome != CSR_ERROR) fail("write to an unmapped address did not give csr_err");
      csr_access(1'b1, ADDRESS_STATUS, 32'hf, data, outcome);
      if (outcome != CSR_OK) fail($sformatf("write to STATUS ended with outcome %0d", outcome));
      csr_access(1'b1, ADDRESS_BLOCKED, 32'h7ff, data, outcome);
      if (outcome != CSR_OK) fail($sformatf("write to BLOCKED ended with outcome %0d", outcome));
      csr_access(1'b1, ADDRESS_INFO, 32'h0, data, outcome);
      if (outcome != CSR_OK) fail($sformatf("write to INFO ended with outcome %0d", outcome));
      read_register(ADDRESS_INFO, data);
      if (data != 32'(FRAME)) fail($sformatf("INFO reads 0x%0h after a write", data));
      read_register(ADDRESS_STATUS, data);
      if (data != 32'h2) fail($sformatf("STATUS reads 0x%0h after a write, with the allocator off", data));
    end
    for (int k = 1; k <= 5; k++) send_op(OP_SET, k, k, 0);
    wait_stream_idle();

    // stream with gaps and interleaved register writes
    set_enable(1);
    for (int k = 0; k < 48; k++) traffic_pairs.push_back(rng.below(PORTS * PORTS));
    traffic_input_limit = 200;
    stream_gap_percent = 40;
    fork
      begin
        for (int k = 0; k < stream_words; k++) begin
          while (stream_queue.size() > 3) core_cycles(1);
          if (k % 500 == 0) stream_gap_percent = rng.between(0, 80);
          pair = traffic_pairs[rng.below(traffic_pairs.size())];
          case (rng.below(5))
            0: send_op(OP_SET, pair / PORTS, pair % PORTS, rng.between(0, 8));
            1: send_op(OP_SUBTRACT, pair / PORTS, pair % PORTS, rng.between(1, 12));
            2: send_op(OP_NOP, pair / PORTS, pair % PORTS, rng.between(0, 255));
            default: send_op(OP_ADD, pair / PORTS, pair % PORTS, targets.highest(pair / PORTS, pair % PORTS) > 20 ? 0 : rng.between(1, 3));
          endcase
        end
      end
      begin
        for (int k = 0; k < register_writes; k++) begin
          pair = traffic_pairs[rng.below(traffic_pairs.size())];
          value = rng.between(0, 10);
          write_pair(pair / PORTS, pair % PORTS, value);
        end
      end
    join
    stream_gap_percent = 0;
    wait_stream_idle();
    core_cycles(100);
    foreach (traffic_pairs[k]) read_pair(traffic_pairs[k] / PORTS, traffic_pairs[k] % PORTS, target, allocated);
    traffic_pairs = {};
    check_frame("after backpressure", 0, short_pairs);
  endtask

  // design review cases
  task automatic review_open_word();
    int load[PORTS][PORTS];
    int short_pairs;
    int j;
    int current;
    bit done;
    restart_core();
    set_enable(1);
    clear_matrix(load);
    add_permutations(40, 1, 5, load);
    for (int k = 0; k < word_pair_count; k++) load[5][k] = 12;
    send_matrix(OP_SET, load);
    done = 0;
    fork
      begin
        for (int k = 0; k < open_word_updates; k++) begin
          while (stream_queue.size() > 2) core_cycles(1);
          j = rng.below(16);
          current = targets.highest(5, j);
          case (rng.below(3))
            0: send_op(OP_SET, 5, j, rng.between(9, 13));
            1: send_op(current > 13 ? OP_SUBTRACT : OP_ADD, 5, j, 1);
            default: send_op(current < 9 ? OP_ADD : OP_SUBTRACT, 5, j, rng.between(1, 2));
          endcase
        end
        done = 1;
      end
      begin
        while (!done) write_pair(5, rng.below(16), rng.between(9, 14));
      end
    join
    wait_stream_idle();
    check_frame("R1 open word", 0, short_pairs);
  endtask

  // Four 2x2 blocks on inputs 0 to 7 and a random part leave every input and output one free slot, so
  // each request has exactly one slot at either end and the model knows its path.
  task automatic review_forced_swaps();
    int load[PORTS][PORTS];
    int order[24];
    int inputs[$];
    int outputs[$];
    int k;
    int swap_value;
    int i1;
    int i2;
    int j1;
    int j2;
    int share;
    int a;
    int b;
    int end_vertex;
    bit end_is_input;
    int length;
    int best_length;
    int best_pair;
    int wanted;
    int follow;
    int short_pairs;
    longint count_start[3];
    longint count_end[3];
    int swapped_output;
    int swapped_slot;
    int first_path;
    int second_path;
    int swaps_seen;
    int hops_seen;
    int other_swaps;
    frame_view live;
    live = new();
    restart_core();
    set_enable(1);
    clear_matrix(load);
    for (int m = 0; m < block_count; m++) begin
      share = (m < full_blocks) ? 255 : rng.between(100, 155);
      load[2 * m][m] = share;
      load[2 * m][16 + m] = FRAME - int'(m >= full_blocks) - share;
      load[2 * m + 1][m] = FRAME - int'(m >= full_blocks) - share;
      load[2 * m + 1][16 + m] = share;
    end
    for (int n = 8; n < port_count; n++) inputs.push_back(n);
    for (int n = 4; n < word_pair_count; n++) outputs.push_back(n);
    for (int n = 20; n < port_count; n++) outputs.push_back(n);
    repeat (255) begin
      for (int n = 0; n < (port_count - 8); n++) order[n] = n;
      for (int n = port_count - 9; n > 0; n--) begin
        k = rng.below(n + 1);
        swap_value = order[n];
        order[n] = order[k];
        order[k] = swap_value;
      end
      for (int n = 0; n < (port_count - 8); n++) load[inputs[n]][outputs[order[n]]]++;
    end
    send_matrix(OP_SET, load);
    check_frame_counts("full frame", live);
    estimator.load_frame(live);

    // blocks
    swapped_output = -1;
    swapped_slot = -1;
    for (int m = 0; m < block_count; m++) begin
      int fi1;
      int fi2;
      int fj1;
      int fj2;
      int expected_swaps;
      i1 = 2 * m;
      i2 = 2 * m + 1;
      j1 = m;
      j2 = 16 + m;

      // A full block with cross targets of 1 holds both cross edges in one slot, so releasing them
      // leaves that slot, and only that one, free at all four ends.
      if (m < full_blocks) begin
        send_op(OP_SUBTRACT, i1, j2, 1);
        send_op(OP_SUBTRACT, i2, j1, 1);
        check_frame_counts($sformatf("block %0d released", m), live);
        estimator.load_frame(live);
      end
      fi1 = estimator.first_free(estimator.busy_in[i1], 0);
      fi2 = estimator.first_free(estimator.busy_in[i2], 0);
      fj1 = estimator.first_free(estimator.busy_out[j1], 0);
      fj2 = estimator.first_free(estimator.busy_out[j2], 0);
      read_counter(ADDRESS_DIRECT_COUNT, count_start[0]);
      read_counter(ADDRESS_SWAP_COUNT, count_start[1]);
      read_counter(ADDRESS_HOP_COUNT, count_start[2]);
      if (m < full_blocks && !(fi1 == fi2 && fi1 == fj1 && fi1 == fj2))
        fail($sformatf("block %0d: released diagonal pairs leave free slots %0d, %0d, %0d, %0d", m, fi1, fi2, fj1, fj2));
      if (fi1 == fi2 && fi1 == fj1 && fi1 == fj2) begin
        // both direct into one slot
        send_op(OP_ADD, i1, j2, 1);
        send_op(OP_ADD, i2, j1, 1);
        expected_swaps = 0;
        note($sformatf("block %0d: (%0d,%0d) and (%0d,%0d) both direct into slot %0d", m, i1, j2, i2, j1, fi1));
      end else if (fi1 == fj1) begin
        // a one-edge swap ending at the next pair's input, which then takes the swapped slot
        send_op(OP_ADD, i1, j2, 1);
        send_op(OP_ADD, i2, j1, 1);
        expected_swaps = 1;
        if (swapped_output < 0) begin
          swapped_output = j2;
          swapped_slot = fj2;
        end
        note($sformatf("block %0d: (%0d,%0d) swaps slots %0d/%0d, then (%0d,%0d) goes direct into slot %0d", m, i1, j2, fi1, fj2, i2, j1, fi1));
      end else begin
        send_op(OP_ADD, i1, j1, 1);
        send_op(OP_ADD, i2, j2, 1);
        expected_swaps = 1;
        if (swapped_output < 0) begin
          swapped_output = j1;
          swapped_slot = fj1;
        end
        note($sformatf("block %0d: (%0d,%0d) swaps slots %0d/%0d, then (%0d,%0d) goes direct", m, i1, j1, fi1, fj1, i2, j2));
      end
      check_frame_counts($sformatf("block %0d", m), live);
      read_counter(ADDRESS_DIRECT_COUNT, count_end[0]);
      read_counter(ADDRESS_SWAP_COUNT, count_end[1]);
      read_counter(ADDRESS_HOP_COUNT, count_end[2]);
      if (count_end[1] - count_start[1] != longint'(expected_swaps) || count_end[0] - count_start[0] != longint'(2 - expected_swaps))
        fail($sformatf("block %0d: %0d direct and %0d swaps, expected %0d and %0d", m, count_end[0] - count_start[0], count_end[1] - count_start[1], 2 - expected_swaps, expected_swaps));
      if (expected_swaps == 1 && (count_end[2] - count_start[2] < 1 || count_end[2] - count_start[2] > 2))
        fail($sformatf("block %0d: one-edge swap counted %0d hops", m, count_end[2] - count_start[2]));
      estimator.load_frame(live);
    end

    // full output after a swap
    begin
      int free_in;
      free_in = -1;
      if (swapped_output < 0) swapped_output = 16;
      foreach (inputs[n]) begin
        if (estimator.free_slots(estimator.busy_in[inputs[n]]) == 1 && (free_in < 0 || estimator.first_free(estimator.busy_in[inputs[n]], 0) == swapped_slot))
          free_in = inputs[n];
      end
      send_op(OP_ADD, free_in, swapped_output, 1);
      settle(100000);
      read_counter(ADDRESS_BLOCKED, count_end[0]);
      if (count_end[0] != 1) fail($sformatf("request (%0d,%0d) at a full output gives BLOCKED %0d", free_in, swapped_output, count_end[0]));
      send_op(OP_SUBTRACT, free_in, swapped_output, 1);
      settle(100000);
    end

    // forced paths of 1, 2 and the longest available
    for (int scenario = 0; scenario < path_scenarios; scenario++) begin
      best_length = -1;
      best_pair = -1;
      wanted = (scenario == 0) ? 1 : (scenario == 1) ? 2 : 1000;
      foreach (inputs[n]) begin
        foreach (outputs[m]) begin
          length = estimator.forced_path(inputs[n], outputs[m], a, b, end_vertex, end_is_input);
          if (length <= 0) continue;
          if (wanted < 1000 && length == wanted) begin
            best_length = length;
            best_pair = inputs[n] * PORTS + outputs[m];
          end else if (wanted == 1000 && length > best_length) begin
            best_length = length;
            best_pair = inputs[n] * PORTS + outputs[m];
          end
        end
      end
      if (best_pair < 0) begin
        fail($sformatf("the full frame offers no forced path of %0d edges", wanted));
        continue;
      end
      i1 = best_pair / PORTS;
      j1 = best_pair % PORTS;
      length = estimator.forced_path(i1, j1, a, b, end_vertex, end_is_input);

      // follow-up through the end vertex
      follow = -1;
      if (scenario == 2) begin
        follow = -1;
      end else if (end_is_input) begin
        foreach (outputs[m]) if (outputs[m] != j1 && estimator.free_slots(estimator.busy_out[outputs[m]]) == 1 && estimator.first_free(estimator.busy_out[outputs[m]], 0) == a) follow = end_vertex * PORTS + outputs[m];
      end else begin
        foreach (inputs[n]) if (inputs[n] != i1 && estimator.free_slots(estimator.busy_in[inputs[n]]) == 1 && estimator.first_free(estimator.busy_in[inputs[n]], 0) == b) follow = inputs[n] * PORTS + end_vertex;
      end
      if (end_is_input) $display("MODEL review_path_edges %0d for pair (%0d,%0d), slots %0d/%0d, ends at input %0d", length, i1, j1, a, b, end_vertex);
      else $display("MODEL review_path_edges %0d for pair (%0d,%0d), slots %0d/%0d, ends at output %0d", length, i1, j1, a, b, end_vertex);

      // the scanner may reach either request first, so both orders are allowed
      if (follow >= 0) begin
        estimator.load_frame(live);
        first_path = estimator.apply_forced(follow / PORTS, follow % PORTS);
        second_path = estimator.apply_forced(i1, j1);
        $display("MODEL review_other_order_paths %0d and %0d", first_path, second_path);
      end else begin
        first_path = length;
        second_path = 0;
      end
      read_counter(ADDRESS_SWAP_COUNT, count_start[1]);
      read_counter(ADDRESS_HOP_COUNT, count_start[2]);
      send_op(OP_ADD, i1, j1, 1);
      if (follow >= 0) send_op(OP_ADD, follow / PORTS, follow % PORTS, 1);
      if (scenario < path_scenarios - 1) begin
        check_frame_counts($sformatf("path of %0d edges", length), live);
      end else begin
        // No port holds more than a frame, so the full check also holds every pair at its target.
        check_frame("forced swaps", 0, short_pairs);
        live.copy_from(checked_frame);
        void'(live.tally("forced swaps"));
      end
      read_counter(ADDRESS_SWAP_COUNT, count_end[1]);
      read_counter(ADDRESS_HOP_COUNT, count_end[2]);
      swaps_seen = int'(count_end[1] - count_start[1]);
      hops_seen = int'(count_end[2] - count_start[2]);
      note($sformatf("path of %0d edges: %0d swaps, %0d hops, %0d follow-up requests", length, swaps_seen, hops_seen, int'(follow >= 0)));
      other_swaps = int'(first_path > 0) + int'(second_path > 0);
      if (!(swaps_seen == 1 && hops_seen >= length && hops_seen <= length + 1) &&
          !(swaps_seen == other_swaps && hops_seen >= first_path + second_path && hops_seen <= first_path + second_path + other_swaps))
        fail($sformatf("forced path of %0d edges counted %0d swaps and %0d hops", length, swaps_seen, hops_seen));
      estimator.load_frame(live);
    end
    if (best_length <= 30) fail($sformatf("the longest forced path had only %0d edges", best_length));
  endtask

  // Input 0 is filled at eight slots a pair on the load that R1 leaves, so that a pair raised by one
  // is blocked until a release at input 0. The cases follow each other, each leaving input 0 full.
  task automatic review_blocked_load();
    for (int j = 0; j < port_count; j++) send_op(OP_SET, 0, j, 8);
    settle(100000);
  endtask

  task automatic review_blocked_release(int blocked_output, int released_output, bit by_register);
    int target;
    int allocated;
    int raised;
    int lowered;
    longint counter;
    longint start;
    longint settled_cycle;
    raised = targets.current(0, blocked_output) + 1;
    lowered = targets.current(0, released_output) - 1;
    send_op(OP_ADD, 0, blocked_output, 1);
    settle(100000);
    read_pair(0, blocked_output, target, allocated);
    if (allocated != raised - 1) fail($sformatf("blocked pair (0,%0d) allocated %0d of %0d at a full input", blocked_output, allocated, raised));
    read_counter(ADDRESS_BLOCKED, counter);
    if (counter != 1) fail($sformatf("BLOCKED reads %0d with one blocked pair", counter));
    start = cycle;
    if (by_register) write_pair(0, released_output, lowered);
    else send_op(OP_SUBTRACT, 0, released_output, 1);
    wait_stream_idle();
    wait_settled(20000, settled_cycle);
    read_pair(0, blocked_output, target, allocated);
    if (allocated != raised) fail($sformatf("blocked pair (0,%0d) allocated %0d of %0d after the release at (0,%0d)", blocked_output, allocated, raised, released_output));
    read_pair(0, released_output, target, allocated);
    if (allocated != lowered) fail($sformatf("released pair (0,%0d) allocated %0d of %0d", released_output, allocated, lowered));
    read_counter(ADDRESS_BLOCKED, counter);
    if (counter != 0) fail($sformatf("BLOCKED reads %0d after the blocked pair was served", counter));
    note($sformatf("R6: (0,%0d) served %0d cycles after the release at (0,%0d)", blocked_output, settled_cycle - start, released_output));
  endtask

  task automatic review_register_port_reset();
    int outcome;
    logic [31:0] data;
    int target;
    int allocated;
    restart_core();
    set_enable(1);
    write_pair(7, 7, 77);
    write_pair(9, 8, 33);
    traffic_pairs = {};
    for (int k = 0; k < 40; k++) traffic_pairs.push_back(12 * PORTS + k % PORTS);
    for (int k = 0; k < 40; k++) traffic_pairs.push_back(20 * PORTS + k % PORTS);
    traffic_input_limit = 150;
    for (int offset = 0; offset < port_reset_offsets; offset++) begin
      traffic_on = 1;
      core_cycles(100);
      align_csr();
      fork
        begin
          csr_access(1'b0, 12'(7 * PORTS + 7), '0, data, outcome);
          if (outcome == CSR_OK && data[7:0] != 8'd77) fail($sformatf("read of (7,7) returned %0d", data[7:0]));
        end
        reset_in_cycle(0, offset);
      join
      write_pair(8, 9, 50 + offset);
      read_pair(8, 9, target, allocated);
      if (target != 50 + offset) fail($sformatf("write B after a register port reset: (8,9) reads %0d, not %0d", target, 50 + offset));
      read_pair(9, 8, target, allocated);
      if (target != 33) fail($sformatf("read after a register port reset returned %0d, not the 33 of (9,8)", target));
    end
    traffic_on = 0;
    traffic_pairs = {};
    wait_stream_idle();
    read_pair(7, 7, target, allocated);
    read_sample_targets(16);
  endtask

  task automatic review_core_reset_in_read();
    int refused;
    int outcome;
    logic [31:0] data;
    real offset;
    restart_core();
    for (int step = 0; step < core_reset_steps; step++) begin
      write_pair(3, 4, 8'ha5);
      offset = 1.8 * step + 1.7 * rng.fraction();
      align_csr();
      fork
        begin
          csr_access(1'b0, 12'(3 * PORTS + 4), '0, data, outcome);
          if (outcome == CSR_OK && data != 32'h0000_00a5) fail($sformatf("read across a core reset returned 0x%08h without csr_err", data));
        end
        begin
          #(offset);
          core_reset_pulse();
        end
      join
      wait_init_done(refused);
    end
  endtask

  task automatic test_review();
    strobe_run = 1;
    review_open_word();
    review_blocked_load();
    review_blocked_release(1, 20, 0);
    review_blocked_release(20, 1, 0);
    review_blocked_release(3, 30, 1);
    review_forced_swaps();
    review_register_port_reset();
    review_core_reset_in_read();
  endtask

  // Q1. Input 5 is full with (5,3) four slots short, and (5,20) gives up four slots while the scanner
  // serves (5,3) (delays in cycles from the raise) or after it has settled (delay -1). (5,20) then
  // gives up four more, so that each case starts from 252 slots at input 5.
  task automatic review_cached_release();
    int load[PORTS][PORTS];
    int target;
    int allocated;
    int raised;
    int short_pairs;
    longint blocked;
    longint settled_cycle;
    frame_view live;
    live = new();
    restart_core();
    clear_counters();
    set_enable(1);
    clear_matrix(load);
    add_permutations(48, 1, 5, load);
    for (int j = 0; j < port_count; j++) load[5][j] = 4;
    load[5][3] = 0;
    load[5][20] = FRAME - 4 - 30 * 4;
    send_matrix(OP_SET, load);
    settle(100000);
    raised = 0;
    foreach (cache_delays[n]) begin
      if (n > 0) begin
        send_op(OP_SUBTRACT, 5, 20, 4);
        settle(20000);
      end
      raised += 8;
      send_op(OP_ADD, 5, 3, 8);
      wait_stream_idle();
      if (cache_delays[n] < 0) begin
        settle(20000);
        read_pair(5, 3, target, allocated);
        read_counter(ADDRESS_BLOCKED, blocked);
        if (allocated != raised - 4 || blocked != 1) fail($sformatf("Q1: (5,3) has %0d of %0d and BLOCKED reads %0d at a full input 5", allocated, raised, blocked));
      end else begin
        core_cycles(cache_delays[n]);
      end
      send_op(OP_SUBTRACT, 5, 20, 4);
      wait_stream_idle();
      wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
      read_pair(5, 3, target, allocated);
      if (allocated != raised) fail($sformatf("Q1 delay %0d: (5,3) has %0d of %0d after (5,20) gave up four slots", cache_delays[n], allocated, raised));
      read_counter(ADDRESS_BLOCKED, blocked);
      if (blocked != 0) fail($sformatf("Q1 delay %0d: BLOCKED reads %0d", cache_delays[n], blocked));

      // No port holds more than a frame, so the full check of the last case also holds every pair at
      // its target.
      if (n < cache_delays.size() - 1) begin
        check_frame_counts($sformatf("Q1 delay %0d", cache_delays[n]), live);
      end else begin
        check_frame("Q1 busy caches", 0, short_pairs);
        live.copy_from(checked_frame);
        void'(live.tally("Q1 busy caches"));
      end
      if (live.input_load[5] != FRAME) fail($sformatf("Q1 delay %0d: input 5 has %0d slots, not a full frame", cache_delays[n], live.input_load[5]));
    end
    check_identity("Q1 busy caches", 0);
  endtask

  // Q2. The scanner serves (5,0) and (5,15) of word 10 while (5,7) of the same word is lowered, at
  // every offset in cycles from the raising words over a span that holds the word's whole stay.
  task automatic review_open_word_release();
    int load[PORTS][PORTS];
    int target;
    int allocated;
    int short_pairs;
    longint settled_cycle;
    longint start;
    longint longest;
    restart_core();
    clear_counters();
    set_enable(1);
    clear_matrix(load);
    add_permutations(40, 1, 5, load);
    for (int j = 0; j < port_count; j++) load[5][j] = 1;
    load[5][7] = open_word_last + 16;
    send_matrix(OP_SET, load);
    settle(100000);
    longest = 0;
    for (int offset = open_word_first; offset <= open_word_last; offset++) begin
      send_op(OP_ADD, 5, 0, 1);
      send_op(OP_ADD, 5, 15, 1);
      wait_stream_idle();
      core_cycles(offset);
      start = cycle;
      send_op(OP_SUBTRACT, 5, 7, 1);
      wait_stream_idle();
      wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
      if (settled_cycle - start > longest) longest = settled_cycle - start;
    end
    check_frame("Q2 open word", 0, short_pairs);
    check_identity("Q2 open word", 0);
    void'(checked_frame.tally("Q2 open word"));
    for (int j = 0; j < word_pair_count; j++) begin
      read_pair(5, j, target, allocated);
      if (allocated != target || checked_frame.count[5][j] != target)
        fail($sformatf("Q2: pair (5,%0d) has target %0d, count %0d and %0d slots", j, target, allocated, checked_frame.count[5][j]));
    end
    note($sformatf("Q2: offsets %0d to %0d, the slowest update settled in %0d cycles", open_word_first, open_word_last, longest));
  endtask

  // The stream words that start a sweep go out a number of core cycles after a register port edge,
  // and the CONTROL write that stops it starts PAUSE_LEAD register cycles after the same edge.
  // RELEASE_COUNT, read once the allocator must have stopped, tells how many row releases came first.
  task automatic pause_case(input bit by_commit, input int offset, input bit copy, input longint released_before, output int rows_done);
    longint released;
    longint settled_cycle;
    logic [31:0] status;
    align_csr();
    fork
      begin
        core_cycles(offset);
        send_op(OP_SUBTRACT, 0, 0, 2);
        send_op(OP_SUBTRACT, 1, 1, 2);
      end
      begin
        repeat (PAUSE_LEAD) @(posedge csr_clk);
        #(CSR_DRIVE_NS);
        csr_aligned_at = $realtime;
        if (by_commit) write_register(ADDRESS_CONTROL, 32'h3);
        else write_register(ADDRESS_CONTROL, 32'h0);
      end
    join
    wait_stream_idle();
    core_cycles(STOP_CYCLES);
    read_counter(ADDRESS_RELEASE_COUNT, released);
    rows_done = int'(released - released_before) / 2;
    if (released - released_before != 2 * rows_done || rows_done > 2)
      fail($sformatf("Q3 offset %0d: %0d slots released before the %s took effect, not whole rows of two", offset, released - released_before, pause_name[by_commit]));
    if (by_commit) begin
      read_status(status);
      if (!status[STATUS_COMMIT_WAITING]) fail($sformatf("Q3 offset %0d: STATUS 0x%0h does not show the commit waiting", offset, status));
      if (copy) begin
        for (int s = 1; s < slot_count; s++) skip_slot[s] = 1;
        strobe_run = 1;
        forever begin
          read_status(status);
          if (!status[STATUS_COMMIT_WAITING] && !status[STATUS_COMMIT_COPYING]) break;
        end
        strobe_run = 0;
        for (int s = 1; s < slot_count; s++) skip_slot[s] = 0;
      end else begin
        write_register(ADDRESS_CONTROL, 32'h5);
      end
    end else begin
      write_register(ADDRESS_CONTROL, 32'h1);
    end
    wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
  endtask

  // Offsets step by eight from one that lands after the sweep until one lands inside it, then go down
  // by one from there until one lands after it, and up by one until three in a row land before it,
  // so every offset across the two row releases is met.
  task automatic pause_sweeps(bit by_commit);
    longint released_before;
    int rows_done;
    int offset;
    int first_inside;
    int step;
    int cases;
    int early_run;
    int between_rows;
    int target;
    int allocated;
    read_counter(ADDRESS_RELEASE_COUNT, released_before);
    offset = pause_first;
    first_inside = -1;
    step = 8;
    cases = 0;
    early_run = 0;
    between_rows = 0;
    while (cases < pause_cases && early_run < 3) begin
      pause_case(by_commit, offset, (cases % 4) == 3, released_before, rows_done);
      released_before += 4;
      cases++;
      if (cases == 1 && rows_done != 2) fail($sformatf("Q3: the first offset already stops the sweep (%0d rows done)", rows_done));
      if (rows_done == 1) between_rows++;
      if (step == 8 && rows_done < 2) begin
        first_inside = offset;
        step = -1;
      end else if (step == -1 && rows_done == 2) begin
        offset = first_inside;
        step = 1;
      end
      if (step == 1) early_run = (rows_done == 0) ? early_run + 1 : 0;
      offset += step;
    end
    if (early_run < 3) fail($sformatf("Q3: no %s landed before the sweep within %0d cases", pause_name[by_commit], cases));
    if (between_rows == 0) fail($sformatf("Q3: no %s landed between the two row releases", pause_name[by_commit]));
    read_pair(0, 0, target, allocated);
    if (allocated != target) fail($sformatf("Q3: (0,0) has %0d of %0d", allocated, target));
    read_pair(1, 1, target, allocated);
    if (allocated != target) fail($sformatf("Q3: (1,1) has %0d of %0d", allocated, target));
    note($sformatf("Q3: %0d %s cases, %0d of them between the two row releases", cases, pause_name[by_commit], between_rows));
  endtask

  // Q3. Inputs 0 and 1 and outputs 0 and 1 are full, so every row holds either (0,0) and (1,1) or
  // (0,1) and (1,0). A sweep that lowers (0,0) and (1,1) by two therefore makes two row releases of
  // two hits each. Refilling both to a full frame shows that every busy bit still follows the frame.
  task automatic review_sweep_pause();
    int short_pairs;
    restart_core();
    clear_counters();
    set_enable(1);
    for (int k = 0; k < 4; k++) send_op(OP_SET, k / 2, k % 2, FRAME / 2);
    settle(100000);
    strobe_run = 0;
    pause_sweeps(0);
    pause_sweeps(1);
    strobe_run = 1;
    send_op(OP_SET, 0, 0, FRAME / 2);
    send_op(OP_SET, 1, 1, FRAME / 2);
    check_frame("Q3 refilled", 0, short_pairs);
    check_identity("Q3 refilled", 0);
    void'(checked_frame.tally("Q3 refilled"));
    for (int k = 0; k < 2; k++) begin
      if (checked_frame.input_load[k] != FRAME || checked_frame.output_load[k] != FRAME)
        fail($sformatf("Q3: input %0d and output %0d hold %0d and %0d slots after the refill", k, k, checked_frame.input_load[k], checked_frame.output_load[k]));
    end
  endtask

  // F1. A pair of word 18 is raised while a lowering word every 32 cycles keeps pairs over for about
  // 8,000 cycles. The raise comes ten words into the stream, when the round begun at word 0 by the
  // first of them has passed a few words, and the pair must reach its target long before the stream
  // ends, because the scanner serves one word after every turn of the sweep. The raised pair may be
  // drawn into its own lowering set; its expected target then drops by one once its lowering word
  // has been sent, and stays at the raised value while that word is still to come.
  task automatic review_sweep_turns(ref int load[PORTS][PORTS]);
    bit lowered[PORTS][PORTS];
    bit allowed[PORTS][PORTS];
    int order[PORTS];
    int lowering[$];
    int raised;
    int own_lowered;
    string own_word;
    int target;
    int allocated;
    int short_pairs;
    longint total_before;
    longint taken_before;
    longint raised_at;
    longint served_at;
    longint lowered_taken;
    longint releases;
    longint settled_cycle;
    total_before = checked_total;
    clear_counters();
    for (int p = 0; p < pair_count; p++) lowered[p / PORTS][p % PORTS] = 0;
    repeat (turn_permutations) begin
      for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0 && !lowered[p / PORTS][p % PORTS];
      if (!random_matching(allowed, order)) begin
        fail("F1: no permutation of loaded pairs left to lower");
        return;
      end
      for (int i = 0; i < port_count; i++) begin
        load[i][order[i]]--;
        lowered[i][order[i]] = 1;
        lowering.push_back(i * PORTS + order[i]);
      end
    end
    raised = load[turn_input][turn_output] + lowered[turn_input][turn_output] + turn_raise;
    own_lowered = 0;
    taken_before = words_taken;
    served_at = -1;
    fork
      begin
        foreach (lowering[n]) begin
          send_op(OP_SUBTRACT, lowering[n] / PORTS, lowering[n] % PORTS, 1);
          if (lowering[n] == turn_input * PORTS + turn_output) own_lowered = 1;
          core_cycles(turn_gap);
        end
      end
      begin
        core_cycles(turn_raise_words * turn_gap);
        raised_at = cycle;
        send_op(OP_ADD, turn_input, turn_output, turn_raise);
        forever begin
          read_pair(turn_input, turn_output, target, allocated);
          if (target == raised - own_lowered && allocated == raised - own_lowered) break;
          if (cycle - raised_at > TURN_SERVE_LIMIT) break;
        end
        served_at = cycle;
        lowered_taken = words_taken - taken_before - 1;
        read_counter(ADDRESS_RELEASE_COUNT, releases);
        if (allocated != raised - own_lowered)
          fail($sformatf("F1: (%0d,%0d) has %0d of %0d slots %0d cycles after its raise, with a lowering word every %0d cycles", turn_input, turn_output, allocated, raised - own_lowered, served_at - raised_at, turn_gap));
        else if (releases >= lowered_taken)
          fail($sformatf("F1: all %0d lowered pairs were released when (%0d,%0d) was served, so the sweep had no work", lowered_taken, turn_input, turn_output));
        if (!lowered[turn_input][turn_output]) own_word = "not in the set";
        else if (own_lowered) own_word = "sent before it was served";
        else own_word = "sent after it was served";
        note($sformatf("F1: (%0d,%0d) served within %0d cycles of its raise, %0d of %0d lowering words taken and %0d released, its own lowering word %s", turn_input, turn_output, served_at - raised_at, lowered_taken, lowering.size(), releases, own_word));
        send_op(OP_SUBTRACT, turn_input, turn_output, turn_raise);
      end
    join
    wait_stream_idle();
    if (cycle - raised_at < 2 * TURN_SERVE_LIMIT) fail($sformatf("F1: the lowering stream ended only %0d cycles after the raise", cycle - raised_at));
    wait_settled(SWEEP_SETTLE_LIMIT, settled_cycle);
    check_frame("F1 sweep turns", 0, short_pairs);
    check_identity("F1 sweep turns", total_before);
  endtask

  // counters and watched pair counts, first read rotated by case
  task automatic stop_snapshot(input int first, input int watched[$], output longint values[6], output longint read_from);
    int k;
    int target;
    int allocated;
    for (int n = 0; n < 6; n++) begin
      k = (first + n) % 6;
      case (k)
        0: read_counter(ADDRESS_DIRECT_COUNT, values[k]);
        1: read_counter(ADDRESS_SWAP_COUNT, values[k]);
        2: read_counter(ADDRESS_RELEASE_COUNT, values[k]);
        default: begin
          read_pair(watched[k - 3] / PORTS, watched[k - 3] % PORTS, target, allocated);
          values[k] = allocated;
        end
      endcase
      if (n == 0) read_from = csr_start_cycle;
    end
  endtask

  task automatic stop_case(input string label, input int index, input int watched[$], output bit busy);
    logic [31:0] status;
    longint held[6];
    longint later[6];
    longint read_from;
    string names[6];
    names = '{"DIRECT_COUNT", "SWAP_COUNT", "RELEASE_COUNT", "", "", ""};
    for (int k = 0; k < 3; k++) names[3 + k] = $sformatf("the count of (%0d,%0d)", watched[k] / PORTS, watched[k] % PORTS);
    read_status(status);
    busy = !status[STATUS_SETTLED];
    set_enable(0);
    core_cycles(STOP_CYCLES);
    stop_snapshot(index, watched, held, read_from);

    // Both snapshots take the same reads from an idle port, so each value is read again as many
    // cycles after its first read as the second snapshot starts after the first.
    while (cycle <= read_from + STOP_HOLD_CYCLES) core_cycles(1);
    stop_snapshot(index, watched, later, read_from);
    for (int k = 0; k < 6; k++) begin
      if (held[k] != later[k])
        fail($sformatf("F4 %s, stop %0d: %s went from %0d to %0d while enable was low", label, index, names[k], held[k], later[k]));
    end
    note($sformatf("F4 %s, stop %0d: %0s, held at direct %0d, swaps %0d, releases %0d", label, index, busy ? "busy" : "settled", held[0], held[1], held[2]));
    set_enable(1);
  endtask

  // F4. One update with CONTROL enable cleared after each gap in cycles from its first word
  task automatic stop_update(input string label, input int gaps[$], input int assigned, input int released, ref logic [31:0] words[$]);
    int watched[$];
    int busy_cases;
    int short_pairs;
    bit busy;
    logic [31:0] word;
    longint total_before;
    longint direct;
    longint swaps;
    longint releases;
    longint settled_cycle;
    total_before = checked_total;
    clear_counters();
    for (int k = 0; k < 3; k++) begin
      word = words[rng.below(words.size())];
      watched.push_back(int'(word[28:24]) * PORTS + int'(word[20:16]));
    end
    foreach (words[n]) send_word(words[n]);
    busy_cases = 0;
    foreach (gaps[n]) begin
      core_cycles(gaps[n]);
      stop_case(label, n, watched, busy);
      busy_cases += int'(busy);
    end
    if (busy_cases < gaps.size() - 1) fail($sformatf("F4 %s: only %0d of %0d stops came while the allocator was busy", label, busy_cases, gaps.size()));
    wait_stream_idle();
    wait_settled(400000, settled_cycle);
    check_frame($sformatf("F4 %s", label), 0, short_pairs);
    check_identity($sformatf("F4 %s", label), total_before);
    read_counter(ADDRESS_DIRECT_COUNT, direct);
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_RELEASE_COUNT, releases);
    if (direct + swaps != assigned || releases != released)
      fail($sformatf("F4 %s: %0d direct, %0d swaps and %0d releases for %0d raised and %0d lowered slots", label, direct, swaps, releases, assigned, released));
    if (label == "swaps" && swaps == 0) fail("F4 swaps: the update made no swap");
  endtask

  // F3. ACTIVE_CYCLES, cleared while settled, counts the cycles in which settled is low
  task automatic settled_case(input int kind, input int i, input int j);
    logic [31:0] status;
    logic [31:0] data;
    int target;
    int allocated;
    int low_reads;
    bit clears;
    longint start;
    longint active;
    string kinds[6];
    kinds = '{"set to the same value", "add of 0", "subtract of 0", "PAIR write of the same value", "no-operation word", "register reads"};
    clears = kind < 4;
    read_status(status);
    if (!status[STATUS_SETTLED]) fail($sformatf("F3 %s: STATUS 0x%0h before the case", kinds[kind], status));
    write_register(ADDRESS_ACTIVE_CYCLES, '0);
    start = cycle;
    case (kind)
      0: send_op(OP_SET, i, j, targets.current(i, j));
      1: send_op(OP_ADD, i, j, 0);
      2: send_op(OP_SUBTRACT, i, j, 0);
      3: write_pair(i, j, targets.current(i, j));
      4: send_op(OP_NOP, i, j, rng.between(1, 255));
      default: begin
        read_pair(i, j, target, allocated);
        read_register(ADDRESS_DIRECT_COUNT, data);
        read_register(ADDRESS_BLOCKED, data);
        read_register(ADDRESS_INFO, data);
      end
    endcase
    wait_stream_idle();
    low_reads = 0;
    forever begin
      read_status(status);
      if (status[STATUS_SETTLED]) break;
      low_reads++;
      if (cycle - start > CLEAN_ROUND_LIMIT) begin
        fail($sformatf("F3 %s on (%0d,%0d): not settled again after %0d cycles", kinds[kind], i, j, cycle - start));
        break;
      end
    end
    read_counter(ADDRESS_ACTIVE_CYCLES, active);
    if (clears && active < word_count)
      fail($sformatf("F3 %s on (%0d,%0d): settled was low for %0d cycles, less than a round of %0d words", kinds[kind], i, j, active, word_count));
    if (!clears && (low_reads > 0 || active > COUNTER_SLACK))
      fail($sformatf("F3 %s on (%0d,%0d): settled was low for %0d cycles and in %0d reads", kinds[kind], i, j, active, low_reads));
    note($sformatf("F3 %s on (%0d,%0d): settled low for %0d cycles, %0d reads saw it low, settled again within %0d cycles", kinds[kind], i, j, active, low_reads, cycle - start));
  endtask

  task automatic review_settled();
    longint direct;
    longint swaps;
    longint releases;
    int pair;
    clear_counters();
    settle(SWEEP_SETTLE_LIMIT);
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 6; kind++) begin
        pair = rng.below(PORTS * PORTS);
        settled_case(kind, pair / PORTS, pair % PORTS);
      end
    end
    read_counter(ADDRESS_DIRECT_COUNT, direct);
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_RELEASE_COUNT, releases);
    if (direct != 0 || swaps != 0 || releases != 0)
      fail($sformatf("F3: writes that changed no target made %0d direct, %0d swaps and %0d releases", direct, swaps, releases));
  endtask

  // F1, then F4 with a raise to 255 slots a port, where most requests need a swap, and a lower of
  // nearly every pair by one from there, whose first rows release up to 32 slots each. F3 ends it.
  task automatic review_turns_and_stops();
    int load[PORTS][PORTS];
    bit lowered[PORTS][PORTS];
    bit allowed[PORTS][PORTS];
    int order[PORTS];
    logic [31:0] words[$];
    int short_pairs;
    restart_core();
    build_load(load);
    review_sweep_turns(load);

    // near full
    repeat (FRAME - 1 - 192 + turn_permutations - stop_raise_permutations) begin
      rng.permutation(order);
      for (int i = 0; i < port_count; i++) begin
        load[i][order[i]]++;
        send_op(OP_ADD, i, order[i], 1);
      end
    end
    check_frame("F4 near full", 0, short_pairs);
    repeat (stop_raise_permutations) begin
      rng.permutation(order);
      for (int i = 0; i < port_count; i++) begin
        load[i][order[i]]++;
        words.push_back(demand_word(OP_ADD, i, order[i], 1));
      end
    end
    stop_update("swaps", stop_swap_gaps, PORTS * stop_raise_permutations, 0, words);

    // all lower from the full frame
    words = {};
    for (int p = 0; p < pair_count; p++) lowered[p / PORTS][p % PORTS] = 0;
    repeat (32) begin
      for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0 && !lowered[p / PORTS][p % PORTS];
      if (!random_matching(allowed, order)) begin
        for (int p = 0; p < pair_count; p++) allowed[p / PORTS][p % PORTS] = load[p / PORTS][p % PORTS] > 0;
        if (!random_matching(allowed, order)) begin
          fail("F4: no permutation left among the loaded pairs");
          return;
        end
      end
      for (int i = 0; i < port_count; i++) begin
        load[i][order[i]]--;
        lowered[i][order[i]] = 1;
        words.push_back(demand_word(OP_SUBTRACT, i, order[i], 1));
      end
    end
    stop_update("sweep", stop_sweep_gaps, 0, PORTS * 32, words);

    review_settled();
  endtask

  task automatic test_sweep();
    strobe_run = 1;
    review_cached_release();
    review_open_word_release();
    review_sweep_pause();
    review_turns_and_stops();
  endtask

  // pair of a near port and a far port, mirrored so that the near port is an output
  task automatic set_near_pair(bit mirrored, int near, int far, int value);
    if (mirrored) send_op(OP_SET, far, near, value);
    else send_op(OP_SET, near, far, value);
    settle(100000);
  endtask

  // A lone pair takes consecutive slots from the rotating priority, which stands at pointer. The steps
  // below leave the hole port free only at slots hole to hole+width-1, where the far port is busy, and
  // bring the priority back to pointer, above the hole. The last request then has no common free slot
  // and its swap must find the hole port's free slot by wrapping past slot 255.
  task automatic wrapped_swap(bit mirrored, int hole, int width, int near[2], int far[2], int pointer);
    int wrapped;
    int between;
    wrapped = FRAME - pointer + hole;
    between = pointer - hole - width;
    set_near_pair(mirrored, near[0], far[0], wrapped);
    set_near_pair(mirrored, near[1], far[1], width);
    if (between > 0) set_near_pair(mirrored, near[0], far[1], between);
    set_near_pair(mirrored, near[0], far[1], between + 1);
  endtask

  // wrapped free-slot searches
  task automatic test_swaps();
    frame_view live;
    int near[2];
    int far[2];
    int next_port[2];
    int pointer;
    int hole;
    int width;
    bit mirrored;
    int holes[$];
    int hole_ports[$];
    bit reached;
    live = new();
    figure_pending = 1;
    strobe_run = 1;
    set_enable(1);

    // priority moved up by a lone pair from slot 0
    pointer = rng.between(160, FRAME - 1);
    send_op(OP_SET, PORTS - 1, PORTS - 1, pointer);
    settle(100000);

    // The first hole starts at slot 117, whose wrapped search needs the free prefix of slots 0 to 116, an
    // uneven span of the find-first tree. The other holes are drawn.
    next_port = '{0, 0};
    for (int n = 0; n < swap_cases; n++) begin
      mirrored = n[0];
      width = (n == 0) ? 4 : rng.between(1, 6);
      hole = (n == 0) ? 117 : rng.between(1, pointer - width);
      for (int k = 0; k < 2; k++) begin
        near[k] = next_port[mirrored] + k;
        far[k] = next_port[!mirrored] + k;
      end
      next_port[0] += 2;
      next_port[1] += 2;
      if (mirrored) note($sformatf("output %0d free only at slots %0d to %0d, priority at slot %0d", near[0], hole, hole + width - 1, pointer));
      else note($sformatf("input %0d free only at slots %0d to %0d, priority at slot %0d", near[0], hole, hole + width - 1, pointer));
      wrapped_swap(mirrored, hole, width, near, far, pointer);
      holes.push_back(hole);
      hole_ports.push_back(mirrored ? PORTS + near[0] : near[0]);
    end
    check_frame_counts("wrapped swaps", live);

    // the slots taken show whether the searches wrapped as intended
    foreach (holes[n]) begin
      reached = 0;
      if (hole_ports[n] >= PORTS) begin
        reached = live.rows[holes[n]][6 * (hole_ports[n] - PORTS) + 5];
      end else begin
        for (int j = 0; j < port_count; j++)
          if (live.rows[holes[n]][6 * j + 5] && live.rows[holes[n]][6 * j +: 5] == 5'(hole_ports[n])) reached = 1;
      end
      if (!reached) note($sformatf("slot %0d stayed free at the hole port, so its search did not wrap to it", holes[n]));
    end

    record_swap_phase("wrapped swaps");
    stress_swaps();
    report_walks();
  endtask

  // swap counters since the last clear, with the walker's own count where it is observed
  task automatic record_swap_phase(string label);
    longint swaps;
    longint hops;
    longint walk_cycles;
    read_counter(ADDRESS_SWAP_COUNT, swaps);
    read_counter(ADDRESS_HOP_COUNT, hops);
    read_counter(ADDRESS_WALK_CYCLES, walk_cycles);
    note($sformatf("%s: %0d swaps, %0d hops, %0d walk cycles", label, swaps, hops, walk_cycles));
    if (walker_bound && (walks_observed - phase_walks_from != swaps || hops_observed - phase_hops_from != hops))
      fail($sformatf("%s: the walker walked %0d paths of %0d hops, the counters say %0d swaps and %0d hops",
                     label, walks_observed - phase_walks_from, hops_observed - phase_hops_from, swaps, hops));
    phase_swaps.push_back(swaps);
    phase_hops.push_back(hops);
    phase_walk_cycles.push_back(walk_cycles);
    phase_names.push_back(label);
  endtask

  task automatic clear_swap_phase();
    clear_counters();
    phase_walks_from = walks_observed;
    phase_hops_from = hops_observed;
  endtask

  // A 90% load raised to 255 slots on every input and output, where about half the requests need a
  // swap. The raise goes in two halves, whose paths differ in mean length as the frame fills.
  task automatic stress_swaps();
    int load[PORTS][PORTS];
    int order[PORTS];
    int short_pairs;
    int permutations;
    longint settled_cycle;
    restart_core();
    set_enable(1);
    clear_matrix(load);
    add_permutations(230, 0, 0, load);
    send_matrix(OP_SET, load);
    settle(400000);
    for (int half = 0; half < 2; half++) begin
      clear_swap_phase();
      permutations = (half == 0) ? 13 : 12;
      repeat (permutations) begin
        rng.permutation(order);
        for (int i = 0; i < port_count; i++) send_op(OP_ADD, i, order[i], 1);
      end
      first_take_cycle = -1;
      wait_stream_idle();
      wait_settled(400000, settled_cycle);
      check_counters($sformatf("stress half %0d", half + 1), PORTS * permutations, 0, first_take_cycle - 1, first_take_cycle, settled_cycle);
      record_swap_phase($sformatf("stress half %0d", half + 1));
    end
    figure_pending = 0;
    check_frame("stress", 0, short_pairs);
  endtask

  // WALK_CYCLES counts every cycle of a swap. A walk of L edges adds L cycles to the swap's fixed
  // part, so WALK_CYCLES less HOP_COUNT must be the same whole number of cycles for every swap, and
  // the cycles per hop are the growth of WALK_CYCLES per swap with HOP_COUNT per swap between the
  // two halves of the stress case.
  task automatic report_walks();
    longint fixed;
    longint fixed_phase;
    longint numerator;
    longint denominator;
    fixed = -1;
    foreach (phase_swaps[n]) begin
      if (phase_swaps[n] == 0) continue;
      fixed_phase = (phase_walk_cycles[n] - phase_hops[n]) / phase_swaps[n];
      if (fixed_phase * phase_swaps[n] != phase_walk_cycles[n] - phase_hops[n])
        fail($sformatf("%s: WALK_CYCLES less HOP_COUNT is %0d for %0d swaps, not the same for every swap", phase_names[n], phase_walk_cycles[n] - phase_hops[n], phase_swaps[n]));
      else if (fixed >= 0 && fixed_phase != fixed)
        fail($sformatf("%s: %0d cycles of a swap are not hops, %0d in the earlier parts", phase_names[n], fixed_phase, fixed));
      if (fixed < 0) fixed = fixed_phase;
    end
    numerator = phase_walk_cycles[1] * phase_swaps[2] - phase_walk_cycles[2] * phase_swaps[1];
    denominator = phase_hops[1] * phase_swaps[2] - phase_hops[2] * phase_swaps[1];
    if (denominator == 0) begin
      fail("the halves of the stress case have paths of the same mean length");
      return;
    end
    $display("FIGURE walk_cycles_per_hop %0.3f", real'(numerator) / real'(denominator));
    $display("FIGURE swap_cycles_beyond_hops %0d", fixed);
    if (!walker_bound) begin
      note("the walker is not observed in this build, so no walk is timed hop by hop");
    end else begin
      note($sformatf("walker: %0d paths, %0d hops, %0d walking cycles", walks_observed, hops_observed, walk_cycles_observed));
      $display("FIGURE walk_end_cycles_per_swap %0.3f", real'(walk_cycles_observed - hops_observed) / real'(walks_observed));
    end
  endtask

  // Register port after scan mode. A shift can leave the port's csr_clk flops in any state, and only
  // rst_n follows, so the test sets those flops by blocking assignment and gives a core reset alone.
  // In Verilator such an assignment holds until the design's own logic next writes the flop.
  localparam logic [1:0] PORT_WAIT_CODE = 2'd0;
  localparam logic [1:0] PORT_IDLE_CODE = 2'd1;
  localparam logic [1:0] PORT_BUSY_CODE = 2'd2;
  localparam logic [1:0] PORT_UNUSED_CODE = 2'd3;
  localparam int RECOVERY_IDLE_CYCLES = 26;
  localparam int RECOVERY_RANDOM_CASES = 40;

  typedef struct {
    string name;
    logic [1:0] state;
    logic level;
    logic [1:0] settle;
    logic pulse;
    logic error;
    logic [1:0] sync_stage;
    logic [1:0] sync_out;
  } port_start_t;

  // acknowledges while the port_recovery test runs
  always @(posedge csr_clk) begin
    if (recovery_watch) begin
      request_cycles = csr_req ? request_cycles + 1 : 0;
      if (csr_ack === 1'b1 && csr_req) begin
        ack_cycles = request_cycles;
        request_cycles = 0;
      end else if (csr_ack === 1'b1) begin
        stray_ack();
      end
      recovery_fresh = 0;
    end
  end

  // The edge right after a deposit shows the deposited ack_pulse itself, which is not counted.
  function automatic void stray_ack();
    string error_text;
    error_text = (csr_err === 1'b1) ? "with csr_err" : "without csr_err";
    if (recovery_case == "power-up") begin
      note($sformatf("csr_ack %s and no access after power-up, not judged", error_text));
      return;
    end
    if (recovery_fresh) begin
      note($sformatf("%s: csr_ack %s from the deposited ack_pulse", recovery_case, error_text));
      return;
    end
    // A PORT_BUSY start ends in one acknowledge, either when the core-ready level falls (with csr_err) or on a
    // stale acknowledge level in the port's synchroniser (csr_err as the core left it), before the sweep ends.
    stray_acks++;
    if (stray_acks > 1)
      fail($sformatf("%s: csr_ack %s and no access, %0d such since the deposit", recovery_case, error_text, stray_acks));
    else if (recovery_swept)
      fail($sformatf("%s: csr_ack %s and no access after the init sweep had ended", recovery_case, error_text));
    else
      note($sformatf("%s: csr_ack %s and no access during the core reset or init", recovery_case, error_text));
  endfunction

`ifdef BENCH_OBSERVERS
  task automatic deposit_port(port_start_t start);
    dut.u_csr_cdc.port_state = type(dut.u_csr_cdc.port_state)'(start.state);
    dut.u_csr_cdc.request_level = start.level;
    dut.u_csr_cdc.port_settle = start.settle;
    dut.u_csr_cdc.ack_pulse = start.pulse;
    dut.u_csr_cdc.csr_err = start.error;
    dut.u_csr_cdc.u_port_sync.stage = start.sync_stage;
    dut.u_csr_cdc.u_port_sync.q = start.sync_out;
    dut.u_csr_reset_sync.stage = 2'b11;
    recovery_case = start.name;
    recovery_fresh = 1;
    recovery_swept = 0;
    stray_acks = 0;

    // the port's outputs must show the deposit at once
    #(0.01);
    if (csr_ack !== start.pulse || csr_err !== start.error || {dut.u_csr_cdc.ack_sync, dut.u_csr_cdc.ready_sync} !== start.sync_out)
      fail($sformatf("%s: deposit not seen, csr_ack %b, csr_err %b, synchronised ack and ready %b%b", start.name, csr_ack, csr_err,
                     dut.u_csr_cdc.ack_sync, dut.u_csr_cdc.ready_sync));
  endtask

  task automatic port_recovery_case(input port_start_t start, output int info_cycles);
    logic [31:0] data;
    int outcome;
    int waited;
    info_cycles = -1;

    // scan mode ends, then rst_n alone
    align_csr();
    deposit_port(start);
    #(5.0 * rng.fraction());
    core_reset_pulse();
    waited = 0;
    while (dmd_ready !== 1'b1) begin
      core_cycles(1);
      waited++;
      if (waited > 2 * FRAME) begin
        fail($sformatf("%s: dmd_ready low %0d cycles after rst_n was released", start.name, waited));
        return;
      end
    end
    recovery_swept = 1;
    repeat (RECOVERY_IDLE_CYCLES) align_csr();

    ack_cycles = 0;
    csr_access(1'b0, ADDRESS_INFO, '0, data, outcome);
    if (outcome == CSR_TIMEOUT) begin
      fail($sformatf("%s: read of INFO unanswered after a core reset alone", start.name));
      return;
    end
    if (outcome != CSR_OK) fail($sformatf("%s: read of INFO answered with csr_err", start.name));
    else if (data != 32'(FRAME)) fail($sformatf("%s: INFO reads %0d, not %0d", start.name, data, FRAME));
    info_cycles = ack_cycles;
    if (info_cycles < 1 || info_cycles > LATENCY_LIMIT)
      fail($sformatf("%s: read of INFO took %0d csr_clk cycles, not 1 to %0d", start.name, info_cycles, LATENCY_LIMIT));

    // normal operation
    write_register(ADDRESS_CONTROL, 32'd1);
    read_register(ADDRESS_CONTROL, data);
    if (data != 32'd1) fail($sformatf("%s: CONTROL reads 0x%08h after a write of 1", start.name, data));
  endtask

  function automatic port_start_t named_start(string name, logic [1:0] state, logic level);
    port_start_t start;
    start.name = name;
    start.state = state;
    start.level = level;
    start.settle = 2'b11;
    start.pulse = 1'b0;
    start.error = 1'b0;
    start.sync_stage = 2'b01;
    start.sync_out = 2'b01;
    return start;
  endfunction

  // The reset synchroniser's stages are left at 1 in every case. A 0 in either gives a port reset,
  // which is not the recovery under test.
  function automatic port_start_t random_start(int index);
    port_start_t start;
    start.state = 2'(rng.below(4));
    start.level = 1'(rng.below(2));
    start.settle = 2'(rng.below(4));
    start.pulse = 1'(rng.below(2));
    start.error = 1'(rng.below(2));
    start.sync_stage = 2'(rng.below(4));
    start.sync_out = 2'(rng.below(4));
    start.name = $sformatf("random start %0d (state %0d, request level %b, settle %b, ack_pulse %b, csr_err %b, ack and ready sync %b then %b)",
                           index, start.state, start.level, start.settle, start.pulse, start.error, start.sync_stage, start.sync_out);
    return start;
  endfunction

  task automatic test_port_recovery();
    port_start_t starts[$];
    port_start_t start;
    int errors_before;
    int info_cycles;
    recovery_watch = 1;
    watchdog_ns = 3.0e6;

    // power-up with csr_rst_n high
    assert_core_reset();
    #(10 * CSR_PERIOD_NS + 3.0 * rng.fraction());
    rst_n = 1'b1;
    wait (dmd_ready === 1'b1);

    starts.push_back(named_start("idle with request level 1", PORT_IDLE_CODE, 1'b1));
    starts.push_back(named_start("unused state 3 with request level 1", PORT_UNUSED_CODE, 1'b1));
    starts.push_back(named_start("busy with request level 0", PORT_BUSY_CODE, 1'b0));
    starts.push_back(named_start("busy with request level 1", PORT_BUSY_CODE, 1'b1));
    starts.push_back(named_start("wait with request level 1", PORT_WAIT_CODE, 1'b1));
    start = named_start("busy with request level 1 and the synchronised acknowledge at 1", PORT_BUSY_CODE, 1'b1);
    start.sync_out = 2'b11;
    starts.push_back(start);
    for (int n = 0; n < RECOVERY_RANDOM_CASES; n++) starts.push_back(random_start(n));

    foreach (starts[n]) begin
      errors_before = errors;
      port_recovery_case(starts[n], info_cycles);
      if (errors == errors_before) note($sformatf("%s: INFO read in %0d csr_clk cycles, CONTROL written and read back", starts[n].name, info_cycles));
    end
    if (csr_resets != 0 || csr_rst_n !== 1'b1) fail("csr_rst_n was asserted in the port_recovery test");
  endtask
`endif

  bit test_go = 0;
  bit test_finished = 0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      pass_frames[n] = new();
      pass_number[n] = -1;
    end
    checked_frame = new();
    for (int s = 0; s < slot_count; s++) skip_slot[s] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    targets = new();
    estimator = new();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    if (!(test_name inside {"workload", "lower", "mixed", "resets", "oversub", "release", "commit", "backpressure", "review", "sweep", "swaps", "port_recovery"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end

    // port_recovery brings the design up with rst_n alone
    if (test_name != "port_recovery") start_up();
    test_go = 1;
    wait (test_finished);
    finish_run();
  end

  // one process for each test
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lower") begin
      test_lower();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mixed") begin
      test_mixed();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "oversub") begin
      test_oversub();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "release") begin
      test_release();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "commit") begin
      test_commit();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "review") begin
      test_review();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "sweep") begin
      test_sweep();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "swaps") begin
      test_swaps();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "port_recovery") begin
`ifdef BENCH_OBSERVERS
      test_port_recovery();
`else
      fail("test port_recovery sets flops inside the design, so it runs only in the project's own build (BENCH_OBSERVERS defined)");
`endif
      test_finished = 1;
    end
  end

  // Observers inside the design are bound in the project's own runs only. The sign-off's bench keeps
  // to the ports, so that it also runs on a netlist.
`ifdef BENCH_OBSERVERS
  bind tsa_walker tsa_walk_observer u_walk_observer (
    .clk(clk),
    .srst_n(srst_n),
    .walk_start(walk_start),
    .walking(walking),
    .hop(hop),
    .walk_end(walk_end)
  );

  bind ICGx1_ASAP7_75t_L tsa_gate_observer u_reset_observer (
    .CLK(CLK),
    .ENA(ENA)
  );

  bind tsa_scanner tsa_blocked_observer u_blocked_observer (
    .clk(clk),
    .srst_n(srst_n),
    .holding(state == CLOSE && !close_grant && !op_blocked),
    .blocked_mask(blocked_mask)
  );
`endif

endmodule

`ifdef BENCH_OBSERVERS

// A walk of L edges is walking for exactly L + 1 cycles, one for each edge followed and one for the
// end vertex, and starts in the cycle after walk_start. No port shows this, because WALK_CYCLES
// counts every cycle of a swap, the row reads and write-backs included.
module tsa_walk_observer (
  input logic clk,
  input logic srst_n,
  input logic walk_start,
  input logic walking,
  input logic hop,
  input logic walk_end
);
  import tsa_model_pkg::*;

  bit started;
  int path_hops;
  int path_cycles;

  initial walker_bound = 1;

  always @(posedge clk) begin
    if (!srst_n) begin
      started = 0;
      path_hops = 0;
      path_cycles = 0;
    end else begin
      if (started) assert (walking) else $error("walk did not start in the cycle after walk_start");
      if (walking) begin
        assert (hop != walk_end) else $error("walking cycle with hop %0b and end %0b", hop, walk_end);
        path_cycles++;
        walk_cycles_observed++;
        if (hop) begin
          path_hops++;
          hops_observed++;
        end
        if (walk_end) begin
          assert (path_cycles == path_hops + 1) else $error("walk of %0d hops took %0d cycles", path_hops, path_cycles);
          walks_observed++;
          path_hops = 0;
          path_cycles = 0;
        end
      end
      started = walk_start;
    end
  end
endmodule

// Clock gates stay closed while the core is held in reset, so no gated register is clocked before
// its first load. No port shows a gate's enable, so the observer is bound to every gate cell.
module tsa_gate_observer (
  input logic CLK,
  input logic ENA
);
  import tsa_model_pkg::*;

  always @(posedge CLK) begin
    if (core_reset_edges >= 3) assert (!ENA) else $error("%m: clock gate enabled while the core is held in reset");
  end
endmodule

// The blocked mask marks the pairs of the open word already counted as blocked, so that each is
// counted once a round. It is cleared when a word is loaded and read only while a word is scanned,
// so it must simply hold while a word waits to close. No port shows this, because the next load
// clears whatever the mask held.
module tsa_blocked_observer (
  input logic        clk,
  input logic        srst_n,
  input logic        holding,
  input logic [15:0] blocked_mask
);
  bit held;
  logic [15:0] mask_before;

  always @(posedge clk) begin
    if (srst_n && held) assert (blocked_mask == mask_before) else $error("blocked mask changed from %04h to %04h while a word waited to close", mask_before, blocked_mask);
    held = srst_n && holding;
    mask_before = blocked_mask;
  end
endmodule
`endif
