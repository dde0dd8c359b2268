// Configuration, status and interrupt registers of the engine.
module wpc_regs #(
  parameter int DERIV_TAPS = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  // ACCESS
  input  logic              access_start,
  input  logic              access_write,
  input  logic [11:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_error,
  output logic [31:0]       access_rdata,
  output logic              bank_start,
  output logic              clear_start,

  // STATUS AND EVENTS
  input  logic              run_busy,
  input  logic              clear_active,
  input  logic              in_run,
  input  logic              clear_done,
  input  logic              run_end,
  input  logic              count_frozen,
  input  logic [2:0]        measured_count,

  // CONFIGURATION
  output logic              enable,
  output logic [4:0]        align_delay,
  output logic [3:0]        step_s,
  output logic [3:0]        step_m,
  output logic [4:0][7:0]   linear,
  output logic signed [7:0] shift [DERIV_TAPS],
  output logic signed [7:0] erase,

  // INTERRUPT
  output logic              irq_line
);

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ALIGN = 8'h03;
  localparam logic [7:0] STEP = 8'h04;
  localparam logic [7:0] LINEAR0 = 8'h05;
  localparam logic [7:0] LINEAR1 = 8'h06;
  localparam logic [7:0] SHIFT0 = 8'h07;
  localparam logic [7:0] SHIFT1 = 8'h08;
  localparam logic [7:0] ERASE = 8'h09;
  localparam logic [7:0] CLEAR = 8'h0A;
  localparam logic [7:0] IRQ_STATUS = 8'h0B;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] SAMPLES = 8'h0D;

  logic [7:0]      word;
  logic            register_page;
  logic            bank_page;
  logic            busy;
  logic            idle;
  logic            write_allowed;
  logic            write_accepted;
  logic            read_value_valid;
  logic [31:0]     read_value;
  logic [4:0][7:0] shift_bytes;  // q[j], zero for j >= DERIV_TAPS
  logic [2:0]      irq_status;
  logic [2:0]      irq_enable;
  logic [31:0]     samples;
  logic [7:0]      revision;

  // DECODE
  assign word = access_addr[7:0];
  assign register_page = access_addr[11:8] == 4'd0;
  assign bank_page = access_addr[11:8] >= 4'd1 && access_addr[11:8] <= 4'd12;
  assign busy = run_busy || clear_active;
  assign idle = !enable && !busy;

  // ACCESS RULES
  always_comb begin
    case (word)
      CTRL: write_allowed = !access_wdata[0] || !busy || enable;
      ALIGN, STEP, LINEAR0, LINEAR1, SHIFT0, SHIFT1, ERASE, CLEAR, SAMPLES: write_allowed = idle;
      IRQ_STATUS, IRQ_ENABLE: write_allowed = 1'b1;
      default: write_allowed = 1'b0;
    endcase
  end

  assign write_accepted = access_start && access_write && register_page && write_allowed;
  assign read_value_valid = register_page && word <= SAMPLES;
  assign bank_start = access_start && bank_page && idle;
  assign clear_start = write_accepted && word == CLEAR;

  always_comb begin
    if (bank_page) begin
      access_error = !idle;
    end else if (access_write) begin
      access_error = !register_page || !write_allowed;
    end else begin
      access_error = !read_value_valid;
    end
  end

  assign access_rdata = !access_write && read_value_valid ? read_value : '0;

  // READ DATA
  wpc_revision #(
    .VALUE (8'h01)
  ) u_revision (
    .revision (revision)
  );

  for (genvar tap = 0; tap < 5; tap++) begin : g_shift_byte
    if (tap < DERIV_TAPS) begin : g_used
      assign shift_bytes[tap] = shift[tap];
    end else begin : g_unused
      assign shift_bytes[tap] = '0;
    end
  end

  always_comb begin
    case (word)
      ID: read_value = {16'h5750, revision, 8'(DERIV_TAPS)};
      CTRL: read_value = {31'd0, enable};
      STATUS: read_value = {29'd0, in_run, clear_active, busy};
      ALIGN: read_value = {27'd0, align_delay};
      STEP: read_value = {20'd0, step_m, 4'd0, step_s};
      LINEAR0: read_value = linear[3:0];
      LINEAR1: read_value = {24'd0, linear[4]};
      SHIFT0: read_value = shift_bytes[3:0];
      SHIFT1: read_value = {24'd0, shift_bytes[4]};
      ERASE: read_value = {24'd0, erase};
      IRQ_STATUS: read_value = {29'd0, irq_status};
      IRQ_ENABLE: read_value = {29'd0, irq_enable};
      SAMPLES: read_value = samples;
      default: read_value = '0;
    endcase
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      align_delay <= '0;
      step_s <= '0;
      step_m <= '0;
      linear <= '0;
      erase <= '0;
      irq_enable <= '0;
    end else if (write_accepted) begin
      case (word)
        CTRL: enable <= access_wdata[0];
        ALIGN: align_delay <= access_wdata[4:0];
        STEP: begin
          step_s <= access_wdata[3:0];
          step_m <= access_wdata[11:8];
        end
        LINEAR0: linear[3:0] <= access_wdata;
        LINEAR1: linear[4] <= access_wdata[7:0];
        ERASE: erase <= access_wdata[7:0];
        IRQ_ENABLE: irq_enable <= access_wdata[2:0];
        default: ;
      endcase
    end
  end

  for (genvar tap = 0; tap < DERIV_TAPS; tap++) begin : g_shift
    localparam logic [7:0] SHIFT_WORD = tap < 4 ? SHIFT0 : SHIFT1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[tap] <= '0;
      end else if (write_accepted && word == SHIFT_WORD) begin
        shift[tap] <= access_wdata[8 * (tap % 4) +: 8];
      end
    end
  end

  // MEASURED SAMPLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (write_accepted && word == SAMPLES) begin
      samples <= access_wdata;
    end else begin
      samples <= samples + 32'(measured_count);
    end
  end

  // INTERRUPT
  // An event in the cycle of a write that clears its bit sets it again, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_line <= 1'b0;
    end else begin
      if (write_accepted && word == IRQ_STATUS) begin
        irq_status <= irq_status & ~access_wdata[2:0] | {count_frozen, run_end, clear_done};
      end else begin
        irq_status <= irq_status | {count_frozen, run_end, clear_done};
      end
      irq_line <= |(irq_status & irq_enable);
    end
  end

endmodule
