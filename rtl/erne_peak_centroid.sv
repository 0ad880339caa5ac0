// Peak engine centroid refinement and record assembly
//
// The 27 re-read cells of a peak are summed into the kernel-weighted total and
// the three signed moments. Each moment register then turns into the remainder
// of its own restoring division by the total, so the three quotients come out
// together after ten steps. A negative moment is divided as it stands, adding
// the divisor and accepting results at or below zero, so no absolute value is
// taken. We divide 512 |Su| and 800 |Sb| and round the quotient bit off at the
// end, which gives r(S, m) with its half-divisor rounding.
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
  input  logic cell_first,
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

  // Weighted cell
  logic [1:0] weight_shift;
  logic [34:0] weighted;

  assign weight_shift = 2'(step_column == 2'sd0) + 2'(step_row == 2'sd0) + 2'(step_bin == 2'sd0);
  assign weighted = cell_exists ? (35'(cell_value) << weight_shift) : 35'd0;

  // Sums
  logic [37:0] total;
  logic signed [39:0] moment_column;
  logic signed [39:0] moment_row;
  logic signed [43:0] moment_bin;
  logic negative_column;
  logic negative_row;
  logic negative_bin;
  logic [9:0] quotient_column;
  logic [9:0] quotient_row;
  logic [9:0] quotient_bin;
  logic [18:0] strength;

  function automatic logic signed [43:0] moment_step(input logic signed [43:0] moment, input logic signed [1:0] step, input logic [34:0] value);
    if (step == 2'sd1) begin
      moment_step = moment + $signed({9'd0, value});
    end else if (step == -2'sd1) begin
      moment_step = moment - $signed({9'd0, value});
    end else begin
      moment_step = moment;
    end
  endfunction

  // Division steps: twice the remainder against twice the total (columns and
  // rows) or 32 times the total (bins)
  logic signed [40:0] column_shifted;
  logic signed [40:0] column_trial;
  logic column_accept;
  logic signed [40:0] row_shifted;
  logic signed [40:0] row_trial;
  logic row_accept;
  logic signed [44:0] bin_shifted;
  logic signed [44:0] bin_trial;
  logic bin_accept;
  logic signed [40:0] divisor_double;
  logic signed [44:0] divisor_wide;

  assign divisor_double = $signed({2'b00, total, 1'b0});
  assign divisor_wide = $signed({2'b00, total, 5'd0});

  assign column_shifted = $signed({moment_column, 1'b0});
  assign column_trial = negative_column ? column_shifted + divisor_double : column_shifted - divisor_double;
  assign column_accept = negative_column ? (column_trial[40] || column_trial == 41'sd0) : !column_trial[40];

  assign row_shifted = $signed({moment_row, 1'b0});
  assign row_trial = negative_row ? row_shifted + divisor_double : row_shifted - divisor_double;
  assign row_accept = negative_row ? (row_trial[40] || row_trial == 41'sd0) : !row_trial[40];

  assign bin_shifted = $signed({moment_bin, 1'b0});
  assign bin_trial = negative_bin ? bin_shifted + divisor_wide : bin_shifted - divisor_wide;
  assign bin_accept = negative_bin ? (bin_trial[44] || bin_trial == 45'sd0) : !bin_trial[44];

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
          if (cell_valid && cell_last) begin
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

  // Accumulate, scale the bin moment by 25, then divide
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      moment_column <= '0;
      moment_row <= '0;
      moment_bin <= '0;
      negative_column <= 1'b0;
      negative_row <= 1'b0;
      negative_bin <= 1'b0;
      quotient_column <= '0;
      quotient_row <= '0;
      quotient_bin <= '0;
      strength <= '0;
    end else begin
      case (state)
        COLLECT: begin
          if (cell_valid) begin
            total <= (cell_first ? 38'd0 : total) + 38'(weighted);
            moment_column <= 40'(moment_step(cell_first ? 44'sd0 : 44'(moment_column), step_column, weighted));
            moment_row <= 40'(moment_step(cell_first ? 44'sd0 : 44'(moment_row), step_row, weighted));
            moment_bin <= moment_step(cell_first ? 44'sd0 : moment_bin, step_bin, weighted);
            if (step_column == 2'sd0 && step_row == 2'sd0 && step_bin == 2'sd0) begin
              strength <= (cell_value[31:27] != 5'd0) ? 19'h7FFFF : cell_value[26:8];
            end
          end
        end
        SCALE_FIRST: begin
          moment_bin <= moment_bin + (moment_bin <<< 2);
          negative_column <= moment_column[39];
          negative_row <= moment_row[39];
          negative_bin <= moment_bin[43];
        end
        SCALE_SECOND: begin
          moment_bin <= moment_bin + (moment_bin <<< 2);
        end
        DIVIDE: begin
          moment_column <= column_accept ? column_trial[39:0] : column_shifted[39:0];
          moment_row <= row_accept ? row_trial[39:0] : row_shifted[39:0];
          moment_bin <= bin_accept ? bin_trial[43:0] : bin_shifted[43:0];
          quotient_column <= {quotient_column[8:0], column_accept};
          quotient_row <= {quotient_row[8:0], row_accept};
          quotient_bin <= {quotient_bin[8:0], bin_accept};
        end
        default: begin
        end
      endcase
    end
  end

  // Record fields
  logic [9:0] rounded_column;
  logic [9:0] rounded_row;
  logic [9:0] rounded_bin;
  logic signed [12:0] position_column;
  logic signed [12:0] position_row;
  logic signed [13:0] offset_signed;
  logic [11:0] offset_base;
  logic [15:0] offset;

  assign rounded_column = {1'b0, quotient_column[9:1]} + 10'(quotient_column[0]);
  assign rounded_row = {1'b0, quotient_row[9:1]} + 10'(quotient_row[0]);
  assign rounded_bin = {1'b0, quotient_bin[9:1]} + 10'(quotient_bin[0]);

  assign offset_base = 12'(peak_bin * 10'd400) + 12'd200;

  assign position_column = negative_column ? $signed({2'b00, peak_column, 8'd128}) - $signed({3'b000, rounded_column}) : $signed({2'b00, peak_column, 8'd128}) + $signed({3'b000, rounded_column});
  assign position_row = negative_row ? $signed({2'b00, peak_row, 8'd128}) - $signed({3'b000, rounded_row}) : $signed({2'b00, peak_row, 8'd128}) + $signed({3'b000, rounded_row});
  assign offset_signed = negative_bin ? $signed({2'b00, offset_base}) - $signed({4'b0000, rounded_bin}) : $signed({2'b00, offset_base}) + $signed({4'b0000, rounded_bin});
  assign offset = offset_signed[13] ? 16'd0 : {3'b000, offset_signed[12:0]};

  assign record = {peak_face, peak_half, position_column, position_row, offset, strength};
  assign record_valid = (state == OUTPUT);
  assign busy = (state != IDLE);

endmodule
