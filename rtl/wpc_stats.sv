// Per-pattern error statistics of one lane with same-pattern forwarding.
module wpc_stats (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,
  input  logic [7:0]        pattern_ctx,     // pattern of the beat in each cycle
  input  logic [7:0]        pattern_rd,
  input  logic [7:0]        pattern_mul,
  input  logic [7:0]        pattern_est,
  input  logic [7:0]        pattern_err,
  input  logic [7:0]        pattern_cor,
  input  logic              measured_cor,    // k is measured
  input  logic signed [7:0] err,             // e[k], cycle 5
  input  logic signed [7:0] err_cor,         // e[k], cycle 6
  input  logic [31:0]       read_data0,      // read data registers, cycle 3
  input  logic [31:0]       read_data1,
  output logic              read_collision,  // read data registers to load zero, cycle 2
  input  logic [1:0]        host_write,      // statistics 0 and 1
  input  logic [7:0]        host_addr,
  input  logic [31:0]       host_data,
  output logic [1:0]        write_en,
  output logic [7:0]        write_addr,
  output logic [31:0]       write_data0,
  output logic [31:0]       write_data1,
  output logic              count_frozen
);

  logic [63:0]        write_entry;
  logic [63:0]        base_mul;
  logic [63:0]        base_est;
  logic [63:0]        base_err;
  logic [63:0]        base_cor;
  logic [63:0]        entry;
  logic               newest_match;
  logic [14:0]        square_cor;
  logic [15:0]        count;
  logic signed [23:0] error_sum;
  logic [23:0]        square_sum;
  logic               frozen;
  logic               update;
  logic [15:0]        count_next;
  logic signed [24:0] error_total;
  logic [24:0]        square_total;
  logic signed [23:0] error_next;
  logic [23:0]        square_next;

  // BASE FROM THE READ
  // Pipeline writes always go to both banks together, so the statistics 0 enable stands for both.
  wpc_forward #(
    .WIDTH (64)
  ) u_forward (
    .clk         (clk),
    .pattern_ctx (pattern_ctx),
    .pattern_rd  (pattern_rd),
    .pattern_mul (pattern_mul),
    .write_en    (write_en[0]),
    .write_addr  (write_addr),
    .write_data  (write_entry),
    .read_data    ({read_data1, read_data0}),
    .collision_rd (read_collision),
    .bank_value   (),
    .base        (base_mul)
  );

  assign write_entry = {write_data1, write_data0};

  // BASE CARRY
  always_ff @(posedge clk) begin
    base_est <= base_mul;
    base_err <= write_en[0] && write_addr == pattern_est ? write_entry : base_est;
    base_cor <= write_en[0] && write_addr == pattern_err ? write_entry : base_err;
  end

  // The write register's address and the COR pattern load at every edge, so their compare is taken
  // one cycle early from the values that they are about to load, and the accumulate loop starts
  // from a register.
  always_ff @(posedge clk) begin
    newest_match <= (measured_cor ? pattern_cor : host_addr) == pattern_err;
  end

  assign entry = write_en[0] && newest_match ? write_entry : base_cor;

  // ERR
  always_ff @(posedge clk) begin
    square_cor <= 15'(err * err);
  end

  // COR
  assign count = {entry[63:56], entry[31:24]};
  assign error_sum = entry[23:0];
  assign square_sum = entry[55:32];

  assign frozen = &count;
  assign update = measured_cor && !frozen;
  assign count_next = count + 16'd1;
  assign error_total = 25'(error_sum) + 25'(err_cor);
  assign square_total = 25'(square_sum) + 25'(square_cor);

  always_comb begin
    if (error_total[24] != error_total[23]) begin
      error_next = {error_total[24], {23{error_total[23]}}};
    end else begin
      error_next = error_total[23:0];
    end
  end

  assign square_next = square_total[24] ? '1 : square_total[23:0];

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (measured_cor) begin
      write_addr <= pattern_cor;
      write_data0 <= {count_next[7:0], error_next};
      write_data1 <= {count_next[15:8], square_next};
    end else begin
      write_addr <= host_addr;
      write_data0 <= host_data;
      write_data1 <= host_data;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      write_en <= '0;
    end else begin
      write_en <= {2{update}} | host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frozen <= 1'b0;
    end else begin
      count_frozen <= update && count == 16'hfffe;
    end
  end

endmodule
