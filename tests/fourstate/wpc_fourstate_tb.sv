`timescale 1ns / 10ps

module wpc_fourstate_tb;

  localparam real CLK_PERIOD = 7.3;
  localparam real REG_PERIOD = 10.0;
  localparam int TRANSFER_LIMIT = 200;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [31:0] rb_sample = '0;
  logic [3:0]  rb_decision = '0;
  logic        rb_gate = 1'b0;
  logic        rb_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_err;
  logic        irq;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        checking = 1'b0;
  logic        sector = 1'b0;
  int          failures = 0;
  int          transfers = 0;
  int          refused = 0;
  int          irq_cycles = 0;

  wpc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rb_sample   (rb_sample),
    .rb_decision (rb_decision),
    .rb_gate     (rb_gate),
    .rb_valid    (rb_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // READBACK TRAFFIC
  // Inputs change 1 ns after the edge, so zero-delay netlists see no race at the input registers.
  always @(posedge clk) begin
    #1;
    rb_sample <= $urandom;
    rb_decision <= $urandom;
    rb_valid <= ($urandom % 4) != 0;
    rb_gate <= sector && ($urandom % 16) != 0;
    scan_in <= $urandom;
  end

  // CONTROL OUTPUTS
  // Reduction XOR, because $isunknown of a concatenation is always true in Icarus 13.
  task automatic check_outputs(input string edge_name);
    if ((^{reg_ack, reg_err, irq, scan_out}) === 1'bx) begin
      failures++;
      if (failures <= 10)
        $display("%0.1f ns at %s: reg_ack %b reg_err %b irq %b scan_out %b", $realtime, edge_name, reg_ack,
                 reg_err, irq, scan_out);
    end
  endtask

  always @(negedge reg_clk) if (checking) check_outputs("reg_clk");
  always @(negedge reg_clk) if (irq === 1'b1) irq_cycles++;
  always @(negedge clk) if (checking) check_outputs("clk");

  // REGISTER TRANSFERS
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < TRANSFER_LIMIT);
    #1;
    reg_req = 1'b0;
    transfers++;
    if (reg_err === 1'b1) refused++;
    if (cycles >= TRANSFER_LIMIT) begin
      failures++;
      $display("%0.1f ns: no reg_ack for %s of 0x%03h", $realtime, write ? "write" : "read", address);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (6) @(posedge reg_clk);
    #2 reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    checking = 1'b1;
    repeat (8) @(posedge reg_clk);

    transfer(1'b0, 12'h000, 32'h0);     // ID
    transfer(1'b1, 12'h00C, 32'h7);     // IRQ_ENABLE
    transfer(1'b1, 12'h00A, 32'hFF);    // CLEAR, every bank
    repeat (300) @(posedge clk);
    transfer(1'b0, 12'h00B, 32'h0);     // IRQ_STATUS
    transfer(1'b1, 12'h00B, 32'h7);
    transfer(1'b1, 12'h003, 32'h5);     // ALIGN
    transfer(1'b1, 12'h004, 32'h304);   // STEP
    transfer(1'b1, 12'h005, 32'h02F4_1C08);
    transfer(1'b1, 12'h007, 32'h0010_2040);
    transfer(1'b1, 12'h009, 32'h18);
    transfer(1'b1, 12'h001, 32'h1);     // CTRL.ENABLE
    sector = 1'b1;
    repeat (200) @(posedge clk);
    transfer(1'b1, 12'h004, 32'h0);     // refused while enabled
    sector = 1'b0;
    transfer(1'b1, 12'h001, 32'h0);
    repeat (40) @(posedge clk);
    transfer(1'b0, 12'h002, 32'h0);     // STATUS
    transfer(1'b0, 12'h00D, 32'h0);     // SAMPLES
    transfer(1'b0, 12'h205, 32'h0);     // lane 0 statistics 0
    transfer(1'b0, 12'hE00, 32'h0);     // unmapped
    repeat (20) @(posedge reg_clk);

    if (failures == 0)
      $display("fourstate PASS: reg_ack, reg_err, irq and scan_out known over %0d transfers (%0d refused), irq high %0d cycles",
               transfers, refused, irq_cycles);
    else
      $display("fourstate FAIL: %0d unknown samples or stuck transfers", failures);
    $finish;
  end

endmodule
