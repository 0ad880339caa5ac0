// Metal revision from tie cells. Each bit has a cell of its own, so that a
// metal-only change can set it by moving its reader to a tie cell of the
// other value.
module erne_revision #(
  parameter int REVISION = 0
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (REVISION[index]) begin : g_tie
      sg13g2_tiehi u_cell (
        .L_HI(revision[index])
      );
    end else begin : g_tie
      sg13g2_tielo u_cell (
        .L_LO(revision[index])
      );
    end
  end

endmodule
