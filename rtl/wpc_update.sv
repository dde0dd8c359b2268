// LMS update of one lane's coefficient bank with same-pattern forwarding.
module wpc_update #(
  parameter int DERIV_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_sync_n,
  input  logic [7:0]         pattern_ctx,              // pattern of the beat in each cycle
  input  logic [7:0]         pattern_rd,
  input  logic [7:0]         pattern_mul,
  input  logic [7:0]         pattern_est,
  input  logic [7:0]         pattern_err,
  input  logic [7:0]         pattern_cor,
  input  logic [7:0]         pattern_step,
  input  logic [7:0]         pattern_acc,
  input  logic [1:0]         trans_cor,                // b[k]
  input  logic               measured_cor,             // k is measured
  input  logic               last_measured,            // k+T-1 is measured
  input  logic signed [7:0]  window_err [DERIV_TAPS],  // e[k+j], cycle 6
  input  logic signed [7:0]  cfg_q [DERIV_TAPS],
  input  logic signed [7:0]  cfg_r,
  input  logic [3:0]         cfg_step_s,
  input  logic [3:0]         cfg_step_m,
  input  logic [31:0]        read_data,                // read data register, cycle 3
  output logic               read_collision,           // read data register to load zero, cycle 2
  output logic [31:0]        bank_value,               // collision bypassed word, cycle 3
  input  logic               host_write,
  input  logic [7:0]         host_addr,
  input  logic [31:0]        host_data,
  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data
);

  localparam int GRADIENT_WIDTH = 18;

  logic [31:0]                      base_mul;
  logic [31:0]                      base_est;
  logic [31:0]                      base_err;
  logic [31:0]                      base_cor;
  logic [31:0]                      base_step;
  logic [31:0]                      base_acc;
  logic [31:0]                      base_newest;
  logic                             newest_match;
  logic signed [15:0]               tap_product [DERIV_TAPS];
  logic signed [GRADIENT_WIDTH-1:0] correlation;
  logic                             update_cor;
  logic                             update_step;
  logic                             update_acc;
  logic                             negative_step;
  logic signed [GRADIENT_WIDTH-1:0] correlation_step;
  logic signed [15:0]               erasure_step;
  logic signed [GRADIENT_WIDTH-1:0] gradient_s;
  logic signed [GRADIENT_WIDTH-1:0] half_s;
  logic signed [GRADIENT_WIDTH-1:0] rounded_s;
  logic signed [GRADIENT_WIDTH-1:0] shifted_s;
  logic signed [15:0]               delta_s;
  logic signed [15:0]               gradient_m;
  logic signed [16:0]               half_m;
  logic signed [16:0]               rounded_m;
  logic signed [15:0]               delta_m;
  logic signed [15:0]               delta_s_acc;
  logic signed [15:0]               delta_m_acc;
  logic signed [16:0]               sum_s;
  logic signed [16:0]               sum_m;

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{value[15]}}};
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_increment(input logic signed [GRADIENT_WIDTH-1:0] value);
    if (value[GRADIENT_WIDTH-1:15] != {(GRADIENT_WIDTH - 15){value[15]}}) begin
      return {value[GRADIENT_WIDTH-1], {15{~value[GRADIENT_WIDTH-1]}}};
    end
    return value[15:0];
  endfunction

  // BASE FROM THE READ
  wpc_forward #(
    .WIDTH (32)
  ) u_forward (
    .clk         (clk),
    .pattern_ctx (pattern_ctx),
    .pattern_rd  (pattern_rd),
    .pattern_mul (pattern_mul),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_data    (read_data),
    .collision_rd (read_collision),
    .bank_value   (bank_value),
    .base        (base_mul)
  );

  // BASE CARRY
  // Each cycle the base takes the write that the macro latches at the next edge if it has the
  // same pattern. In ACC this is the loop through the accumulate below.
  always_ff @(posedge clk) begin
    base_est <= base_mul;
    base_err <= write_en && write_addr == pattern_est ? write_data : base_est;
    base_cor <= write_en && write_addr == pattern_err ? write_data : base_err;
    base_step <= write_en && write_addr == pattern_cor ? write_data : base_cor;
    base_acc <= write_en && write_addr == pattern_step ? write_data : base_step;
  end

  // The write register's address and the ACC pattern load at every edge, so their compare is taken
  // one cycle early from the values that they are about to load. The accumulate loop below then
  // starts from a register rather than from an 8-bit compare fanned out over the select.
  always_ff @(posedge clk) begin
    newest_match <= (update_acc ? pattern_acc : host_addr) == pattern_step;
  end

  assign base_newest = write_en && newest_match ? write_data : base_acc;

  // COR
  for (genvar j = 0; j < DERIV_TAPS; j++) begin : g_tap
    assign tap_product[j] = window_err[j] * cfg_q[j];
  end

  always_comb begin
    correlation = '0;
    for (int j = 0; j < DERIV_TAPS; j++) begin
      correlation = correlation + GRADIENT_WIDTH'(tap_product[j]);
    end
  end

  // b is +1 (01), -1 (11) or 0 (00)
  assign update_cor = trans_cor[0] && measured_cor && last_measured;

  always_ff @(posedge clk) begin
    correlation_step <= correlation;
    erasure_step <= cfg_r * window_err[0];
    negative_step <= trans_cor[1];
  end

  // STEP
  assign gradient_s = negative_step ? -correlation_step : correlation_step;
  assign half_s = GRADIENT_WIDTH'((18'd1 << cfg_step_s) >> 1);
  assign rounded_s = gradient_s + half_s;
  assign shifted_s = rounded_s >>> cfg_step_s;
  assign delta_s = saturate_increment(shifted_s);

  // r*e is at most 2^14 in size, so the erasure increment always fits in 16 bits.
  assign gradient_m = negative_step ? -erasure_step : erasure_step;
  assign half_m = 17'((17'd1 << cfg_step_m) >> 1);
  assign rounded_m = gradient_m + half_m;
  assign delta_m = 16'(rounded_m >>> cfg_step_m);

  always_ff @(posedge clk) begin
    delta_s_acc <= delta_s;
    delta_m_acc <= delta_m;
  end

  // ACC
  assign sum_s = $signed(base_newest[15:0]) + delta_s_acc;
  assign sum_m = $signed(base_newest[31:16]) + delta_m_acc;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (update_acc) begin
      write_addr <= pattern_acc;
      write_data <= {saturate(sum_m), saturate(sum_s)};
    end else begin
      write_addr <= host_addr;
      write_data <= host_data;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= update_acc || host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step <= 1'b0;
      update_acc <= 1'b0;
    end else begin
      update_step <= update_cor;
      update_acc <= update_step;
    end
  end

endmodule
