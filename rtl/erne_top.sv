// Erne-PDE top level: four partitions, the spine's own logic and the pass-through pipe
module erne_top
  import erne_pkg::*;
(
  input  logic [127:0] h0_data,
  input  logic         h0_valid,
  input  logic         h0_last,
  input  logic [3:0]   h0_frame,
  output logic         h0_ready,
  input  logic [127:0] h1_data,
  input  logic         h1_valid,
  input  logic         h1_last,
  input  logic [3:0]   h1_frame,
  output logic         h1_ready,
  input  logic [127:0] h2_data,
  input  logic         h2_valid,
  input  logic         h2_last,
  input  logic [3:0]   h2_frame,
  output logic         h2_ready,
  input  logic [127:0] h3_data,
  input  logic         h3_valid,
  input  logic         h3_last,
  input  logic [3:0]   h3_frame,
  output logic         h3_ready,

  output logic [63:0]  pl_tdata,
  output logic         pl_tvalid,
  output logic         pl_tlast,
  input  logic         pl_tready,

  input  logic [191:0] pt_in,
  output logic [191:0] pt_out,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own scan inputs reach their chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS+4*HEAD_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS+4*HEAD_SCAN_CHAINS-1:0] scan_out,

  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pt,
  input  logic         rst_pt_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n
);

  logic rst_core_sync_n;
  logic rst_pt_sync_n;
  logic rst_ring_sync_n;
  logic core_ready_ring;

  // Reset synchronizers
  erne_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_core_sync_n)
  );

  erne_reset_sync u_pt_reset (
    .clk       (clk_pt),
    .rst_pin_n (rst_pt_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_pt_sync_n)
  );

  erne_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_ring_sync_n)
  );

  // Core reset state into the ring domain, both edges synchronized, so that
  // the ring node decides a packet's status on one copy at a ring edge
  erne_bit_sync u_core_ready (
    .clk   (clk_ring),
    .rst_n (rst_ring_sync_n),
    .d     (rst_core_sync_n),
    .q     (core_ready_ring)
  );

  // Partition buses
  logic [3:0][127:0] hd_data;
  logic [3:0]        hd_valid;
  logic [3:0]        hd_last;
  logic [3:0][3:0]   hd_frame;
  logic [3:0]        hd_ready;
  logic [3:0][63:0]  pk_data;
  logic [3:0]        pk_valid;
  logic [3:0]        pk_last;
  logic [3:0]        pk_ready;

  assign hd_data = {h3_data, h2_data, h1_data, h0_data};
  assign hd_valid = {h3_valid, h2_valid, h1_valid, h0_valid};
  assign hd_last = {h3_last, h2_last, h1_last, h0_last};
  assign hd_frame = {h3_frame, h2_frame, h1_frame, h0_frame};
  assign h0_ready = hd_ready[0];
  assign h1_ready = hd_ready[1];
  assign h2_ready = hd_ready[2];
  assign h3_ready = hd_ready[3];

  // Ring: host, node 0, partitions 0 to 3, back to the host
  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;
  logic [7:0]       ring_address;
  logic             ring_address_shadowed;
  logic             reg_write;
  // Read data are combinational from the address, so the read strobe is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic             reg_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       reg_address;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             commit_pending;

  erne_ring_node u_ring_node (
    .node                  (RING_NODE_TOP),
    .clk_ring              (clk_ring),
    .rst_ring_n            (rst_ring_sync_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_valid[0]),
    .ring_out_data         (ring_data[0]),
    .core_ready_ring       (core_ready_ring),
    .ring_address          (ring_address),
    .ring_address_shadowed (ring_address_shadowed),
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_sync_n),
    .reg_write             (reg_write),
    .reg_read              (reg_read),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .commit_pending        (commit_pending)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // Partitions
  for (genvar head = 0; head < 4; head++) begin : g_head
    erne_head u_head (
      .head_index     (2'(head)),
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .clk_ring       (clk_ring),
      .rst_ring_n     (rst_ring_n),
      .hd_data        (hd_data[head]),
      .hd_valid       (hd_valid[head]),
      .hd_last        (hd_last[head]),
      .hd_frame       (hd_frame[head]),
      .hd_ready       (hd_ready[head]),
      .pk_data        (pk_data[head]),
      .pk_valid       (pk_valid[head]),
      .pk_last        (pk_last[head]),
      .pk_ready       (pk_ready[head]),
      .ring_in_valid  (ring_valid[head]),
      .ring_in_data   (ring_data[head]),
      .ring_out_valid (ring_valid[head+1]),
      .ring_out_data  (ring_data[head+1]),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .scan_in        (scan_in[TOP_SCAN_CHAINS+head*HEAD_SCAN_CHAINS +: HEAD_SCAN_CHAINS]),
      .scan_out       (scan_out[TOP_SCAN_CHAINS+head*HEAD_SCAN_CHAINS +: HEAD_SCAN_CHAINS])
    );
  end

  // The top's own chains are stitched into the netlist after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  erne_top_core u_core (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .pk_data               (pk_data),
    .pk_valid              (pk_valid),
    .pk_last               (pk_last),
    .pk_ready              (pk_ready),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .commit_pending        (commit_pending),
    .ring_address          (ring_address),
    .ring_address_shadowed (ring_address_shadowed),
    .pl_tdata              (pl_tdata),
    .pl_tvalid             (pl_tvalid),
    .pl_tlast              (pl_tlast),
    .pl_tready             (pl_tready)
  );

  erne_top_pass_through u_pass_through (
    .clk    (clk_pt),
    .rst_n  (rst_pt_sync_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
