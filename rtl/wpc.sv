// Top level of the write precompensation engine.
module wpc #(
  parameter int DERIV_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // READBACK
  input  logic [31:0] rb_sample,
  input  logic [3:0]  rb_decision,
  input  logic        rb_gate,
  input  logic        rb_valid,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam logic [5:0] CONTEXT_SAMPLES = 6'(DERIV_TAPS + 7);  // samples of a run that are context only

  logic                     rst_async_n;
  logic                     rst_sync_n;
  logic                     reg_rst_async_n;
  logic [3:0][7:0]          in_sample;
  logic [3:0]               in_decision;
  logic                     in_gate;
  logic                     in_valid;
  logic                     in_run;
  logic [3:0]               run_beats;
  logic                     ctx_run;
  logic [9:2]               run_stage;  // run flag of the beat in each cycle
  logic                     run_busy;
  logic                     run_end;
  logic [5:0]               measure_start;
  logic [3:0][7:0]          aligned;
  logic [3:0]               ctx_measured;
  logic [3:0][7:0]          ctx_pattern;
  logic [3:0][1:0]          ctx_trans;
  logic [3:0][7:0]          ctx_sample;
  logic [3:0][10:0]         ctx_linear;
  logic [2:0]               measured_count;
  logic [3:0]               gate_en;
  logic [3:0]               gate_request;
  logic signed [15:0]       lane_s [4];
  logic [1:0]               lane_b [4];
  logic signed [7:0]        lane_err [4];
  logic                     lane_err_measured [4];
  logic [3:0]               count_frozen;
  logic                     enable;
  logic [4:0]               align_delay;
  logic [3:0]               step_s;
  logic [3:0]               step_m;
  logic [4:0][7:0]          linear;
  logic signed [7:0]        shift [DERIV_TAPS];
  logic signed [7:0]        erase;
  logic                     irq_line;
  logic                     access_start;
  logic                     access_write;
  logic [11:0]              access_addr;
  logic [31:0]              access_wdata;
  logic                     access_error;
  logic [31:0]              access_rdata;
  logic                     bank_start;
  logic                     clear_start;
  logic                     bank_done;
  logic [31:0]              bank_rdata;
  logic                     clear_active;
  logic                     clear_done;
  logic [3:0]               acc_req;
  logic                     acc_write;
  logic [1:0]               acc_bank;
  logic [7:0]               acc_addr;
  logic [31:0]              acc_wdata;
  logic [3:0]               acc_done;
  logic [3:0][31:0]         acc_rdata;
  logic [3:0]               clr_coef;
  logic [3:0]               clr_stat;

  // RESETS
  wpc_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  wpc_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  ()
  );

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    in_sample <= rb_sample;
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      in_decision <= '0;
      in_gate <= 1'b0;
    end else begin
      in_decision <= rb_decision;
      in_gate <= rb_gate;
    end
  end

  // The valid flag enables the alignment buffer's clock gate.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rb_valid;
    end
  end

  // RUN TRACKING
  assign in_run = in_valid && in_gate && enable;
  assign measure_start = 6'(align_delay) > CONTEXT_SAMPLES ? 6'(align_delay) : CONTEXT_SAMPLES;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      run_beats <= '0;
    end else if (!in_run) begin
      run_beats <= '0;
    end else if (run_beats != 4'd8) begin
      run_beats <= run_beats + 4'd1;
    end
  end

  // The cycle 1 run flag enables the lanes' port A reads.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ctx_run <= 1'b0;
    end else begin
      ctx_run <= in_run;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      run_stage <= '0;
    end else begin
      run_stage <= {run_stage[8:2], ctx_run};
    end
  end

  // A beat has finished once its coefficient write is latched at the end of cycle 9.
  assign run_busy = in_run || ctx_run || |run_stage;
  assign run_end = run_stage[9] && !run_stage[8];

  // ALIGNMENT BUFFER
  wpc_align u_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .delay     (align_delay),
    .aligned   (aligned)
  );

  // CONTEXT, ONE INSTANCE PER BAND
  for (genvar band = 0; band < 2; band++) begin : g_context
    wpc_context #(
      .FIRST_LANE (2 * band)
    ) u_context (
      .clk           (clk),
      .rst_n         (rst_async_n),
      .in_valid      (in_valid),
      .in_run        (in_run),
      .in_decision   (in_decision),
      .run_beats     (run_beats),
      .measure_start (measure_start),
      .aligned       (aligned[2 * band +: 2]),
      .cfg_h         (linear),
      .ctx_measured  (ctx_measured[2 * band +: 2]),
      .ctx_pattern   (ctx_pattern[2 * band +: 2]),
      .ctx_trans     (ctx_trans[2 * band +: 2]),
      .ctx_sample    (ctx_sample[2 * band +: 2]),
      .ctx_linear    (ctx_linear[2 * band +: 2])
    );
  end

  assign measured_count = 3'(ctx_measured[0]) + 3'(ctx_measured[1]) + 3'(ctx_measured[2]) + 3'(ctx_measured[3]);

  // LANE CLOCK ENABLES
  // A lane clock runs from the cycle after a run beat sits in the input register, when the lane
  // first loads it, until one cycle after its coefficient write. The enable is taken from the
  // input register rather than the ports, so the enable flops need no port timing.

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      gate_en <= '0;
    end else begin
      gate_en <= {4{run_busy}} | gate_request;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    wpc_lane #(
      .LANE       (lane),
      .DERIV_TAPS (DERIV_TAPS)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_async_n),
      .rst_sync_n        (rst_sync_n),
      .scan_en           (scan_en),
      .gate_en           (gate_en[lane]),
      .ctx_run           (ctx_run),
      .ctx_measured      (ctx_measured[lane]),
      .ctx_pattern       (ctx_pattern[lane]),
      .ctx_trans         (ctx_trans[lane]),
      .ctx_sample        (ctx_sample[lane]),
      .ctx_linear        (ctx_linear[lane]),
      .cfg_q             (shift),
      .cfg_r             (erase),
      .cfg_step_s        (step_s),
      .cfg_step_m        (step_m),
      .bcast_s           (lane_s[lane]),
      .bcast_b           (lane_b[lane]),
      .peer_s            (lane_s),
      .peer_b            (lane_b),
      .err               (lane_err[lane]),
      .err_measured      (lane_err_measured[lane]),
      .peer_err          (lane_err),
      .peer_err_measured (lane_err_measured),
      .acc_req           (acc_req[lane]),
      .acc_write         (acc_write),
      .acc_bank          (acc_bank),
      .acc_addr          (acc_addr),
      .acc_wdata         (acc_wdata),
      .acc_done          (acc_done[lane]),
      .acc_rdata         (acc_rdata[lane]),
      .clr_coef          (clr_coef[lane]),
      .clr_stat          (clr_stat[lane]),
      .clr_addr          (acc_addr),
      .count_frozen      (count_frozen[lane])
    );
  end

  // REGISTER PORT
  wpc_reg_cdc u_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_async_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .irq          (irq),
    .clk          (clk),
    .rst_n        (rst_async_n),
    .engine_rst_n (rst_n),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .bank_start   (bank_start),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .bank_done    (bank_done),
    .bank_rdata   (bank_rdata),
    .irq_line     (irq_line)
  );

  wpc_regs #(
    .DERIV_TAPS (DERIV_TAPS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_async_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .bank_start     (bank_start),
    .clear_start    (clear_start),
    .run_busy       (run_busy),
    .clear_active   (clear_active),
    .in_run         (in_run),
    .clear_done     (clear_done),
    .run_end        (run_end),
    .count_frozen   (|count_frozen),
    .measured_count (measured_count),
    .enable         (enable),
    .align_delay    (align_delay),
    .step_s         (step_s),
    .step_m         (step_m),
    .linear         (linear),
    .shift          (shift),
    .erase          (erase),
    .irq_line       (irq_line)
  );

  // BANK ACCESS AND CLEAR
  wpc_bank_access u_bank (
    .clk          (clk),
    .rst_n        (rst_async_n),
    .rst_sync_n   (rst_sync_n),
    .bank_start   (bank_start),
    .clear_start  (clear_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .bank_done    (bank_done),
    .bank_rdata   (bank_rdata),
    .clear_active (clear_active),
    .clear_done   (clear_done),
    .gate_request (gate_request),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_bank     (acc_bank),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .clr_coef     (clr_coef),
    .clr_stat     (clr_stat)
  );

  // SCAN
  // Chains are stitched by the flow, which drives scan_out and reads scan_in.
  assign scan_out = '0;

endmodule
