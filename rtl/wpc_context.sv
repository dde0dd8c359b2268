// Context generator for one pair of lanes.
module wpc_context #(
  parameter int FIRST_LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_run,
  input  logic [3:0]       in_decision,
  input  logic [3:0]       run_beats,
  input  logic [5:0]       measure_start,
  input  logic [1:0][7:0]  aligned,
  input  logic [4:0][7:0]  cfg_h,
  output logic [1:0]       ctx_measured,
  output logic [1:0][7:0]  ctx_pattern,
  output logic [1:0][1:0]  ctx_trans,
  output logic [1:0][7:0]  ctx_sample,
  output logic [1:0][10:0] ctx_linear
);

  localparam int HISTORY = 8 - FIRST_LANE;  // oldest decision needed is a[4c + FIRST_LANE - 8]

  logic [HISTORY-1:0]     history;
  logic [HISTORY+3:0]     window;    // window[j] is a[4c - HISTORY + j], beat c in the input register
  logic [1:0]             measured;
  logic [1:0][7:0]        pattern;
  logic [1:0][1:0]        trans;
  logic [1:0][10:0]       linear;
  logic [1:0][4:0][10:0]  term;
  logic [1:0][4:0][2:0]   negative;
  logic [1:0][2:0]        negatives;  // taps with x = -1

  // DECISION HISTORY
  assign window = {in_decision, history};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (in_valid) begin
      history <= window[HISTORY+3:4];
    end
  end

  // PATTERN, TRANSITION, LINEAR TARGET AND MEASURED FLAG
  // Lane FIRST_LANE + i finds a[k - j] at window[8 + i - j].
  for (genvar i = 0; i < 2; i++) begin : g_lane
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_pattern
      assign pattern[i][bit_index] = window[7 + i - bit_index];
    end

    assign trans[i][0] = window[8 + i] ^ window[7 + i];
    assign trans[i][1] = window[7 + i] & ~window[8 + i];

    // A tap of x = -1 enters as the ones' complement of h, and the missing ones are added once.
    for (genvar tap = 0; tap < 5; tap++) begin : g_term
      assign term[i][tap] = 11'(signed'(cfg_h[tap])) ^ {11{~window[8 + i - tap]}};
      assign negative[i][tap] = {2'd0, ~window[8 + i - tap]};
    end

    assign negatives[i] = negative[i][0] + negative[i][1] + negative[i][2] + negative[i][3] + negative[i][4];
    assign linear[i] = (term[i][0] + term[i][1]) + (term[i][2] + term[i][3]) + (term[i][4] + 11'(negatives[i]));
    assign measured[i] = in_run && {run_beats, 2'(FIRST_LANE + i)} >= measure_start;
  end

  // CYCLE 1 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_measured <= '0;
    end else begin
      ctx_measured <= measured;
    end
  end

  always_ff @(posedge clk) begin
    ctx_pattern <= pattern;
    ctx_trans <= trans;
    ctx_sample <= aligned;
    ctx_linear <= linear;
  end

endmodule
