// The top's own clk_core logic: settings, peak collection, frame work and plane stream
module erne_top_core
  import erne_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][63:0] pk_data,
  input  logic [3:0]       pk_valid,
  input  logic [3:0]       pk_last,
  output logic [3:0]       pk_ready,

  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             commit_pending,
  input  logic [7:0]       ring_address,
  output logic             ring_address_shadowed,

  output logic [63:0]      pl_tdata,
  output logic             pl_tvalid,
  output logic             pl_tlast,
  input  logic             pl_tready
);

  // Settings
  logic [3:0]             head_enable;
  logic [15:0]            merge_cos;
  logic [15:0]            merge_distance;
  logic [3:0][11:0][15:0] pose;
  logic [15:0]            frames_sent;

  // Frame work
  logic                   frame_start;
  logic                   frame_active;
  logic                   frame_done;
  logic [3:0]             frame_heads;
  logic [3:0]             frame_number;
  logic [3:0][6:0]        region_count;
  logic [3:0]             region_done;
  logic                   peak_read;
  logic [7:0]             peak_address;
  logic [63:0]            peak_record;

  // Normalized peaks
  logic                   normalizer_busy;
  logic                   walk_done;
  logic                   peak_valid;
  logic                   peak_take;
  logic [2:0][15:0]       peak_normal;
  logic [15:0]            peak_offset;
  logic [STRENGTH_BITS-1:0] peak_strength;
  logic [1:0]             peak_head;

  // Plane list
  logic                   merge_idle;
  logic [6:0]             plane_count;
  logic [15:0]            drop_count;
  logic                   list_read;
  logic [5:0]             list_address;
  logic [63:0]            list_data;

  logic                   normalizer_clk;
  logic                   merge_clk;

  erne_top_settings u_settings (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .commit_pending        (commit_pending),
    .ring_address          (ring_address),
    .ring_address_shadowed (ring_address_shadowed),
    .frame_start           (frame_start),
    .frames_sent           (frames_sent),
    .head_enable           (head_enable),
    .merge_cos             (merge_cos),
    .merge_distance        (merge_distance),
    .pose                  (pose)
  );

  erne_top_peak_collect u_peak_collect (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_last      (pk_last),
    .pk_ready     (pk_ready),
    .head_enable  (head_enable),
    .frame_start  (frame_start),
    .frame_active (frame_active),
    .frame_heads  (frame_heads),
    .frame_number (frame_number),
    .region_count (region_count),
    .frame_done   (frame_done),
    .read_enable  (peak_read),
    .read_address (peak_address),
    .read_data    (peak_record),
    .region_done  (region_done)
  );

  // Frame-work clock gates
  erne_clock_gate u_normalizer_gate (
    .clk       (clk),
    .enable    (frame_start || normalizer_busy),
    .scan_en   (scan_en),
    .gated_clk (normalizer_clk)
  );

  erne_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (frame_start || frame_active),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // Merge clock stopped outside frame work
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_start || frame_active) |-> !u_merge_gate.enable)
    else $error("merge clock gate open outside frame work");

  erne_top_normalizer u_normalizer (
    .clk           (normalizer_clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .frame_heads   (frame_heads),
    .region_count  (region_count),
    .read_enable   (peak_read),
    .read_address  (peak_address),
    .read_data     (peak_record),
    .region_done   (region_done),
    .busy          (normalizer_busy),
    .walk_done     (walk_done),
    .peak_valid    (peak_valid),
    .peak_take     (peak_take),
    .peak_normal   (peak_normal),
    .peak_offset   (peak_offset),
    .peak_strength (peak_strength),
    .peak_head     (peak_head)
  );

  erne_top_rotate_merge u_rotate_merge (
    .clk            (merge_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .merge_cos      (merge_cos),
    .merge_distance (merge_distance),
    .pose           (pose),
    .peak_valid     (peak_valid),
    .peak_take      (peak_take),
    .peak_normal    (peak_normal),
    .peak_offset    (peak_offset),
    .peak_strength  (peak_strength),
    .peak_head      (peak_head),
    .merge_idle     (merge_idle),
    .plane_count    (plane_count),
    .drop_count     (drop_count),
    .list_read      (list_read),
    .list_address   (list_address),
    .list_data      (list_data)
  );

  erne_top_plane_stream u_plane_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_heads   (frame_heads),
    .frame_number  (frame_number),
    .list_complete (walk_done && merge_idle),
    .plane_count   (plane_count),
    .drop_count    (drop_count),
    .list_read     (list_read),
    .list_address  (list_address),
    .list_data     (list_data),
    .pl_tdata      (pl_tdata),
    .pl_tvalid     (pl_tvalid),
    .pl_tlast      (pl_tlast),
    .pl_tready     (pl_tready),
    .frame_done    (frame_done),
    .frames_sent   (frames_sent)
  );

endmodule
