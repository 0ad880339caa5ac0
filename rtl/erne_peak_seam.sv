// Peak window step across face and fold seams
module erne_peak_seam (
  input  logic [1:0] face,
  input  logic half,
  input  logic [2:0] column,
  input  logic signed [1:0] column_step,
  input  logic signed [4:0] row,
  output logic reached,
  output logic [1:0] target_face,
  output logic [2:0] target_column,
  output logic [2:0] target_row
);

  logic signed [4:0] new_column;
  logic column_low;
  logic column_high;
  logic column_in;
  logic row_low;
  logic row_high;
  logic row_in;
  logic [2:0] edge_column;
  logic [1:0] other_face;

  assign new_column = $signed({2'b00, column}) + 5'(column_step);
  assign column_low = new_column < 0;
  assign column_high = new_column > 7;
  assign column_in = !column_low && !column_high;
  assign row_low = row < 0;
  assign row_high = (face == 2'd0) ? (row > 7) : (row > 3);
  assign row_in = !row_low && !row_high;
  assign edge_column = half ? 3'd0 : 3'd7;
  assign other_face = (face == 2'd1) ? 2'd2 : 2'd1;

  always_comb begin
    reached = 1'b0;
    target_face = face;
    target_column = new_column[2:0];
    target_row = row[2:0];

    if (column_in && row_in) begin
      reached = 1'b1;
      if (face != 2'd0) begin
        target_row = {half, row[1:0]};
      end
    end else if (face == 2'd0) begin
      // Front face edges land on local row 3 of a half face
      if (column_low && row_in) begin
        reached = 1'b1;
        target_face = 2'd1;
        target_column = row[2:0];
        target_row = 3'd7;
      end else if (column_high && row_in) begin
        reached = 1'b1;
        target_face = 2'd1;
        target_column = row[2:0];
        target_row = 3'd3;
      end else if (row_low && column_in) begin
        reached = 1'b1;
        target_face = 2'd2;
        target_column = new_column[2:0];
        target_row = 3'd7;
      end else if (row_high && column_in) begin
        reached = 1'b1;
        target_face = 2'd2;
        target_column = new_column[2:0];
        target_row = 3'd3;
      end
    end else if (row_high && column_in) begin
      // Half face row 4 meets the front face
      reached = 1'b1;
      target_face = 2'd0;
      if (face == 2'd1) begin
        target_column = edge_column;
        target_row = new_column[2:0];
      end else begin
        target_column = new_column[2:0];
        target_row = edge_column;
      end
    end else if (row_in && column_low) begin
      reached = 1'b1;
      target_face = other_face;
      target_column = edge_column;
      target_row = {1'b1, row[1:0]};
    end else if (row_in && column_high) begin
      reached = 1'b1;
      target_face = other_face;
      target_column = edge_column;
      target_row = {1'b0, row[1:0]};
    end
  end

endmodule
