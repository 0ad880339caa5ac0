// Vote lane: one pixel a cycle to four (word, weight) bank updates
//
// The lane folds the normal, picks the cube face by the largest magnitude,
// projects the other two components with two pipelined dividers, and turns
// the point into a clamped bilinear footprint of four cells, one in each
// bank. Every register runs on the lanes' gated clock and has no reset,
// because the partition carries valid and frame marks beside the lanes.
// The latency is 7 + ceil(12 / DIVIDER_STAGE_BITS) cycles.
module erne_vote_lane #(
  parameter int DIVIDER_STAGE_BITS = 1
) (
  input  logic        clk,
  input  logic [63:0] pixel,
  output logic        vote,
  output logic [35:0] word,
  output logic [35:0] weight
);

  localparam int POSITION_BITS = 12;
  localparam int DIVIDER_STAGES = (POSITION_BITS + DIVIDER_STAGE_BITS - 1) / DIVIDER_STAGE_BITS;

  // floor(d * 1311 / 2^19) equals floor(d / 400) for every d below 4000,
  // because 1311 / 2^19 exceeds 1 / 400 by less than 1 / (400 * 4000).
  localparam int BIN_SHIFT = 19;
  localparam int BIN_RECIPROCAL = (2 ** BIN_SHIFT + erne_pkg::BIN_WIDTH_MM - 1) / erne_pkg::BIN_WIDTH_MM;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(~value + 16'd1) : value;
  endfunction

  // Cell index and fraction along one axis, clamped to n cells (8 or 4)
  function automatic logic [11:0] footprint(input logic [11:0] position, input logic half_face);
    logic [11:0] offset;
    logic [11:0] limit;
    offset = (position < 12'd128) ? 12'd0 : position - 12'd128;
    limit = half_face ? 12'd768 : 12'd1792;
    if (offset >= limit)
      return {half_face ? 3'd2 : 3'd6, 9'd256};
    return {offset[10:8], 1'b0, offset[7:0]};
  endfunction

  // Stage 1: magnitudes and offset bin
  logic [3:0]  bin;
  logic [15:0] s1_ax;
  logic [15:0] s1_ay;
  logic [15:0] s1_az;
  logic        s1_negative_x;
  logic        s1_negative_y;
  logic        s1_far;
  logic [3:0]  s1_bin;

  assign bin = 4'((23'(pixel[11:0]) * 23'(BIN_RECIPROCAL)) >> BIN_SHIFT);

  always_ff @(posedge clk) begin
    s1_ax <= magnitude(pixel[31:16]);
    s1_ay <= magnitude(pixel[47:32]);
    s1_az <= magnitude(pixel[63:48]);
    s1_negative_x <= pixel[31];
    s1_negative_y <= pixel[47];
    s1_far <= pixel[15:0] >= 16'(erne_pkg::OFFSET_LIMIT_MM);
    s1_bin <= bin;
  end

  // Stage 2: face choice
  logic [1:0]  face;
  logic [15:0] s2_ax;
  logic [15:0] s2_ay;
  logic [15:0] s2_az;
  logic        s2_negative_x;
  logic        s2_negative_y;
  logic        s2_far;
  logic [3:0]  s2_bin;
  logic [1:0]  s2_face;
  logic        s2_front;
  logic        s2_side_x;
  logic        s2_side_y;
  logic        s2_minor_negative;

  always_comb begin
    if (s1_az >= s1_ax && s1_az >= s1_ay)
      face = 2'd0;
    else if (s1_ax >= s1_ay)
      face = 2'd1;
    else
      face = 2'd2;
  end

  always_ff @(posedge clk) begin
    s2_ax <= s1_ax;
    s2_ay <= s1_ay;
    s2_az <= s1_az;
    s2_negative_x <= s1_negative_x;
    s2_negative_y <= s1_negative_y;
    s2_far <= s1_far;
    s2_bin <= s1_bin;
    s2_face <= face;
    s2_front <= face == 2'd0;
    s2_side_x <= face == 2'd1;
    s2_side_y <= face == 2'd2;
    s2_minor_negative <= (face == 2'd1) ? s1_negative_y : s1_negative_x;
  end

  // Stage 3: major component and divider numerators. The face is also kept
  // one-hot, so the selects in front of the adders stay shallow.
  logic [15:0] major;
  logic [15:0] minor;
  logic [16:0] numerator_u;
  logic [16:0] numerator_v;
  logic        half;
  logic [4:0]  plane;

  always_comb begin
    major = ({16{s2_front}} & s2_az) | ({16{s2_side_x}} & s2_ax) | ({16{s2_side_y}} & s2_ay);
    minor = s2_side_x ? s2_ay : s2_ax;
    numerator_u = s2_minor_negative ? {1'b0, major} - {1'b0, minor} : {1'b0, major} + {1'b0, minor};
    if (!s2_front)
      numerator_v = {1'b0, s2_az};
    else if (s2_negative_y)
      numerator_v = {1'b0, s2_az} - {1'b0, s2_ay};
    else
      numerator_v = {1'b0, s2_az} + {1'b0, s2_ay};
    half = (s2_side_x && s2_negative_x) || (s2_side_y && s2_negative_y);
    plane = 5'(s2_bin * 3) + 5'(s2_face);
  end

  logic [16:0] s3_numerator_u;
  logic [16:0] s3_numerator_v;
  logic [15:0] s3_major;
  logic [7:0]  s3_side;

  always_ff @(posedge clk) begin
    s3_numerator_u <= numerator_u;
    s3_numerator_v <= numerator_v;
    s3_major <= major;
    s3_side <= {!s2_front, half, plane, !s2_far && major >= 16'(erne_pkg::MIN_MAJOR)};
  end

  // Face positions in 1/256 cell
  logic [POSITION_BITS-1:0] position_u;
  logic [POSITION_BITS-1:0] position_v;

  erne_divider #(
    .NUMERATOR_BITS(17),
    .DIVISOR_BITS(16),
    .FRACTION_BITS(10),
    .QUOTIENT_BITS(POSITION_BITS),
    .STAGE_BITS(DIVIDER_STAGE_BITS)
  ) u_divider_u (
    .clk(clk),
    .numerator(s3_numerator_u),
    .divisor(s3_major),
    .quotient(position_u)
  );

  erne_divider #(
    .NUMERATOR_BITS(17),
    .DIVISOR_BITS(16),
    .FRACTION_BITS(10),
    .QUOTIENT_BITS(POSITION_BITS),
    .STAGE_BITS(DIVIDER_STAGE_BITS)
  ) u_divider_v (
    .clk(clk),
    .numerator(s3_numerator_v),
    .divisor(s3_major),
    .quotient(position_v)
  );

  // Side data beside the dividers: half-face flag, half, plane, vote
  logic [DIVIDER_STAGES-1:0][7:0] side_pipe;

  always_ff @(posedge clk) begin
    side_pipe[0] <= s3_side;
    for (int stage = 1; stage < DIVIDER_STAGES; stage++)
      side_pipe[stage] <= side_pipe[stage-1];
  end

  // Footprint
  logic [11:0] footprint_u;
  logic [11:0] footprint_v;
  logic        divided_half_face;
  logic        divided_half;
  logic [4:0]  divided_plane;
  logic        divided_vote;

  assign {divided_half_face, divided_half, divided_plane, divided_vote} = side_pipe[DIVIDER_STAGES-1];
  assign footprint_u = footprint(position_u, 1'b0);
  assign footprint_v = footprint(position_v, divided_half_face);

  logic [2:0] sf_u0;
  logic [8:0] sf_fu;
  logic [2:0] sf_v0;
  logic [8:0] sf_fv;
  logic [4:0] sf_plane;
  logic       sf_vote;

  always_ff @(posedge clk) begin
    sf_u0 <= footprint_u[11:9];
    sf_fu <= footprint_u[8:0];
    sf_v0 <= divided_half_face ? {divided_half, footprint_v[10:9]} : footprint_v[11:9];
    sf_fv <= footprint_v[8:0];
    sf_plane <= divided_plane;
    sf_vote <= divided_vote;
  end

  // Corner weight p11, rounded to 1/256. The product is formed from two
  // partial products in consecutive stages to keep each stage short.
  logic [13:0] product_low;
  logic [12:0] product_high;

  assign product_low = 14'(sf_fu) * 14'(sf_fv[4:0]);
  assign product_high = 13'(sf_fu) * 13'(sf_fv[8:5]);

  logic [2:0]  sp_u0;
  logic [8:0]  sp_fu;
  logic [2:0]  sp_v0;
  logic [8:0]  sp_fv;
  logic [13:0] sp_product_low;
  logic [12:0] sp_product_high;
  logic [4:0]  sp_plane;
  logic        sp_vote;

  always_ff @(posedge clk) begin
    sp_u0 <= sf_u0;
    sp_fu <= sf_fu;
    sp_v0 <= sf_v0;
    sp_fv <= sf_fv;
    sp_product_low <= product_low;
    sp_product_high <= product_high;
    sp_plane <= sf_plane;
    sp_vote <= sf_vote;
  end

  logic [8:0] corner;

  assign corner = 9'((18'(sp_product_low) + {sp_product_high, 5'd0} + 18'd128) >> 8);

  logic [2:0] sm_u0;
  logic [8:0] sm_fu;
  logic [2:0] sm_v0;
  logic [8:0] sm_fv;
  logic [8:0] sm_p11;
  logic [4:0] sm_plane;
  logic       sm_vote;

  always_ff @(posedge clk) begin
    sm_u0 <= sp_u0;
    sm_fu <= sp_fu;
    sm_v0 <= sp_v0;
    sm_fv <= sp_fv;
    sm_p11 <= corner;
    sm_plane <= sp_plane;
    sm_vote <= sp_vote;
  end

  // Four weights and their banks
  logic [8:0] weight_00;
  logic [8:0] weight_10;
  logic [8:0] weight_01;
  logic [8:0] weight_11;
  logic [35:0] bank_word;
  logic [35:0] bank_weight;

  always_comb begin
    logic column_high;
    logic row_high;
    logic [1:0] column_word;
    logic [1:0] row_word;
    weight_11 = sm_p11;
    weight_10 = sm_fu - sm_p11;
    weight_01 = sm_fv - sm_p11;
    weight_00 = 9'd256 - sm_fu - weight_01;
    for (int bank = 0; bank < 4; bank++) begin
      column_high = (bank % 2 == 1) != sm_u0[0];
      row_high = (bank / 2 == 1) != sm_v0[0];
      column_word = 2'((sm_u0 + 3'(column_high)) >> 1);
      row_word = 2'((sm_v0 + 3'(row_high)) >> 1);
      bank_word[9*bank +: 9] = {sm_plane, row_word, column_word};
      case ({row_high, column_high})
        2'b00: bank_weight[9*bank +: 9] = weight_00;
        2'b01: bank_weight[9*bank +: 9] = weight_10;
        2'b10: bank_weight[9*bank +: 9] = weight_01;
        default: bank_weight[9*bank +: 9] = weight_11;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    vote <= sm_vote;
    word <= bank_word;
    weight <= bank_weight;
  end

endmodule
