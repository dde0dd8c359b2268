// Firmware access to the lane banks and the clear engine.
module wpc_bank_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,

  // REGISTER PORT
  input  logic             bank_start,
  input  logic             clear_start,
  input  logic             access_write,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             bank_done,
  output logic [31:0]      bank_rdata,
  output logic             clear_active,
  output logic             clear_done,
  output logic [3:0]       gate_request,

  // LANES
  output logic [3:0]       acc_req,
  output logic             acc_write,
  output logic [1:0]       acc_bank,
  output logic [7:0]       acc_addr,
  output logic [31:0]      acc_wdata,
  input  logic [3:0]       acc_done,
  input  logic [3:0][31:0] acc_rdata,
  output logic [3:0]       clr_coef,
  output logic [3:0]       clr_stat
);

  logic [3:0]       page_index;
  logic [1:0]       access_lane;
  logic [7:0]       clear_mask;   // [3:0] coefficient banks, [7:4] statistics pairs
  logic             lead;
  logic             issue;
  logic             access_active;
  logic             clear_writing;
  logic             clear_next;
  logic             clear_tail;
  logic [1:0]       band_done;
  logic [1:0][31:0] band_rdata;

  // COMMAND CAPTURE
  // The bus registers drive every lane directly and hold still for the whole access.
  assign page_index = access_addr[11:8] - 4'd1;

  always_ff @(posedge clk) begin
    if (bank_start) begin
      access_lane <= 2'(page_index / 4'd3);
      acc_bank <= 2'(page_index % 4'd3);
      acc_write <= access_write;
      acc_wdata <= access_wdata;
    end
    if (clear_start) begin
      clear_mask <= access_wdata[7:0];
    end
  end

  // BUS ADDRESS AND CLEAR COUNTER
  always_ff @(posedge clk) begin
    if (bank_start) begin
      acc_addr <= access_addr[7:0];
    end else if (clear_start) begin
      acc_addr <= '0;
    end else if (clear_writing) begin
      acc_addr <= acc_addr + 8'd1;
    end
  end

  // SEQUENCE
  // Each command waits one cycle after its capture, so that the lane clock gates are open a cycle
  // before the first request or write reaches a lane.
  assign clear_next = issue && clear_active || clear_writing && acc_addr != 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 1'b0;
      issue <= 1'b0;
      access_active <= 1'b0;
      clear_active <= 1'b0;
      clear_writing <= 1'b0;
      clear_tail <= 1'b0;
    end else begin
      lead <= bank_start || clear_start;
      issue <= lead;
      access_active <= bank_start || access_active && !bank_done;
      clear_active <= clear_start || clear_active && !clear_tail;
      clear_writing <= clear_next;
      clear_tail <= clear_writing && acc_addr == 8'hFF;
    end
  end

  assign clear_done = clear_tail;

  // LANE REQUESTS AND CLEAR WRITES
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      acc_req <= '0;
      clr_coef <= '0;
      clr_stat <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        acc_req[lane] <= issue && access_active && access_lane == 2'(lane);
        clr_coef[lane] <= clear_next && clear_mask[lane];
        clr_stat[lane] <= clear_next && clear_mask[4 + lane];
      end
    end
  end

  // LANE CLOCK ENABLES
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      gate_request[lane] = access_active && access_lane == 2'(lane) || clear_active && (clear_mask[lane] || clear_mask[4 + lane]);
    end
  end

  // READ RETURN, ONE REGISTER PER BAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_done <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        band_done[band] <= acc_done[2 * band] || acc_done[2 * band + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      band_rdata[band] <= {32{acc_done[2 * band]}} & acc_rdata[2 * band] | {32{acc_done[2 * band + 1]}} & acc_rdata[2 * band + 1];
    end
  end

  assign bank_done = band_done[0] || band_done[1];
  assign bank_rdata = acc_write ? '0 : band_rdata[0] | band_rdata[1];

endmodule
