module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real CSR_PERIOD_NS = 8.0;
  localparam int RESET_MINIMUM_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_INIT_CYCLES = 200;
  localparam int CSR_AFTER_RESET_CYCLES = 100;
  localparam int WAIT_LIMIT_CYCLES = 1000;
  localparam int ACCESS_LIMIT_CYCLES = 64;
  localparam int DEMAND_WORDS = 8;
  localparam int STROBE_SPACING = 4;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ADDRESS_STATUS = 12'h401;
  localparam int STATUS_INIT_DONE = 1;

  // ports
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
  logic [11:0] csr_addr = ADDRESS_STATUS;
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

  // clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // The register port clock starts a third of its period late, so that its edges do not line up with the core's.
  initial begin
    #(CSR_PERIOD_NS / 3);
    forever #(CSR_PERIOD_NS / 2) csr_clk = ~csr_clk;
  end

  // control outputs
  logic [31:0] cfg_valid_bits;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      cfg_valid_bits[j] = xbar_cfg[6 * j + 5];
    end
  end

  bit watching = 1'b0;
  int core_cycles_checked = 0;
  int csr_cycles_checked = 0;
  int unknown_count = 0;

  always @(negedge clk) begin
    if (watching) begin
      core_cycles_checked++;
      if ($isunknown({dmd_ready, xbar_cfg_valid, cfg_valid_bits})) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("xprop: at %0t dmd_ready %b xbar_cfg_valid %b xbar_cfg valid bits %b", $realtime, dmd_ready,
                   xbar_cfg_valid, cfg_valid_bits);
        end
      end
    end
  end

  always @(negedge csr_clk) begin
    if (watching) begin
      csr_cycles_checked++;
      if ($isunknown({csr_ack, csr_err})) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("xprop: at %0t csr_ack %b csr_err %b", $realtime, csr_ack, csr_err);
        end
      end
    end
  end

  // slot strobes, also while in reset
  int strobe_count = 0;

  always @(posedge clk) begin
    xbar_strobe <= 1'b0;
    if (watching && core_cycles_checked % STROBE_SPACING == 0) begin
      xbar_strobe <= 1'b1;
      xbar_slot <= 8'(strobe_count);
      strobe_count++;
    end
  end

  // status reads on the register port
  // A read that is still open when csr_rst_n is asserted is dropped without an acknowledge, as the reset requires.
  bit reading = 1'b0;
  bit init_done_seen = 1'b0;
  int access_cycles = 0;
  int accesses = 0;

  always @(posedge csr_clk) begin
    if (!csr_rst_n || !reading) begin
      csr_req <= 1'b0;
      access_cycles = 0;
    end else if (csr_req) begin
      access_cycles++;
      if (csr_ack === 1'b1) begin
        csr_req <= 1'b0;
        accesses++;
        init_done_seen = csr_err === 1'b0 && csr_rdata[STATUS_INIT_DONE] === 1'b1;
      end else if (access_cycles > ACCESS_LIMIT_CYCLES) begin
        $error("xprop: no acknowledge within %0d register port cycles", ACCESS_LIMIT_CYCLES);
        $finish;
      end
    end else begin
      csr_req <= 1'b1;
      csr_we <= 1'b0;
      csr_addr <= ADDRESS_STATUS;
      access_cycles = 0;
    end
  end

  task automatic wait_init_done(string after);
    init_done_seen = 1'b0;
    for (int cycle = 0; !init_done_seen; cycle++) begin
      if (cycle == WAIT_LIMIT_CYCLES) begin
        $error("xprop: the init sweep after %s did not end within %0d cycles", after, WAIT_LIMIT_CYCLES);
        $finish;
      end
      @(posedge clk);
    end
    $display("xprop: init sweep after %s ended at %0t", after, $realtime);
  endtask

  // demand words of no operation, taken once the core is ready
  task automatic send_demand_words();
    for (int word = 0; word < DEMAND_WORDS; word++) begin
      @(posedge clk);
      dmd_valid <= 1'b1;
      dmd_data <= {2'd3, 30'(word)};
      for (int cycle = 0; cycle == 0 || dmd_ready !== 1'b1; cycle++) begin
        if (cycle == WAIT_LIMIT_CYCLES) begin
          $error("xprop: demand word %0d not taken within %0d cycles", word, WAIT_LIMIT_CYCLES);
          $finish;
        end
        @(posedge clk);
      end
      dmd_valid <= 1'b0;
    end
  endtask

  initial begin
    // both resets together, asserted from the unknown start before the first clock edge
    $timeformat(-9, 1, " ns", 0);
    #(CLK_PERIOD_NS / 10);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (RESET_MINIMUM_CYCLES) @(posedge csr_clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - RESET_MINIMUM_CYCLES) @(posedge csr_clk);
    #(CLK_PERIOD_NS / 3);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    reading = 1'b1;
    wait_init_done("both resets");
    send_demand_words();
    repeat (AFTER_INIT_CYCLES) @(posedge clk);

    // core reset alone
    #(CLK_PERIOD_NS / 5);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 5);
    rst_n = 1'b1;
    wait_init_done("rst_n alone");
    send_demand_words();
    repeat (AFTER_INIT_CYCLES) @(posedge clk);

    // register port reset alone
    #(CSR_PERIOD_NS / 7);
    csr_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge csr_clk);
    #(CSR_PERIOD_NS / 7);
    csr_rst_n = 1'b1;
    repeat (CSR_AFTER_RESET_CYCLES) @(posedge csr_clk);
    wait_init_done("csr_rst_n alone");

    $display("xprop: %0d core cycles, %0d register port cycles, %0d strobes, %0d reads checked, %0d unknown",
             core_cycles_checked, csr_cycles_checked, strobe_count, accesses, unknown_count);
    if (unknown_count != 0) begin
      $error("xprop: a control output was unknown in %0d checked cycles", unknown_count);
    end
    $finish;
  end

endmodule
