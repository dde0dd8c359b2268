// One lane of the engine: its three banks, pipeline control and datapath.
module wpc_lane #(
  parameter int LANE = 0,
  parameter int DERIV_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_sync_n,
  input  logic               scan_en,
  input  logic               gate_en,

  // CONTEXT, CYCLE 1
  input  logic               ctx_run,
  input  logic               ctx_measured,
  input  logic [7:0]         ctx_pattern,
  input  logic [1:0]         ctx_trans,
  input  logic signed [7:0]  ctx_sample,
  input  logic signed [10:0] ctx_linear,

  // CONFIGURATION
  input  logic signed [7:0]  cfg_q [DERIV_TAPS],
  input  logic signed [7:0]  cfg_r,
  input  logic [3:0]         cfg_step_s,
  input  logic [3:0]         cfg_step_m,

  // COEFFICIENT BROADCAST, CYCLE 3
  output logic signed [15:0] bcast_s,
  output logic [1:0]         bcast_b,
  input  logic signed [15:0] peer_s [4],
  input  logic [1:0]         peer_b [4],

  // ERRORS, CYCLE 5
  output logic signed [7:0]  err,
  output logic               err_measured,
  input  logic signed [7:0]  peer_err [4],
  input  logic               peer_err_measured [4],

  // BANK ACCESS AND CLEAR
  input  logic               acc_req,
  input  logic               acc_write,
  input  logic [1:0]         acc_bank,
  input  logic [7:0]         acc_addr,
  input  logic [31:0]        acc_wdata,
  output logic               acc_done,
  output logic [31:0]        acc_rdata,
  input  logic               clr_coef,
  input  logic               clr_stat,
  input  logic [7:0]         clr_addr,

  // EVENTS
  output logic               count_frozen
);

  localparam int LAST = LANE + DERIV_TAPS - 1;  // lane position of the window's last error

  logic               gated_clk;
  logic signed [7:0]  shift_copy [DERIV_TAPS];
  logic signed [7:0]  erase_copy;
  logic [3:0]         step_s_copy;
  logic [3:0]         step_m_copy;
  logic [7:0]         pattern_rd;
  logic [7:0]         pattern_mul;
  logic [7:0]         pattern_est;
  logic [7:0]         pattern_err;
  logic [7:0]         pattern_cor;
  logic [7:0]         pattern_step;
  logic [7:0]         pattern_acc;
  logic [1:0]         trans_rd;
  logic [1:0]         trans_mul;
  logic [1:0]         trans_est;
  logic [1:0]         trans_err;
  logic [1:0]         trans_cor;
  logic               measured_rd;
  logic               measured_mul;
  logic               measured_est;
  logic               measured_err;
  logic               measured_cor;
  logic               read_enable;
  logic [7:0]         read_addr;
  logic [31:0]        coef_rdata;
  logic [31:0]        stat0_rdata;
  logic [31:0]        stat1_rdata;
  logic [31:0]        coef_read;
  logic [31:0]        stat0_read;
  logic [31:0]        stat1_read;
  logic [31:0]        coef_value;
  logic               coef_write_en;
  logic [7:0]         coef_write_addr;
  logic [31:0]        coef_write_data;
  logic [1:0]         stat_write_en;
  logic [7:0]         stat_write_addr;
  logic [31:0]        stat0_write_data;
  logic [31:0]        stat1_write_data;
  logic               host_coef_write;
  logic [1:0]         host_stat_write;
  logic [7:0]         host_addr;
  logic [31:0]        host_data;
  logic               access_pending;
  logic [1:0]         access_bank_pending;
  logic [1:0]         access_bank_done;
  logic signed [7:0]  window_err [DERIV_TAPS];
  logic signed [7:0]  err_own;
  logic               coef_collision;
  logic               stat_collision;
  logic               last_measured;

  // CLOCK GATE
  wpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGE CONTROL
  always_ff @(posedge gated_clk) begin
    pattern_rd <= ctx_pattern;
    pattern_mul <= pattern_rd;
    pattern_est <= pattern_mul;
    pattern_err <= pattern_est;
    pattern_cor <= pattern_err;
    pattern_step <= pattern_cor;
    pattern_acc <= pattern_step;
    trans_rd <= ctx_trans;
    trans_mul <= trans_rd;
    trans_est <= trans_mul;
    trans_err <= trans_est;
    trans_cor <= trans_err;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_rd <= 1'b0;
      measured_mul <= 1'b0;
      measured_est <= 1'b0;
      measured_err <= 1'b0;
      measured_cor <= 1'b0;
    end else begin
      measured_rd <= ctx_measured;
      measured_mul <= measured_rd;
      measured_est <= measured_mul;
      measured_err <= measured_est;
      measured_cor <= measured_err;
    end
  end

  // PORT A
  assign read_enable = ctx_run || acc_req && !acc_write;
  assign read_addr = acc_req ? acc_addr : ctx_pattern;

  // BANKS
  wpc_sram u_coef (
    .clk     (gated_clk),
    .a_en    (read_enable),
    .a_addr  (read_addr),
    .a_rdata (coef_rdata),
    .b_en    (coef_write_en),
    .b_addr  (coef_write_addr),
    .b_wdata (coef_write_data)
  );

  wpc_sram u_stat0 (
    .clk     (gated_clk),
    .a_en    (read_enable),
    .a_addr  (read_addr),
    .a_rdata (stat0_rdata),
    .b_en    (stat_write_en[0]),
    .b_addr  (stat_write_addr),
    .b_wdata (stat0_write_data)
  );

  wpc_sram u_stat1 (
    .clk     (gated_clk),
    .a_en    (read_enable),
    .a_addr  (read_addr),
    .a_rdata (stat1_rdata),
    .b_en    (stat_write_en[1]),
    .b_addr  (stat_write_addr),
    .b_wdata (stat1_write_data)
  );

  // READ DATA REGISTERS
  // A word whose read met a port B write loads zero here, and the forwarding supplies the written
  // word. Firmware reads only while no port B write can be latched, so its data is never cleared.
  always_ff @(posedge gated_clk) begin
    coef_read <= coef_collision ? '0 : coef_rdata;
    stat0_read <= stat_collision ? '0 : stat0_rdata;
    stat1_read <= stat_collision ? '0 : stat1_rdata;
  end

  // HOST WRITES
  assign host_coef_write = clr_coef || acc_req && acc_write && acc_bank == 2'd0;
  assign host_stat_write[0] = clr_stat || acc_req && acc_write && acc_bank == 2'd1;
  assign host_stat_write[1] = clr_stat || acc_req && acc_write && acc_bank == 2'd2;
  assign host_addr = acc_req ? acc_addr : clr_addr;
  assign host_data = acc_req ? acc_wdata : '0;

  // ACCESS COMPLETION
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      access_pending <= acc_req;
      acc_done <= access_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_bank_pending <= acc_bank;
    access_bank_done <= access_bank_pending;
  end

  always_comb begin
    case (access_bank_done)
      2'd0: acc_rdata = coef_read;
      2'd1: acc_rdata = stat0_read;
      default: acc_rdata = stat1_read;
    endcase
  end

  // ERROR WINDOW
  // Errors of this beat are held from the ERR registers; those of the next beat come straight
  // from them in COR.
  for (genvar j = 0; j < DERIV_TAPS; j++) begin : g_window
    if (LANE + j <= 3) begin : g_this_beat
      logic signed [7:0] held;

      always_ff @(posedge gated_clk) begin
        held <= j == 0 ? err_own : peer_err[LANE + j];
      end

      assign window_err[j] = held;
    end else begin : g_next_beat
      assign window_err[j] = peer_err[LANE + j - 4];
    end
  end

  if (LAST <= 3) begin : g_last_this_beat
    logic held;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else begin
        held <= peer_err_measured[LAST];
      end
    end

    assign last_measured = held;
  end else begin : g_last_next_beat
    assign last_measured = peer_err_measured[LAST - 4];
  end

  // BROADCAST
  assign bcast_s = coef_value[15:0];
  assign bcast_b = trans_mul;
  assign err_measured = measured_err;

  // CONFIGURATION COPY
  // Firmware changes the configuration only while the engine is disabled and idle, so a copy one
  // cycle behind the registers is exact. It keeps the wire from the register logic in band B out
  // of the product and correlation paths.
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < DERIV_TAPS; tap++) begin
      shift_copy[tap] <= cfg_q[tap];
    end
    erase_copy <= cfg_r;
    step_s_copy <= cfg_step_s;
    step_m_copy <= cfg_step_m;
  end

  // DATAPATH
  wpc_estimate #(
    .LANE       (LANE),
    .DERIV_TAPS (DERIV_TAPS)
  ) u_estimate (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .ctx_sample (ctx_sample),
    .ctx_linear (ctx_linear),
    .cfg_q      (shift_copy),
    .cfg_r      (erase_copy),
    .peer_s     (peer_s),
    .peer_b     (peer_b),
    .own_m      (coef_value[31:16]),
    .err        (err_own),
    .err_peer   (err)
  );

  wpc_update #(
    .DERIV_TAPS (DERIV_TAPS)
  ) u_update (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .pattern_ctx   (ctx_pattern),
    .pattern_rd    (pattern_rd),
    .pattern_mul   (pattern_mul),
    .pattern_est   (pattern_est),
    .pattern_err   (pattern_err),
    .pattern_cor   (pattern_cor),
    .pattern_step  (pattern_step),
    .pattern_acc   (pattern_acc),
    .trans_cor     (trans_cor),
    .measured_cor  (measured_cor),
    .last_measured (last_measured),
    .window_err    (window_err),
    .cfg_q         (shift_copy),
    .cfg_r         (erase_copy),
    .cfg_step_s    (step_s_copy),
    .cfg_step_m    (step_m_copy),
    .read_data      (coef_read),
    .read_collision (coef_collision),
    .bank_value     (coef_value),
    .host_write    (host_coef_write),
    .host_addr     (host_addr),
    .host_data     (host_data),
    .write_en      (coef_write_en),
    .write_addr    (coef_write_addr),
    .write_data    (coef_write_data)
  );

  wpc_stats u_stats (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_sync_n),
    .pattern_ctx    (ctx_pattern),
    .pattern_rd     (pattern_rd),
    .pattern_mul    (pattern_mul),
    .pattern_est    (pattern_est),
    .pattern_err    (pattern_err),
    .pattern_cor    (pattern_cor),
    .measured_cor   (measured_cor),
    .err            (err_own),
    .err_cor        (window_err[0]),
    .read_data0     (stat0_read),
    .read_data1     (stat1_read),
    .read_collision (stat_collision),
    .host_write     (host_stat_write),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .write_en       (stat_write_en),
    .write_addr     (stat_write_addr),
    .write_data0    (stat0_write_data),
    .write_data1    (stat1_write_data),
    .count_frozen   (count_frozen)
  );

endmodule
