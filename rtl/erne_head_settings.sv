// Partition register file: ID, STATUS, COMMIT, the shadowed THRESHOLD and REVISION
module erne_head_settings (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        frame_boundary,
  input  logic [7:0]  peaks_dropped,
  output logic [31:0] threshold,
  output logic        commit_pending,

  input  logic [7:0]  ring_address,
  output logic        ring_address_shadowed
);

  import erne_pkg::*;

  logic        core_reset_seen;
  logic [31:0] threshold_shadow;
  logic        apply;
  logic [7:0]  revision;

  assign apply = commit_pending && frame_boundary;

  // STATUS.core_reset comes up set with every core reset and clears on a write of 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      commit_pending <= 1'b0;
      threshold_shadow <= THRESHOLD_DEFAULT;
      threshold <= THRESHOLD_DEFAULT;
    end else begin
      if (reg_write && reg_address == REG_STATUS && reg_wdata[0]) begin
        core_reset_seen <= 1'b0;
      end

      // A COMMIT written in the boundary cycle waits for the next boundary.
      if (reg_write && reg_address == REG_COMMIT) begin
        commit_pending <= 1'b1;
      end else if (apply) begin
        commit_pending <= 1'b0;
      end

      if (reg_write && reg_address == REG_THRESHOLD) begin
        threshold_shadow <= reg_wdata;
      end

      if (apply) begin
        threshold <= threshold_shadow;
      end
    end
  end

  erne_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Read data
  always_comb begin
    case (reg_address)
      REG_ID: reg_rdata = HEAD_ID;
      REG_STATUS: reg_rdata = {16'd0, peaks_dropped, 6'd0, commit_pending, core_reset_seen};
      REG_THRESHOLD: reg_rdata = threshold_shadow;
      REG_PARTITION_REVISION: reg_rdata = {24'd0, revision};
      default: reg_rdata = 32'd0;
    endcase
  end

  // Decoded on the ring node's address byte, no state
  assign ring_address_shadowed = ring_address == REG_THRESHOLD;

endmodule
