// Collision bypass and first same-pattern forwarding of one bank read.
module wpc_forward #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [7:0]       pattern_ctx,   // read address, latched at E(2)
  input  logic [7:0]       pattern_rd,
  input  logic [7:0]       pattern_mul,
  input  logic             write_en,      // write register, latched by the macro at the next edge
  input  logic [7:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,     // read data register, cycle 3, cleared where the read met a write
  output logic             collision_rd,  // the write latched together with the read, cycle 2
  output logic [WIDTH-1:0] bank_value,    // word as the bank held it at the read edge
  output logic [WIDTH-1:0] base           // word with every write up to E(4)
);

  logic             previous_hit_mul;
  logic             current_hit;
  logic [WIDTH-1:0] write_data_d1;
  logic [WIDTH-1:0] collision_word;

  // COMPARES
  // The write latched together with the read is compared in cycle 1 and the next one in cycle 2,
  // so that both take effect from registered flags.
  always_ff @(posedge clk) begin
    collision_rd <= write_en && write_addr == pattern_ctx;
    previous_hit_mul <= write_en && write_addr == pattern_rd;
  end

  assign current_hit = write_en && write_addr == pattern_mul;

  // WRITE COPIES
  // On a collision the read data register loads zero and this register the written word, so the
  // broadcast word is an OR of two registers rather than a select fanned out over every bit.
  always_ff @(posedge clk) begin
    write_data_d1 <= write_data;
    collision_word <= collision_rd ? write_data_d1 : '0;
  end

  // SELECT, NEWEST FIRST
  assign bank_value = read_data | collision_word;

  always_comb begin
    if (current_hit) begin
      base = write_data;
    end else if (previous_hit_mul) begin
      base = write_data_d1;
    end else begin
      base = bank_value;
    end
  end

endmodule
