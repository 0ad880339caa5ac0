// Behavioural tie cell for the project's own Verilator runs
module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule
