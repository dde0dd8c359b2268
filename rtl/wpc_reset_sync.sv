// Reset synchronizer giving an asynchronously and a synchronously asserted reset.
module wpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic released;
  logic released_late;

  // RELEASE
  wpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // SYNCHRONOUS ASSERTION
  // No reset here: this copy falls only at a clock edge, so macro pins and gate enables that it
  // clears never change just ahead of an edge.
  always_ff @(posedge clk) begin
    released_late <= released;
  end

  // TEST BYPASS
  assign rst_async_n = test_mode ? rst_n : released;
  assign rst_sync_n = test_mode ? rst_n : released_late;

endmodule
