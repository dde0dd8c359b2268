// Alignment buffer that delays each lane's samples to meet its decisions.
module wpc_align (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [3:0][7:0] in_sample,
  input  logic [4:0]      delay,
  output logic [3:0][7:0] aligned
);

  logic                 gated_clk;
  logic [2:0][7:0]      previous;  // lanes 1 to 3 of the last valid beat
  logic [6:0][7:0]      recent;
  logic [3:0][7:0]      rotated;
  logic [6:0][3:0][7:0] history;   // rotated beats, newest first

  // CLOCK GATE
  wpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SUB-BEAT ROTATION
  // A delay of 4q+r samples first rotates the beat by r lanes, borrowing the last r samples of the
  // previous beat, and then takes the rotated beat of q beats ago.
  assign recent = {in_sample, previous};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rotated[lane] = recent[3 + lane - int'(delay[1:0])];
    end
  end

  // BEAT DELAY
  always_comb begin
    if (delay[4:2] == 3'd0) begin
      aligned = rotated;
    end else begin
      aligned = history[delay[4:2] - 3'd1];
    end
  end

  // SHIFT ON VALID BEATS
  always_ff @(posedge gated_clk) begin
    previous <= in_sample[3:1];
    history <= {history[5:0], rotated};
  end

endmodule
