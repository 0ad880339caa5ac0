// Reset synchronizer: asynchronous assertion, release after two clock edges
module erne_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The tester drives every reset straight from the pin in scan mode.
  assign rst_n = scan_mode ? rst_pin_n : released;

endmodule
