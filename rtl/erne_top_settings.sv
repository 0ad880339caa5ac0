// Top register file (ring node 0). Shadowed registers are written by the
// ring and copied into their active set at the start of a frame work once a
// commit is pending. HEAD_ENABLE acts at once and has no shadow.
module erne_top_settings
  import erne_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   reg_write,
  input  logic [7:0]             reg_address,
  // Every register holds at most 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            reg_rdata,
  output logic                   commit_pending,

  input  logic [7:0]             ring_address,
  output logic                   ring_address_shadowed,

  input  logic                   frame_start,
  input  logic [15:0]            frames_sent,

  output logic [3:0]             head_enable,
  output logic [15:0]            merge_cos,
  output logic [15:0]            merge_distance,
  output logic [3:0][11:0][15:0] pose
);

  localparam int POSE_WORDS = 12;
  localparam logic [15:0] POSE_ONE = 16'sd32767;

  logic                   core_reset_seen;
  logic [15:0]            merge_cos_shadow;
  logic [15:0]            merge_distance_shadow;
  logic [3:0][11:0][15:0] pose_shadow;

  logic                   write_status;
  logic                   write_commit;
  logic                   write_head_enable;
  logic                   write_merge_cos;
  logic                   write_merge_distance;
  logic                   pose_address;
  logic [1:0]             pose_head;
  logic [3:0]             pose_word;
  logic                   apply_commit;

  // Address decode
  assign write_status = reg_write && reg_address == REG_STATUS;
  assign write_commit = reg_write && reg_address == REG_COMMIT;
  assign write_head_enable = reg_write && reg_address == REG_HEAD_ENABLE;
  assign write_merge_cos = reg_write && reg_address == REG_MERGE_COS;
  assign write_merge_distance = reg_write && reg_address == REG_MERGE_DISTANCE;
  assign pose_address = reg_address[7:6] == REG_POSE_BASE[7:6] && reg_address[3:0] < 4'(POSE_WORDS);
  assign pose_head = reg_address[5:4];
  assign pose_word = reg_address[3:0];

  // The node refuses shadow writes while a commit is pending, so it needs
  // this decode of the address it holds in the ring domain.
  always_comb begin
    ring_address_shadowed = 1'b0;
    if (ring_address == REG_MERGE_COS || ring_address == REG_MERGE_DISTANCE) begin
      ring_address_shadowed = 1'b1;
    end
    if (ring_address[7:6] == REG_POSE_BASE[7:6] && ring_address[3:0] < 4'(POSE_WORDS)) begin
      ring_address_shadowed = 1'b1;
    end
  end

  // Status and commit
  assign apply_commit = frame_start && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      commit_pending <= 1'b0;
      head_enable <= 4'hF;
    end else begin
      if (write_status && reg_wdata[0]) begin
        core_reset_seen <= 1'b0;
      end
      if (write_commit) begin
        commit_pending <= 1'b1;
      end else if (apply_commit) begin
        commit_pending <= 1'b0;
      end
      if (write_head_enable) begin
        head_enable <= reg_wdata[3:0];
      end
    end
  end

  // Shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_cos_shadow <= MERGE_COS_DEFAULT;
      merge_distance_shadow <= MERGE_DISTANCE_DEFAULT;
      for (int head = 0; head < 4; head++) begin
        for (int word = 0; word < POSE_WORDS; word++) begin
          pose_shadow[head][word] <= (word == 0 || word == 4 || word == 8) ? POSE_ONE : 16'd0;
        end
      end
    end else begin
      if (write_merge_cos) begin
        merge_cos_shadow <= reg_wdata[15:0];
      end
      if (write_merge_distance) begin
        merge_distance_shadow <= reg_wdata[15:0];
      end
      if (reg_write && pose_address) begin
        pose_shadow[pose_head][pose_word] <= reg_wdata[15:0];
      end
    end
  end

  // Active registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_cos <= MERGE_COS_DEFAULT;
      merge_distance <= MERGE_DISTANCE_DEFAULT;
      for (int head = 0; head < 4; head++) begin
        for (int word = 0; word < POSE_WORDS; word++) begin
          pose[head][word] <= (word == 0 || word == 4 || word == 8) ? POSE_ONE : 16'd0;
        end
      end
    end else if (apply_commit) begin
      merge_cos <= merge_cos_shadow;
      merge_distance <= merge_distance_shadow;
      pose <= pose_shadow;
    end
  end

  // Read data, shadow values for shadowed registers
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_address)
      REG_ID: reg_rdata = TOP_ID;
      REG_STATUS: reg_rdata = {frames_sent, 14'd0, commit_pending, core_reset_seen};
      REG_HEAD_ENABLE: reg_rdata = {28'd0, head_enable};
      REG_MERGE_COS: reg_rdata = {16'd0, merge_cos_shadow};
      REG_MERGE_DISTANCE: reg_rdata = {16'd0, merge_distance_shadow};
      default: reg_rdata = 32'd0;
    endcase
    if (pose_address) begin
      reg_rdata = {{16{pose_shadow[pose_head][pose_word][15]}}, pose_shadow[pose_head][pose_word]};
    end
  end

endmodule
