// Peak engine non-maximum suppression along one line
//
// Each window row is reduced to the largest cell, with the lowest linear
// index among equal values. Three running maxima shift at every row start:
// the whole row, the row without its middle cell plus the row before, and the
// full neighbourhood of the cell one row back, which is decided at row end.
module erne_peak_window (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] threshold,
  input  logic slot_valid,
  input  logic row_start,
  input  logic line_start,
  input  logic decide,
  input  logic [1:0] cell_center,
  input  logic [63:0] cell_value,
  input  logic [21:0] cell_index,
  output logic busy,
  output logic peak,
  output logic [10:0] peak_index
);

  // Absent cells carry value 0 and the highest index, so every peak beats them
  localparam logic [42:0] EMPTY = {32'd0, 11'h7FF};

  function automatic logic better(input logic [42:0] first, input logic [42:0] second);
    better = (first[42:11] > second[42:11]) || (first[42:11] == second[42:11] && first[10:0] < second[10:0]);
  endfunction

  logic [42:0] candidate [2];

  assign candidate[0] = {cell_value[31:0], cell_index[10:0]};
  assign candidate[1] = {cell_value[63:32], cell_index[21:11]};

  // Pair stage
  logic pair_valid;
  logic pair_row_start;
  logic pair_line_start;
  logic pair_decide;
  logic [42:0] pair_best;
  logic [42:0] pair_side;
  logic [42:0] center;
  logic [42:0] best;

  assign best = better(candidate[1], candidate[0]) ? candidate[1] : candidate[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_row_start <= 1'b0;
      pair_line_start <= 1'b0;
      pair_decide <= 1'b0;
      pair_best <= EMPTY;
      pair_side <= EMPTY;
      center <= EMPTY;
    end else begin
      pair_valid <= slot_valid;
      if (slot_valid) begin
        pair_row_start <= row_start;
        pair_line_start <= line_start;
        pair_decide <= decide;
        pair_best <= best;
        if (cell_center[0]) begin
          pair_side <= candidate[1];
          center <= candidate[0];
        end else if (cell_center[1]) begin
          pair_side <= candidate[0];
          center <= candidate[1];
        end else begin
          pair_side <= best;
        end
      end
    end
  end

  // Running maxima
  logic [42:0] row_max;
  logic [42:0] partial_max;
  logic [42:0] neighbour_max;
  logic [42:0] previous_center;
  logic [42:0] partial_base;
  logic [42:0] neighbour_base;
  logic decide_pending;

  always_comb begin
    if (!pair_row_start) begin
      partial_base = partial_max;
      neighbour_base = neighbour_max;
    end else if (pair_line_start) begin
      partial_base = EMPTY;
      neighbour_base = EMPTY;
    end else begin
      partial_base = row_max;
      neighbour_base = partial_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_max <= EMPTY;
      partial_max <= EMPTY;
      neighbour_max <= EMPTY;
      previous_center <= EMPTY;
      decide_pending <= 1'b0;
    end else begin
      decide_pending <= pair_valid && pair_decide;
      if (pair_valid) begin
        if (pair_row_start || better(pair_best, row_max)) begin
          row_max <= pair_best;
        end
        partial_max <= better(pair_side, partial_base) ? pair_side : partial_base;
        neighbour_max <= better(pair_best, neighbour_base) ? pair_best : neighbour_base;
        if (pair_row_start) begin
          previous_center <= center;
        end
      end
    end
  end

  // Decision on the cell one row back
  logic above_threshold;

  assign above_threshold = (previous_center[42:11] >= threshold) && (previous_center[42:11] != 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 1'b0;
      peak_index <= '0;
    end else begin
      peak <= decide_pending && above_threshold && better(previous_center, neighbour_max);
      if (decide_pending) begin
        peak_index <= previous_center[10:0];
      end
    end
  end

  assign busy = pair_valid || decide_pending || peak;

endmodule
