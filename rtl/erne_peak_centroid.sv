// Peak engine centroid refinement and record assembly
//
// The re-read cells of a peak are summed into the kernel-weighted total and
// three signed moments. Each moment register then becomes the remainder of its
// own restoring division by the total, so the three quotients come out together
// after ten steps. We divide 512 |Su| and 800 |Sb| (the bin moment is scaled
// by 5 twice first) and add the last quotient bit back at the end, which gives
// r(S, m) with its half-divisor rounding.
module erne_peak_centroid (
  input  logic clk,
  input  logic rst_n,
  input  logic claim,
  input  logic cell_valid,
  input  logic cell_exists,
  input  logic [31:0] cell_value,
  input  logic signed [1:0] step_column,
  input  logic signed [1:0] step_row,
  input  logic signed [1:0] step_bin,
  input  logic cell_last,
  input  logic [1:0] peak_face,
  input  logic peak_half,
  input  logic [2:0] peak_column,
  input  logic [2:0] peak_row,
  input  logic [3:0] peak_bin,
  input  logic record_taken,
  output logic busy,
  output logic record_valid,
  output logic [63:0] record
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SCALE_FIRST,
    SCALE_SECOND,
    DIVIDE,
    OUTPUT
  } state_t;

  state_t state;
  logic [3:0] step_count;
  logic collect;

  // Weighted cell
  logic [1:0] weight_shift;
  logic [18:0] strength;

  assign weight_shift = 2'(step_column == 2'sd0) + 2'(step_row == 2'sd0) + 2'(step_bin == 2'sd0);

  // The cell is registered first, since the read data arrive late in the cycle
  logic [34:0] weighted;
  logic signed [1:0] weighted_column;
  logic signed [1:0] weighted_row;
  logic signed [1:0] weighted_bin;
  logic weighted_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= 1'b0;
      weighted <= '0;
      weighted_column <= '0;
      weighted_row <= '0;
      weighted_bin <= '0;
      weighted_last <= 1'b0;
      strength <= '0;
    end else begin
      collect <= (state == COLLECT) && cell_valid;
      weighted <= cell_exists ? (35'(cell_value) << weight_shift) : 35'd0;
      weighted_column <= step_column;
      weighted_row <= step_row;
      weighted_bin <= step_bin;
      weighted_last <= cell_last;
      if (cell_valid && step_column == 2'sd0 && step_row == 2'sd0 && step_bin == 2'sd0) begin
        strength <= (cell_value[31:27] != 5'd0) ? 19'h7FFFF : cell_value[26:8];
      end
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (collect && weighted_last) begin
            state <= SCALE_FIRST;
          end
        end
        SCALE_FIRST: begin
          state <= SCALE_SECOND;
        end
        SCALE_SECOND: begin
          state <= DIVIDE;
          step_count <= '0;
        end
        DIVIDE: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd9) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (record_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Total
  logic [37:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (claim) begin
      total <= '0;
    end else if (collect) begin
      total <= total + 38'(weighted);
    end
  end

  // Moments: columns and rows divide twice the remainder by twice the total,
  // bins by 32 times the total
  logic prepare;
  logic scale;
  logic divide;
  logic negative_column;
  logic negative_row;
  logic negative_bin;
  logic [9:0] quotient_column;
  logic [9:0] quotient_row;
  logic [9:0] quotient_bin;

  assign prepare = (state == SCALE_FIRST);
  assign scale = (state == SCALE_FIRST) || (state == SCALE_SECOND);
  assign divide = (state == DIVIDE);

  erne_peak_moment #(
    .WIDTH(40),
    .DIVISOR_SHIFT(1),
    .SCALE(1'b0)
  ) u_column (
    .clk(clk),
    .rst_n(rst_n),
    .clear(claim),
    .collect(collect),
    .step(weighted_column),
    .weighted(weighted),
    .prepare(prepare),
    .scale(1'b0),
    .divide(divide),
    .total(total),
    .negative(negative_column),
    .quotient(quotient_column)
  );

  erne_peak_moment #(
    .WIDTH(40),
    .DIVISOR_SHIFT(1),
    .SCALE(1'b0)
  ) u_row (
    .clk(clk),
    .rst_n(rst_n),
    .clear(claim),
    .collect(collect),
    .step(weighted_row),
    .weighted(weighted),
    .prepare(prepare),
    .scale(1'b0),
    .divide(divide),
    .total(total),
    .negative(negative_row),
    .quotient(quotient_row)
  );

  erne_peak_moment #(
    .WIDTH(44),
    .DIVISOR_SHIFT(5),
    .SCALE(1'b1)
  ) u_bin (
    .clk(clk),
    .rst_n(rst_n),
    .clear(claim),
    .collect(collect),
    .step(weighted_bin),
    .weighted(weighted),
    .prepare(prepare),
    .scale(scale),
    .divide(divide),
    .total(total),
    .negative(negative_bin),
    .quotient(quotient_bin)
  );

  // Record fields: base + sign * ((quotient + 1) >> 1) through one adder each,
  // the rounding bit entering as the carry
  logic [12:0] position_column;
  logic [12:0] position_row;
  logic signed [13:0] offset_signed;
  logic [11:0] offset_base;
  logic [15:0] offset;

  function automatic logic signed [13:0] place(input logic [11:0] base, input logic [9:0] quotient, input logic negative);
    logic [13:0] half;
    half = {5'd0, quotient[9:1]};
    place = $signed({2'b00, base} + (negative ? ~half : half) + 14'(negative ^ quotient[0]));
  endfunction

  assign offset_base = 12'(peak_bin * 10'd400) + 12'd200;
  assign position_column = 13'(place({1'b0, peak_column, 8'd128}, quotient_column, negative_column));
  assign position_row = 13'(place({1'b0, peak_row, 8'd128}, quotient_row, negative_row));
  assign offset_signed = place(offset_base, quotient_bin, negative_bin);
  assign offset = offset_signed[13] ? 16'd0 : {3'b000, offset_signed[12:0]};

  assign record = {peak_face, peak_half, position_column, position_row, offset, strength};
  assign record_valid = (state == OUTPUT);
  assign busy = (state != IDLE);

endmodule
