// Revision byte of the ID register, each bit on a tie-high and a tie-low cell of its own.
module wpc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit keeps both cells and its own nets, so that the read logic never sees a constant or a net
  // shared between bits, and a metal change can move any bit to its other cell.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic tie_high;
    logic tie_low;

    (* keep *) sg13g2_tiehi u_tie_high (
      .L_HI (tie_high)
    );

    (* keep *) sg13g2_tielo u_tie_low (
      .L_LO (tie_low)
    );

    assign revision[index] = VALUE[index] ? tie_high : tie_low;
  end

endmodule
