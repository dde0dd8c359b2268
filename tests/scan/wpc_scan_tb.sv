`timescale 1ns / 1ps

module wpc_scan_tb;

  localparam int CHAINS = 9;
  localparam int HISTORY = 8192;

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]      reg_rdata;
  logic             reg_ack;
  logic             reg_err;
  logic             irq;

  int               length [CHAINS];
  bit               on_reg_clk [CHAINS];
  bit               sent [CHAINS][HISTORY];
  int               shifts [CHAINS];
  int               compared [CHAINS];
  int               mismatches [CHAINS];
  int               first_mismatch [CHAINS];
  int               cycles;

  wpc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .rb_sample   (32'h0),
    .rb_decision (4'h0),
    .rb_gate     (1'b0),
    .rb_valid    (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both at 40 ns, reg_clk a quarter period behind, so each chain is sampled on its own clock.
  always #20 clk = !clk;
  initial begin
    #10;
    forever #20 reg_clk = !reg_clk;
  end

  // SHIFT AND COMPARE
  // Each falling edge compares scan_out with the bit sent exactly length cycles earlier, then
  // presents the next random bit for the coming rising edge.
  task automatic step(input int chain);
    int n = shifts[chain];
    if (n >= length[chain]) begin
      compared[chain]++;
      if (scan_out[chain] !== sent[chain][(n - length[chain]) % HISTORY]) begin
        if (mismatches[chain] == 0) first_mismatch[chain] = n;
        mismatches[chain]++;
      end
    end
    sent[chain][n % HISTORY] = 1'($urandom);
    scan_in[chain] = sent[chain][n % HISTORY];
    shifts[chain]++;
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (!on_reg_clk[chain]) step(chain);
  end

  always @(negedge reg_clk) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_reg_clk[chain]) step(chain);
  end

  // SETTINGS AND VERDICT
  initial begin
    int longest = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan FAIL: no length for chain %0d", chain);
        $finish;
      end
      on_reg_clk[chain] = $test$plusargs($sformatf("reg_clk%0d", chain));
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + 1 >= HISTORY) begin
      $display("scan FAIL: chain of %0d flops is longer than the history", longest);
      $finish;
    end

    cycles = longest + 200;
    #(40.0 * (cycles + 2));

    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = on_reg_clk[chain] ? "reg_clk" : "clk";
      if (compared[chain] < 200 || mismatches[chain] != 0) failed++;
      $display("chain %0d on %s, length %0d: %0d bits compared, %0d wrong%s", chain, clock_name, length[chain],
               compared[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(", first at shift %0d", first_mismatch[chain]) : "");
    end
    if (failed == 0) $display("scan PASS: %0d chains shift through", CHAINS);
    else $display("scan FAIL: %0d chains wrong", failed);
    $finish;
  end

endmodule
