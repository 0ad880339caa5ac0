// Peak engine non-maximum suppression along one line
//
// Every window row is folded into two running maxima: the whole row, and the
// row without its middle cell on top of the whole row before. The cell one row
// back is compared with the second one when the next row starts, and with the
// first one, over that next row, when the row ends. A maximum keeps its value and a
// bit set when a cell of that value has a lower linear index than the cell it
// is compared with, so a tie goes to the lower index.
module erne_peak_window (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic [31:0] threshold,
  input  logic slot_valid,
  input  logic row_start,
  input  logic line_start,
  input  logic decide,
  input  logic [1:0] cell_exists,
  input  logic [1:0] cell_center,
  input  logic [5:0] cell_lower,
  input  logic [63:0] cell_value,
  output logic busy,
  output logic peak,
  output logic [3:0] peak_bin,
  output logic [1:0] peak_face,
  output logic peak_half,
  output logic [2:0] peak_column,
  output logic [2:0] peak_row
);

  // Keys are {value, lower}: a cell is a peak when {value, 1} exceeds the key
  // of every neighbour
  function automatic logic [32:0] larger(input logic [32:0] first, input logic [32:0] second);
    larger = (first > second) ? first : second;
  endfunction

  // Absent cells read as zero
  logic [31:0] value [2];

  assign value[0] = cell_exists[0] ? cell_value[31:0] : 32'd0;
  assign value[1] = cell_exists[1] ? cell_value[63:32] : 32'd0;

  // Pair stage: one value compare serves both maxima
  logic first_larger;
  logic pair_equal;
  logic [31:0] pair_value;
  logic [2:0] pair_lower;

  assign first_larger = value[0] > value[1];
  assign pair_equal = value[0] == value[1];
  assign pair_value = first_larger ? value[0] : value[1];

  always_comb begin
    if (pair_equal) begin
      pair_lower = cell_lower[2:0] | cell_lower[5:3];
    end else if (first_larger) begin
      pair_lower = cell_lower[2:0];
    end else begin
      pair_lower = cell_lower[5:3];
    end
  end

  logic pair_valid;
  logic pair_row_start;
  logic pair_line_start;
  logic pair_decide;
  logic [31:0] best_value;
  logic [1:0] best_lower;
  logic [32:0] side;
  logic [31:0] center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_row_start <= 1'b0;
      pair_line_start <= 1'b0;
      pair_decide <= 1'b0;
      best_value <= '0;
      best_lower <= '0;
      side <= '0;
      center <= '0;
    end else begin
      pair_valid <= slot_valid;
      pair_row_start <= row_start;
      pair_line_start <= line_start;
      pair_decide <= decide;
      best_value <= pair_value;
      best_lower <= {pair_lower[2], pair_lower[0]};
      if (cell_center[0]) begin
        side <= {value[1], cell_lower[4]};
      end else if (cell_center[1]) begin
        side <= {value[0], cell_lower[1]};
      end else begin
        side <= {pair_value, pair_lower[1]};
      end
      if (slot_valid && cell_center[0]) begin
        center <= value[0];
      end else if (slot_valid && cell_center[1]) begin
        center <= value[1];
      end
    end
  end

  // Running maxima: the row keeps bits for the cells one row ahead and one back
  logic [31:0] row_value;
  logic [1:0] row_lower;
  logic [32:0] partial_max;
  logic beats_partial;
  logic [31:0] previous_center;
  logic decide_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_value <= '0;
      row_lower <= '0;
      partial_max <= '0;
      beats_partial <= 1'b0;
      previous_center <= '0;
      decide_pending <= 1'b0;
    end else begin
      decide_pending <= pair_valid && pair_decide;
      if (pair_valid) begin
        if (pair_row_start || best_value > row_value) begin
          row_value <= best_value;
          row_lower <= best_lower;
        end else if (best_value == row_value) begin
          row_lower <= row_lower | best_lower;
        end
        if (pair_row_start) begin
          beats_partial <= {center, 1'b1} > partial_max;
          previous_center <= center;
          partial_max <= larger(pair_line_start ? 33'd0 : {row_value, row_lower[1]}, side);
        end else begin
          partial_max <= larger(partial_max, side);
        end
      end
    end
  end

  // Decision on the cell one row back, in visiting order
  logic found;

  assign found = (previous_center >= threshold) && (previous_center != 32'd0) && beats_partial && ({previous_center, 1'b1} > {row_value, row_lower[0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 1'b0;
    end else begin
      peak <= decide_pending && found;
    end
  end

  // Position of the cell being decided, advanced once its decision is out
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      peak_bin <= '0;
      peak_face <= '0;
      peak_half <= 1'b0;
      peak_column <= '0;
      peak_row <= '0;
    end else if (restart) begin
      advance <= 1'b0;
      peak_bin <= '0;
      peak_face <= '0;
      peak_half <= 1'b0;
      peak_column <= '0;
      peak_row <= '0;
    end else begin
      advance <= decide_pending;
      if (advance) begin
        if (!((peak_face == 2'd0) ? (peak_row == 3'd7) : (peak_row == 3'd3))) begin
          peak_row <= peak_row + 3'd1;
        end else begin
          peak_row <= '0;
          if (peak_column != 3'd7) begin
            peak_column <= peak_column + 3'd1;
          end else begin
            peak_column <= '0;
            if (peak_face != 2'd0 && !peak_half) begin
              peak_half <= 1'b1;
            end else begin
              peak_half <= 1'b0;
              if (peak_face != 2'd2) begin
                peak_face <= peak_face + 2'd1;
              end else begin
                peak_face <= '0;
                peak_bin <= peak_bin + 4'd1;
              end
            end
          end
        end
      end
    end
  end

  assign busy = pair_valid || decide_pending || peak || advance;

endmodule
