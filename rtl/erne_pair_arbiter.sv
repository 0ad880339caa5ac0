// Pair arbiter: merges or splits a pixel pair into bank update slots
//
// The count stage runs on the lanes' gated clock and registers how many slots
// the pair needs (0, 1 or 2) with the slot contents, merged weights included.
// The slot stage runs on the free clock. When the counted pair needs two
// slots, freeze is raised for one cycle so the lanes and the count stage hold
// while the second slot (pixel 1) goes out.
module erne_pair_arbiter (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_last,
  input  logic [1:0]  pair_vote,
  input  logic [35:0] word_0,
  input  logic [35:0] weight_0,
  input  logic [35:0] word_1,
  input  logic [35:0] weight_1,
  output logic        freeze,
  output logic        busy,
  output logic        slot_valid,
  output logic [35:0] slot_word,
  output logic [39:0] slot_weight,
  output logic        frame_end
);

  // Slot count and contents
  logic        merge;
  logic [39:0] first_weight;

  assign merge = pair_vote[0] && pair_vote[1] && word_0 == word_1;

  always_comb begin
    logic [9:0] addend_0;
    logic [9:0] addend_1;
    for (int bank = 0; bank < 4; bank++) begin
      addend_0 = pair_vote[0] ? {1'b0, weight_0[9*bank +: 9]} : 10'd0;
      addend_1 = (merge || !pair_vote[0]) ? {1'b0, weight_1[9*bank +: 9]} : 10'd0;
      first_weight[10*bank +: 10] = addend_0 + addend_1;
    end
  end

  logic        count_valid;
  logic        count_any;
  logic        count_split;
  logic        count_last;
  logic [35:0] count_word_a;
  logic [39:0] count_weight_a;
  logic [35:0] count_word_b;
  logic [35:0] count_weight_b;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_any <= 1'b0;
      count_split <= 1'b0;
      count_last <= 1'b0;
    end else begin
      count_valid <= pair_valid;
      count_any <= pair_valid && pair_vote != 2'b00;
      count_split <= pair_valid && pair_vote == 2'b11 && !merge;
      count_last <= pair_valid && pair_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    count_word_a <= pair_vote[0] ? word_0 : word_1;
    count_weight_a <= first_weight;
    count_word_b <= word_1;
    count_weight_b <= weight_1;
  end

  // Slot output
  logic second;
  logic [39:0] second_weight;

  assign freeze = count_split && !second;
  assign busy = count_valid || second;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      second_weight[10*bank +: 10] = {1'b0, count_weight_b[9*bank +: 9]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      slot_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      second <= freeze;
      slot_valid <= count_any;
      frame_end <= count_last && !freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (count_any) begin
      slot_word <= second ? count_word_b : count_word_a;
      slot_weight <= second ? second_weight : count_weight_a;
    end
  end

endmodule
