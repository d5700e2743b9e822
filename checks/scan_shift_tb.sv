module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 128;
  localparam int REPORT_LIMIT = 4;

  // ports
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tsa dut (
    .clk(clk),
    .rst_n(1'b1),
    .csr_clk(csr_clk),
    .csr_rst_n(1'b1),
    .xbar_strobe(1'b0),
    .xbar_slot(8'd0),
    .xbar_cfg(),
    .xbar_cfg_valid(),
    .dmd_valid(1'b0),
    .dmd_data(32'd0),
    .dmd_ready(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_err(),
    .csr_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain file
  // Every stage is a scan flop that has only QN, so a chain of odd length delivers its data inverted.
  int length [CHAINS];
  bit inverting [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    string flop_name;
    string clock;
    int file;
    int chain;
    int position;
    int line_number = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while ($fgets(line, file)) begin
      line_number++;
      if (line_number == 1 && line.substr(0, 4) == "chain") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s", chain, position, flop_name, clock) != 4) begin
        $fatal(1, "scan_shift: %s line %0d is not chain, position, flop and clock: %s", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_shift: %s line %0d names chain %0d", path, line_number, chain);
      end
      if (position != length[chain]) begin
        $fatal(1, "scan_shift: %s line %0d puts %s at position %0d of chain %0d, expected %0d", path, line_number,
               flop_name, position, chain, length[chain]);
      end
      length[chain]++;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has %0d flops in %s", chain, length[chain], path);
      end
      inverting[chain] = length[chain] % 2 == 1;
    end
  endtask

  // pattern
  // Each chain gets its own phase of a 15-bit maximal-length sequence, so that a chain one stage too long or too
  // short, or a chain crossed with another, shows mismatches within a few bits.
  logic [14:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + WINDOW];

  function automatic logic [14:0] lfsr_next(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) csr_clk = ~csr_clk;

  int longest = 0;
  int total = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains = 0;

  initial begin
    read_chains();
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
      lfsr[chain] = 15'h1 + 15'(chain * 2053);
    end

    // shift
    // A bit driven in step n is taken at the next edge and reaches scan_out after as many edges as the chain has
    // flops, so it is compared in step n + length.
    for (int step = 0; step < longest + WINDOW; step++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        int age;
        age = step - length[chain];
        if (age >= 0) begin
          logic expected;
          expected = sent[chain][age] ^ inverting[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d gives %b in step %0d, expected %b", chain, scan_out[chain], step,
                       expected);
            end
          end
        end
        sent[chain][step] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
    end

    // results
    foreach (length[chain]) begin
      $display("scan_shift: chain %0d of %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < WINDOW) begin
        failed_chains++;
      end
    end
    $display("scan_shift: %0d chains, %0d flops, longest %0d, %0d chains failed", CHAINS, total, longest,
             failed_chains);
    if (failed_chains != 0) begin
      $error("scan_shift: %0d chains did not shift their pattern through", failed_chains);
    end
    $finish;
  end

endmodule
