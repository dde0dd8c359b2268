// Readback estimate and error of one lane's sample.
module wpc_estimate #(
  parameter int LANE = 0,
  parameter int DERIV_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  ctx_sample,    // y[k], cycle 1
  input  logic signed [10:0] ctx_linear,    // linear target, cycle 1
  input  logic signed [7:0]  cfg_q [DERIV_TAPS],
  input  logic signed [7:0]  cfg_r,
  input  logic signed [15:0] peer_s [4],    // s of every lane, cycle 3
  input  logic [1:0]         peer_b [4],    // b of every lane, cycle 3
  input  logic signed [15:0] own_m,         // m of this lane, cycle 3
  output logic signed [7:0]  err,           // e[k], cycle 5
  output logic signed [7:0]  err_peer       // e[k] for the other lanes, cycle 5
);

  localparam int PRODUCT_WIDTH = 24;
  localparam int SUM_WIDTH = 27;      // the sum stays below 2^26 in size for every input

  logic signed [11:0]              residual_rd;
  logic signed [11:0]              residual_mul;
  logic signed [11:0]              residual_est;
  logic signed [PRODUCT_WIDTH-1:0] term [DERIV_TAPS];
  logic [1:0]                      term_b [DERIV_TAPS];
  logic signed [PRODUCT_WIDTH-1:0] erasure_mul;
  logic signed [PRODUCT_WIDTH-1:0] erasure_est;
  logic [1:0]                      erasure_b_est;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [SUM_WIDTH-16:0]    error_wide;

  // Each term enters the sum as -b*product, in ones' complement with its carry added separately;
  // the complement is registered in MUL and the carry added in EST.
  // With y - linear placed above 15 fraction bits and 2^14 - 1 below them, the upper bits of the
  // sum are then y - round(yhat) exactly.
  function automatic logic signed [PRODUCT_WIDTH-1:0] negated(input logic [1:0] b, input logic signed [PRODUCT_WIDTH-1:0] product);
    if (!b[0]) begin
      return '0;
    end
    if (b[1]) begin
      return product;
    end
    return ~product;
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [SUM_WIDTH-16:0] value);
    if (value[SUM_WIDTH-16:7] != {(SUM_WIDTH - 22){value[7]}}) begin
      return {value[SUM_WIDTH-16], {7{~value[SUM_WIDTH-16]}}};
    end
    return value[7:0];
  endfunction

  // RESIDUAL
  always_ff @(posedge clk) begin
    residual_rd <= 12'(ctx_sample) - 12'(ctx_linear);
    residual_mul <= residual_rd;
    residual_est <= residual_mul;
  end

  // MUL
  // Taps reaching before lane 0 use the previous beat's coefficient, so their product is held
  // one more cycle.
  for (genvar j = 0; j < DERIV_TAPS; j++) begin : g_tap
    localparam int SOURCE = (LANE - j + 4) % 4;

    logic signed [PRODUCT_WIDTH-1:0] product_mul;
    logic signed [PRODUCT_WIDTH-1:0] product_est;
    logic [1:0]                      b_est;

    // The sign select by b is taken here, ahead of the register, so that the EST sum starts from
    // registered operands rather than from a select fanned out over every product bit.
    assign product_mul = peer_s[SOURCE] * cfg_q[j];

    always_ff @(posedge clk) begin
      product_est <= negated(peer_b[SOURCE], product_mul);
      b_est <= peer_b[SOURCE];
    end

    if (j <= LANE) begin : g_this_beat
      assign term[j] = product_est;
      assign term_b[j] = b_est;
    end else begin : g_previous_beat
      logic signed [PRODUCT_WIDTH-1:0] product_held;
      logic [1:0]                      b_held;

      always_ff @(posedge clk) begin
        product_held <= product_est;
        b_held <= b_est;
      end

      assign term[j] = product_held;
      assign term_b[j] = b_held;
    end
  end

  assign erasure_mul = own_m * cfg_r;

  always_ff @(posedge clk) begin
    erasure_est <= negated(peer_b[LANE], erasure_mul);
    erasure_b_est <= peer_b[LANE];
  end

  // EST
  always_comb begin
    sum = SUM_WIDTH'($signed({residual_est, 15'h3fff}));
    sum = sum + SUM_WIDTH'(erasure_est);
    sum = sum + SUM_WIDTH'(erasure_b_est == 2'b01);
    for (int j = 0; j < DERIV_TAPS; j++) begin
      sum = sum + SUM_WIDTH'(term[j]);
      sum = sum + SUM_WIDTH'(term_b[j] == 2'b01);
    end
  end

  assign error_wide = sum[SUM_WIDTH-1:15];

  always_ff @(posedge clk) begin
    err <= saturate(error_wide);
  end

  // PEER COPY
  // The other lanes read a register of their own, so that this lane's error can stay beside its
  // statistics while the copy is placed toward the lanes that read it. The reset keeps synthesis
  // from merging the two registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_peer <= '0;
    end else begin
      err_peer <= saturate(error_wide);
    end
  end

endmodule
