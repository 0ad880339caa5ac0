// Pass-through pipe of the image bus, three clk_pt stages along the spine
module erne_top_pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] pt_in,
  output logic [191:0] pt_out
);

  // The owners of the bus rely on exactly three cycles, and the floorplan
  // places the stages by these names, so they are never retimed or merged.
  logic [191:0] north_stage;
  logic [191:0] middle_stage;
  logic [191:0] south_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_stage <= 192'd0;
      middle_stage <= 192'd0;
      south_stage <= 192'd0;
    end else begin
      north_stage <= pt_in;
      middle_stage <= north_stage;
      south_stage <= middle_stage;
    end
  end

  assign pt_out = south_stage;

endmodule
