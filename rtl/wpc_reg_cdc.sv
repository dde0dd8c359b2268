// Four-phase handshake that carries register port transfers between reg_clk and clk.
module wpc_reg_cdc (
  // REGISTER PORT, REG_CLK
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic        irq,

  // ENGINE, CLK
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_rst_n,   // rst_n port, before its synchronizer
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        bank_start,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        bank_done,
  input  logic [31:0] bank_rdata,
  input  logic        irq_line
);

  logic        requesting;
  logic        waiting;
  logic        engine_ready_sync;
  logic        engine_ready;
  logic        acknowledge_sync;
  logic        request_new;
  logic        transfer_start;
  logic        transfer_reject;
  logic        transfer_abort;
  logic        transfer_finish;
  logic        request_sync;
  logic        serving;
  logic        orphan;
  logic        acknowledge;
  logic [31:0] held_rdata;
  logic        held_error;
  logic [31:0] response_data;

  // REQUEST SIDE
  // The engine-ready flag asserts asynchronously with rst_n, so the port's control takes it through
  // one more register. Only reg_err also samples it directly, so that a reset just ahead of the
  // acknowledge edge still marks the transfer, and the read data is masked by reg_err.
  wpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_engine_ready (
    .clk   (reg_clk),
    .rst_n (engine_rst_n),
    .d     (1'b1),
    .q     (engine_ready_sync)
  );

  // The acknowledge synchronizer resets high, so after reg_rst_n the port waits until it has seen
  // the engine's acknowledge low.
  wpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign request_new = reg_req && !reg_ack && !requesting && !waiting;
  assign transfer_start = request_new && engine_ready;
  assign transfer_reject = request_new && !engine_ready;
  assign transfer_abort = requesting && !acknowledge_sync && !engine_ready;
  assign transfer_finish = requesting && acknowledge_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      engine_ready <= 1'b0;
      requesting <= 1'b0;
      waiting <= 1'b1;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      response_data <= '0;
    end else begin
      engine_ready <= engine_ready_sync;
      requesting <= transfer_start || requesting && !transfer_abort && !transfer_finish;
      waiting <= transfer_abort || transfer_finish || waiting && acknowledge_sync;
      reg_ack <= transfer_reject || transfer_abort || transfer_finish;
      if (transfer_reject || transfer_abort) begin
        reg_err <= 1'b1;
      end else if (transfer_finish) begin
        reg_err <= held_error || !engine_ready || !engine_ready_sync;
        response_data <= held_rdata;
      end
    end
  end

  assign reg_rdata = reg_err ? '0 : response_data;

  // Held request, loaded only when a transfer starts and stable until the engine acknowledges it.
  always_ff @(posedge reg_clk) begin
    if (transfer_start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // ENGINE SIDE
  wpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (requesting),
    .q     (request_sync)
  );

  // An access whose request falls before it completes was abandoned by a reg_rst_n. It finishes
  // without an acknowledge, so that a new request cannot collect its result.
  assign access_start = request_sync && !serving && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      orphan <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access_start) begin
      serving <= bank_start;
      orphan <= 1'b0;
      acknowledge <= !bank_start;
    end else if (serving) begin
      serving <= !bank_done;
      orphan <= orphan || !request_sync;
      acknowledge <= bank_done && request_sync && !orphan;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Held result, loaded once per access and read by the request side after the acknowledge.
  always_ff @(posedge clk) begin
    if (access_start && !bank_start) begin
      held_rdata <= access_rdata;
      held_error <= access_error;
    end else if (serving && bank_done) begin
      held_rdata <= bank_rdata;
      held_error <= 1'b0;
    end
  end

  // INTERRUPT
  wpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_irq (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (irq_line),
    .q     (irq)
  );

endmodule
