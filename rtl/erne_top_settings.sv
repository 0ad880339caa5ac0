// Top register file (ring node 0). Shadowed registers are written by the
// ring and copied into their active set at the start of a frame work once a
// commit is pending. HEAD_ENABLE acts at once and has no shadow.
module erne_top_settings
  import erne_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  localparam int SHADOWED = 2 + 4 * POSE_WORDS;
  localparam logic [15:0] POSE_ONE = 16'sd32767;

  // Shadowed registers by index: MERGE_COS, MERGE_DISTANCE, then the poses
  function automatic logic [7:0] shadowed_address(input int index);
    if (index == 0) begin
      return REG_MERGE_COS;
    end
    if (index == 1) begin
      return REG_MERGE_DISTANCE;
    end
    return REG_POSE_BASE + 8'(16 * ((index - 2) / POSE_WORDS) + (index - 2) % POSE_WORDS);
  endfunction

  function automatic logic [15:0] shadowed_default(input int index);
    if (index == 0) begin
      return MERGE_COS_DEFAULT;
    end
    if (index == 1) begin
      return MERGE_DISTANCE_DEFAULT;
    end
    if ((index - 2) % POSE_WORDS == 0 || (index - 2) % POSE_WORDS == 4 || (index - 2) % POSE_WORDS == 8) begin
      return POSE_ONE;
    end
    return 16'd0;
  endfunction

  logic        core_reset_seen;
  logic [15:0] shadow [SHADOWED];
  logic [15:0] active [SHADOWED];

  logic        write_status;
  logic        write_commit;
  logic        write_head_enable;
  logic        apply_commit;
  logic        active_clk;
  logic [7:0]  revision;

  // Address decode
  assign write_status = reg_write && reg_address == REG_STATUS;
  assign write_commit = reg_write && reg_address == REG_COMMIT;
  assign write_head_enable = reg_write && reg_address == REG_HEAD_ENABLE;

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

  // Shadow registers, each behind its own clock gate so that they need no
  // hold multiplexers
  for (genvar index = 0; index < SHADOWED; index++) begin : g_shadow
    localparam logic [7:0] ADDRESS = shadowed_address(index);
    localparam logic [15:0] DEFAULT = shadowed_default(index);

    logic        shadow_clk;
    logic [15:0] value;

    erne_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_write && reg_address == ADDRESS),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= DEFAULT;
      end else begin
        value <= reg_wdata[15:0];
      end
    end

    assign shadow[index] = value;
  end

  // Active registers, loaded together by a commit
  erne_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply_commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SHADOWED; index++) begin
        active[index] <= shadowed_default(index);
      end
    end else begin
      active <= shadow;
    end
  end

  assign merge_cos = active[0];
  assign merge_distance = active[1];

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      for (int word = 0; word < POSE_WORDS; word++) begin
        pose[head][word] = active[2 + POSE_WORDS * head + word];
      end
    end
  end

  erne_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Read data, shadow values for shadowed registers. Pose words are signed.
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_address)
      REG_ID: reg_rdata = TOP_ID;
      REG_STATUS: reg_rdata = {frames_sent, 14'd0, commit_pending, core_reset_seen};
      REG_HEAD_ENABLE: reg_rdata = {28'd0, head_enable};
      REG_TOP_REVISION: reg_rdata = {24'd0, revision};
      default: reg_rdata = 32'd0;
    endcase
    for (int index = 0; index < SHADOWED; index++) begin
      if (reg_address == shadowed_address(index)) begin
        reg_rdata = {index < 2 ? 16'd0 : {16{shadow[index][15]}}, shadow[index]};
      end
    end
  end

endmodule
