// Partition front end, from the head port to the bank update slots
//
// Pairs enter a two-entry skid buffer and flow through LANES vote lanes in
// lockstep on a gated clock. The pair arbiter turns each pair into 0, 1 or 2
// slots and stops the lane clock for one cycle on a split, which the skid
// buffer absorbs. After reset, and after every frame, the port stays closed
// until resume, and after reset the pairs up to the next hd_last are dropped.
// With one lane the pixels of a pair go through the lane on two cycles.
module erne_head_front #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] hd_data,
  input  logic         hd_valid,
  input  logic         hd_last,
  input  logic [3:0]   hd_frame,
  output logic         hd_ready,
  input  logic         resume,
  output logic         slot_valid,
  output logic [35:0]  slot_word,
  output logic [39:0]  slot_weight,
  output logic         frame_end,
  output logic [3:0]   frame_number,
  output logic         frame_boundary,
  output logic         idle
);

  // Must match the stage count of erne_vote_lane
  localparam int DIVIDER_STAGE_BITS = 1;
  localparam int LANE_LATENCY = 7 + (12 + DIVIDER_STAGE_BITS - 1) / DIVIDER_STAGE_BITS;

  // Frame state
  logic accept;
  logic keep_last;
  logic accepting;
  logic dropping;
  logic next_accepting;

  assign accept = hd_valid && hd_ready;
  assign keep_last = accept && hd_last && !dropping;
  assign next_accepting = resume || (accepting && !keep_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      dropping <= 1'b1;
      frame_boundary <= 1'b0;
      frame_number <= 4'd0;
    end else begin
      accepting <= next_accepting;
      if (accept && hd_last)
        dropping <= 1'b0;
      frame_boundary <= accept && hd_last;
      if (keep_last)
        frame_number <= hd_frame;
    end
  end

  // Skid buffer
  logic         skid_valid;
  logic [128:0] skid_data;
  logic         skid_take;

  erne_skid_buffer #(
    .WIDTH(129)
  ) u_skid_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .open(next_accepting),
    .in_valid(hd_valid && !dropping),
    .in_data({hd_last, hd_data}),
    .in_ready(hd_ready),
    .out_valid(skid_valid),
    .out_data(skid_data),
    .out_ready(skid_take)
  );

  // Lane clock, stopped for one cycle on every split
  logic freeze;
  logic lane_clk;

  erne_clock_gate u_lane_gate (
    .clk(clk),
    .enable(!freeze),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // Lanes, pair marks and pair assembly
  logic                   pair_valid;
  logic                   pair_last;
  logic [1:0]             pair_vote;
  logic [1:0][35:0]       pair_word;
  logic [1:0][35:0]       pair_weight;
  logic [LANE_LATENCY-1:0] mark_valid;

  if (LANES == 1) begin : g_one_lane
    logic        second;
    logic        lane_vote;
    logic [35:0] lane_word;
    logic [35:0] lane_weight;
    logic [LANE_LATENCY-1:0] mark_last;
    logic [LANE_LATENCY-1:0] mark_second;
    logic        held_vote;
    logic [35:0] held_word;
    logic [35:0] held_weight;

    // Pixel 0 on the first cycle, pixel 1 and the pop on the second
    assign skid_take = second && !freeze;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        second <= 1'b0;
      else if (skid_valid)
        second <= !second;
    end

    erne_vote_lane #(
      .DIVIDER_STAGE_BITS(DIVIDER_STAGE_BITS)
    ) u_lane (
      .clk(lane_clk),
      .pixel(second ? skid_data[127:64] : skid_data[63:0]),
      .vote(lane_vote),
      .word(lane_word),
      .weight(lane_weight)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        mark_valid <= '0;
      else
        mark_valid <= {mark_valid[LANE_LATENCY-2:0], skid_valid};
    end

    always_ff @(posedge lane_clk) begin
      mark_last <= {mark_last[LANE_LATENCY-2:0], skid_data[128]};
      mark_second <= {mark_second[LANE_LATENCY-2:0], second};
    end

    // Hold pixel 0 until pixel 1 leaves the lane
    always_ff @(posedge lane_clk) begin
      if (mark_valid[LANE_LATENCY-1] && !mark_second[LANE_LATENCY-1]) begin
        held_vote <= lane_vote;
        held_word <= lane_word;
        held_weight <= lane_weight;
      end
    end

    assign pair_valid = mark_valid[LANE_LATENCY-1] && mark_second[LANE_LATENCY-1];
    assign pair_last = mark_last[LANE_LATENCY-1];
    assign pair_vote = {lane_vote, held_vote};
    assign pair_word = {lane_word, held_word};
    assign pair_weight = {lane_weight, held_weight};
  end else begin : g_two_lanes
    logic [LANE_LATENCY-1:0] mark_last;

    assign skid_take = !freeze;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      erne_vote_lane #(
        .DIVIDER_STAGE_BITS(DIVIDER_STAGE_BITS)
      ) u_lane (
        .clk(lane_clk),
        .pixel(skid_data[64*lane +: 64]),
        .vote(pair_vote[lane]),
        .word(pair_word[lane]),
        .weight(pair_weight[lane])
      );
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        mark_valid <= '0;
      else
        mark_valid <= {mark_valid[LANE_LATENCY-2:0], skid_valid};
    end

    always_ff @(posedge lane_clk) begin
      mark_last <= {mark_last[LANE_LATENCY-2:0], skid_data[128]};
    end

    assign pair_valid = mark_valid[LANE_LATENCY-1];
    assign pair_last = mark_last[LANE_LATENCY-1];
  end

  // Slots
  logic arbiter_busy;

  erne_pair_arbiter u_pair_arbiter (
    .clk(clk),
    .lane_clk(lane_clk),
    .rst_n(rst_n),
    .pair_valid(pair_valid),
    .pair_last(pair_last),
    .pair_vote(pair_vote),
    .word_0(pair_word[0]),
    .weight_0(pair_weight[0]),
    .word_1(pair_word[1]),
    .weight_1(pair_weight[1]),
    .freeze(freeze),
    .busy(arbiter_busy),
    .slot_valid(slot_valid),
    .slot_word(slot_word),
    .slot_weight(slot_weight),
    .frame_end(frame_end)
  );

  assign idle = !skid_valid && mark_valid == '0 && !arbiter_busy && !slot_valid;

endmodule
